import math
from dataclasses import dataclass, field

import numpy as np

SLOT_SYMBOLS = 2048
PREAMBLE_LEN = 32
PREAMBLE_PATTERN = 0x95D483A6086D1EC5
FF_TAPS = 12
FB_TAPS = 4
TAPS = FF_TAPS + FB_TAPS
CURSOR = 8
LMS_DELAY = 4
INTERLEAVE_STEP = 1021
SEARCH_FULL = 65536

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]

QUARTER_SINE = [
    0, 6, 13, 19, 25, 31, 37, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98, 103,
    109, 115, 120, 126, 131, 136, 142, 147, 152, 157, 162, 167, 171, 176, 180,
    185, 189, 193, 197, 201, 205, 208, 212, 215, 219, 222, 225, 228, 231, 233,
    236, 238, 240, 242, 244, 246, 247, 249, 250, 251, 252, 253, 254, 254, 255,
    255, 255,
]

TANH = [0, 16, 30, 41, 49, 54, 58, 60, 62, 63, 63, 63, 64, 64, 64, 64, 64]

# carrier loop rotator, quarter wave at amplitude 256 so that phase 0 is exact
LOOP_SINE = [
    0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92, 98, 104,
    109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167, 172, 177, 181,
    185, 190, 194, 198, 202, 206, 209, 213, 216, 220, 223, 226, 229, 231, 234,
    237, 239, 241, 243, 245, 247, 248, 250, 251, 252, 253, 254, 255, 255, 256,
    256, 256,
]

LOOP_ERROR_W = 12
LOOP_ERROR_LIMIT = 1536
LOOP_FREQ_W = 24
LOOP_PHASE_W = 32
LOOP_LEAD = 10
LOOP_STAGES = (256, 1024)
LOOP_OFF = 15
LOOP_CENTRE = 16
# frequency acquisition ahead of the first pass: runs of ACQ_LEN data symbols, the
# slicer distance of the last ACQ_SCORED of them, hypotheses 0, +step, -step
ACQ_LEN = 1024
ACQ_SCORED = 512
ACQ_STEP_W = 7
WINDOW_BACK = 7
# lock check of a pass in the metal-only revision: the slicer distance of the 512 symbols
# whose window fill count (s + CURSOR + 1) lies in [1536, 2048), against the limit
LOCK_FIRST = 3 * 512 - CURSOR - 1
LOCK_SCORED = 512
LOCK_LIMIT = 114688


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def table_faults(quarter_sine=QUARTER_SINE, atan=ATAN, tanh=TANH, loop_sine=LOOP_SINE):
    faults = []
    for i, entry in enumerate(loop_sine):
        if entry != round_away(256 * math.sin(2 * math.pi * i / 256)):
            faults.append(f"loop sine {i}: {entry}")
    if len(loop_sine) != 65:
        faults.append(f"loop sine has {len(loop_sine)} entries")
    for i, entry in enumerate(quarter_sine):
        if entry != round_away(255 * math.sin(2 * math.pi * i / 256)):
            faults.append(f"quarter sine {i}: {entry}")
    if len(quarter_sine) != 65:
        faults.append(f"quarter sine has {len(quarter_sine)} entries")
    for i, entry in enumerate(atan):
        if entry != round_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)):
            faults.append(f"atan {i}: {entry}")
    if len(atan) != 12:
        faults.append(f"atan has {len(atan)} entries")
    for i, entry in enumerate(tanh):
        if entry != round_away(64 * math.tanh(i / 4)):
            faults.append(f"tanh {i}: {entry}")
    if len(tanh) != 17:
        faults.append(f"tanh has {len(tanh)} entries")
    return faults


_faults = table_faults()
if _faults:
    raise ValueError("tables differ from their formulas: " + ", ".join(_faults))


def sine_entry(k):
    if k <= 64:
        return QUARTER_SINE[k]
    if k <= 128:
        return QUARTER_SINE[128 - k]
    if k <= 192:
        return -QUARTER_SINE[k - 128]
    return -QUARTER_SINE[256 - k]


SINE = np.array([sine_entry(k) for k in range(256)], dtype=np.int64)
COSINE = np.array([sine_entry((k + 64) % 256) for k in range(256)], dtype=np.int64)


def loop_sine_entry(k):
    if k <= 64:
        return LOOP_SINE[k]
    if k <= 128:
        return LOOP_SINE[128 - k]
    if k <= 192:
        return -LOOP_SINE[k - 128]
    return -LOOP_SINE[256 - k]


LOOP_SIN = [loop_sine_entry(k) for k in range(256)]
LOOP_COS = [loop_sine_entry((k + 64) % 256) for k in range(256)]

# tanh table over the 5-bit llr range, index l + 16
SOFT_TABLE = np.array([-TANH[-l] if l < 0 else TANH[l] for l in range(-16, 16)], dtype=np.int64)


def asr(value, shift):
    return value >> shift


def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def sgn(value):
    return -1 if value < 0 else 1


def preamble_signs():
    real = [1 - 2 * ((PREAMBLE_PATTERN >> (2 * k)) & 1) for k in range(PREAMBLE_LEN)]
    imag = [1 - 2 * ((PREAMBLE_PATTERN >> (2 * k + 1)) & 1) for k in range(PREAMBLE_LEN)]
    return real, imag


PREAMBLE_RE, PREAMBLE_IM = preamble_signs()


def symbols_of_bits(bits):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 4)
    sign_re = 1 - 2 * bits[:, 0]
    sign_im = 1 - 2 * bits[:, 2]
    return sign_re * (1 + 2 * bits[:, 1]), sign_im * (1 + 2 * bits[:, 3])


@dataclass
class Settings:
    pass_count: int = 3
    train_rounds: int = 3
    mu_ff: int = 7
    mu_fb: int = 7
    det_threshold: int = 48
    search_len: int = 4096
    var_threshold: int = 64
    llr_gain: int = 48
    cursor_init: int = 640
    loop_kp: int = 2
    loop_ki: int = 8
    mu_pass: int = 9
    acq_step: int = 50
    hand_on: bool = False

    @property
    def passes(self):
        return self.pass_count + 1

    @property
    def search_samples(self):
        return self.search_len or SEARCH_FULL


def burst_symbols(slots):
    return SLOT_SYMBOLS * slots


def data_symbols(slots):
    return burst_symbols(slots) - PREAMBLE_LEN


def interleave(j, slots):
    return INTERLEAVE_STEP * j % (4 * data_symbols(slots))


# front end

def counted_samples(stream, tag):
    tags, real, imag = stream
    keep = np.asarray(tags) == tag
    return np.asarray(real, dtype=np.int64)[keep], np.asarray(imag, dtype=np.int64)[keep]


def correlate(x_re, x_im, count):
    span = 2 * (PREAMBLE_LEN - 1)
    sign_i = np.ones(span + count, dtype=np.int64)
    sign_q = np.ones(span + count, dtype=np.int64)
    sign_i[span:] = np.where(x_re[:count] < 0, -1, 1)
    sign_q[span:] = np.where(x_im[:count] < 0, -1, 1)

    halves = []
    for ks in (range(0, 16), range(16, 32)):
        real = np.zeros(count, dtype=np.int64)
        imag = np.zeros(count, dtype=np.int64)
        for k in ks:
            start = 2 * k
            si = sign_i[start:start + count]
            sq = sign_q[start:start + count]
            real += PREAMBLE_RE[k] * si + PREAMBLE_IM[k] * sq
            imag += PREAMBLE_RE[k] * sq - PREAMBLE_IM[k] * si
        halves.append((real, imag))
    (c1_re, c1_im), (c2_re, c2_im) = halves
    magnitude = np.abs(c1_re + c2_re) + np.abs(c1_im + c2_im)
    return c1_re, c1_im, c2_re, c2_im, magnitude


def detect(magnitude, threshold, window):
    def m(n):
        return int(magnitude[n]) if n >= 0 else 0

    for n in range(window):
        p = n - 1
        if p >= 0 and m(p) >= threshold and m(p) >= m(p - 1) and m(p) > m(n):
            return p
    return None


def parabolic_offset(a, b, c):
    d = 2 * b - a - c
    return (16 * (c - a) + 17 * d) // (2 * d) - 8


def half_sums(x_re, x_im, at):
    sums = []
    for ks in (range(0, 16), range(16, 32)):
        real = 0
        imag = 0
        for k in ks:
            n = at - 2 * (PREAMBLE_LEN - 1 - k)
            re = int(x_re[n]) if n >= 0 else 0
            im = int(x_im[n]) if n >= 0 else 0
            real += PREAMBLE_RE[k] * re + PREAMBLE_IM[k] * im
            imag += PREAMBLE_RE[k] * im - PREAMBLE_IM[k] * re
        sums.append((real, imag))
    return sums


def interpolate_sum(base, following, mu):
    return tuple(asr((16 - mu) * a + mu * b, 4) for a, b in zip(base, following))


def cordic_angle(x, y, atan=ATAN, trace=None):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(atan):
        if y >= 0:
            x, y, z = x + asr(y, i), y - asr(x, i), z + step
        else:
            x, y, z = x - asr(y, i), y + asr(x, i), z - step
        if trace is not None:
            trace.append((x, y))
    return z % 65536


def phase_advance(z1, z2):
    dphi = (z2 - z1) % 65536
    return dphi - 65536 if dphi >= 32768 else dphi


def derotate(x_re, x_im, b0, start, inc, count):
    index = b0 + np.arange(count, dtype=np.int64)
    inside = index >= 0
    if index[-1] >= len(x_re):
        raise ValueError(f"stream ends at sample {len(x_re)}, burst needs {index[-1]}")
    source_re = np.where(inside, x_re[np.maximum(index, 0)], 0)
    source_im = np.where(inside, x_im[np.maximum(index, 0)], 0)

    phase = (start + np.arange(count, dtype=np.int64) * inc) % 65536
    k = phase >> 8
    cos, sin = COSINE[k], SINE[k]
    rot_re = (source_re * cos + source_im * sin + 128) >> 8
    rot_im = (source_im * cos - source_re * sin + 128) >> 8
    assert np.all(np.abs(rot_re) < 1024) and np.all(np.abs(rot_im) < 1024)
    return rot_re, rot_im


def interpolate(rot, mu):
    early, late = rot[0::2], rot[1::2]
    return sat_array(((16 - mu) * early + mu * late + 8) >> 4, 10)


@dataclass
class FrontEnd:
    p: int
    a: int
    b: int
    c: int
    q: int
    base: int
    mu: int
    b0: int
    f1: tuple
    f2: tuple
    g1: tuple
    g2: tuple
    z1: int
    z2: int
    dphi: int
    inc: int
    zc: int

    @property
    def start(self):
        return (self.zc - 31 * self.inc) % 65536


def front_end(x_re, x_im, settings):
    window = settings.search_samples
    count = min(window, len(x_re))
    magnitude = correlate(x_re, x_im, count)[4]
    p = detect(magnitude, settings.det_threshold, count)
    if p is None:
        if count < window:
            raise ValueError(f"stream ends after {count} counted samples, inside the search")
        return None, magnitude

    a = int(magnitude[p - 1]) if p >= 1 else 0
    b, c = int(magnitude[p]), int(magnitude[p + 1])
    q = parabolic_offset(a, b, c)
    base, mu = (p - 1, q + 16) if q < 0 else (p, q)

    # half sums at B and B + 1
    f1, f2 = zip(half_sums(x_re, x_im, base), half_sums(x_re, x_im, base + 1))
    g1 = interpolate_sum(*f1, mu)
    g2 = interpolate_sum(*f2, mu)
    z1, z2 = cordic_angle(*g1), cordic_angle(*g2)
    dphi = phase_advance(z1, z2)
    found = FrontEnd(p=p, a=a, b=b, c=c, q=q, base=base, mu=mu, b0=base - 62,
                     f1=f1, f2=f2, g1=g1, g2=g2, z1=z1, z2=z2, dphi=dphi, inc=asr(dphi, 5),
                     zc=(z1 + asr(dphi, 1)) % 65536)
    return found, magnitude


def capture(x_re, x_im, found, slots):
    count = 2 * burst_symbols(slots)
    rot_re, rot_im = derotate(x_re, x_im, found.b0, found.start, found.inc, count)
    return interpolate(rot_re, found.mu), interpolate(rot_im, found.mu)


def pack_words(fields):
    words = []
    for w in range((len(fields) + 2) // 3):
        word = 0
        for f, value in enumerate(fields[3 * w:3 * w + 3]):
            word |= value << (20 * f)
        words.append((w % 4, w // 4, word))
    return words


def sample_store_words(r_re, r_im):
    return pack_words([(int(a) & 0x3FF) | (int(b) & 0x3FF) << 10 for a, b in zip(r_re, r_im)])


def ext_store_words(store):
    return pack_words([sum((int(v) & 0x1F) << (5 * q) for q, v in enumerate(row)) for row in store])


# equalizer

def initial_taps(cursor_init):
    taps_re = [0] * TAPS
    taps_im = [0] * TAPS
    taps_re[CURSOR] = cursor_init
    return taps_re, taps_im


def slice_level(value):
    if value < -512:
        return -3
    if value < 0:
        return -1
    if value < 512:
        return 1
    return 3


@dataclass
class Run:
    name: str
    first: int
    y_re: list = field(default_factory=list)
    y_im: list = field(default_factory=list)
    d_re: list = field(default_factory=list)
    d_im: list = field(default_factory=list)
    u_re: list = field(default_factory=list)
    u_im: list = field(default_factory=list)
    soft: list = field(default_factory=list)
    taps: tuple = ()
    errors: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    freq: int = 0
    distance: int = 0


# operands outside the burst read as zero through this margin
MARGIN = 16


def loop_stage(index, floor=0):
    """Gear stage of the carrier loop at data symbol index s - P, at least floor."""
    return max(floor, sum(index >= bound for bound in LOOP_STAGES))


def loop_rotate(x_re, x_im, phase):
    k = phase >> (LOOP_PHASE_W - 8)
    cos, sin = LOOP_COS[k], LOOP_SIN[k]
    return (sat(asr(x_re * cos + x_im * sin + 128, 8), 10),
            sat(asr(x_im * cos - x_re * sin + 128, 8), 10))


def loop_error(y_re, y_im, d_re, d_im):
    return max(-LOOP_ERROR_LIMIT, min(LOOP_ERROR_LIMIT, y_im * d_re - y_re * d_im))


def loop_step(error, setting, stage_shift):
    """Rounded share of an error in 2^-16 phase units; a setting of 15 turns the path off."""
    if setting == LOOP_OFF:
        return 0
    return rsh(error << 16, setting + stage_shift)


@dataclass
class Loop:
    """Phase in 2^-16 phase units, modulo 2^32; frequency in 2^-16 phase units a symbol."""
    phase: int = 0
    freq: int = 0

    def update(self, error, index, settings, floor=0):
        stage = loop_stage(index, floor)
        kick = 0
        if error is not None:
            self.freq = sat(self.freq + loop_step(error, settings.loop_ki, 2 * stage), LOOP_FREQ_W)
            kick = loop_step(error, settings.loop_kp, stage)
        self.phase = (self.phase + self.freq + kick) % (1 << LOOP_PHASE_W)


def equalize(name, taps, r_re, r_im, first, last, settings, soft=None, freq0=0, floor=0):
    """One run over symbols first .. last - 1, adapting taps in place.

    The training rounds are the runs with first = 0; their reference and
    feedback are the preamble. soft is (mean_re, mean_im, variance) indexed
    by symbol, for a later pass. freq0 is the loop frequency that the run
    starts from: every sample r(k) is first rotated by (k - 16) freq0.
    floor is the least gear stage of the loop.
    """
    taps_re, taps_im = taps
    training = first == 0
    rr = [0] * MARGIN + [int(v) for v in r_re] + [0] * MARGIN
    ri = [0] * MARGIN + [int(v) for v in r_im] + [0] * MARGIN
    size = max(last, PREAMBLE_LEN) + MARGIN
    ur = [0] * size
    ui = [0] * size
    usoft = [False] * size
    for s in range(PREAMBLE_LEN):
        ur[s + MARGIN] = 64 * 3 * PREAMBLE_RE[s]
        ui[s + MARGIN] = 64 * 3 * PREAMBLE_IM[s]
    sigma_re = [0] * size
    sigma_im = [0] * size
    errors = [0] * size
    mu_ff = settings.mu_ff if training else settings.mu_pass
    mu_fb = settings.mu_fb
    run = Run(name=name, first=first)

    # the window of the first symbol and the sample after it, at the start frequency
    loop = Loop(phase=((first - WINDOW_BACK - LOOP_CENTRE) * freq0) % (1 << LOOP_PHASE_W), freq=freq0)
    for k in range(first - WINDOW_BACK, first + LOOP_LEAD):
        at = k + MARGIN
        rr[at], ri[at] = loop_rotate(rr[at], ri[at], loop.phase)
        if k < first + LOOP_LEAD - 1:
            loop.phase = (loop.phase + freq0) % (1 << LOOP_PHASE_W)
    run.freq = freq0

    for s in range(first, last):
        at = s + MARGIN

        # lane sum
        acc_re = 0
        acc_im = 0
        for i in range(FF_TAPS):
            o_re = rr[at + CURSOR - i]
            o_im = ri[at + CURSOR - i]
            acc_re += taps_re[i] * o_re - taps_im[i] * o_im
            acc_im += taps_re[i] * o_im + taps_im[i] * o_re
        tap1_soft = usoft[at - 1]
        for m in range(1 if tap1_soft else 2, FB_TAPS + 1):
            t = FF_TAPS - 1 + m
            o_re = ur[at - m]
            o_im = ui[at - m]
            acc_re -= taps_re[t] * o_re - taps_im[t] * o_im
            acc_im -= taps_re[t] * o_im + taps_im[t] * o_re
        y_re = sat(asr(acc_re, 8), 14)
        y_im = sat(asr(acc_im, 8), 14)

        # feedback tap 1 after the lane sum
        if not tap1_soft and s >= 1:
            level_re = ur[at - 1] // 64
            level_im = ui[at - 1] // 64
            b1_re = taps_re[FF_TAPS]
            b1_im = taps_im[FF_TAPS]
            y_re, y_im = (
                sat(asr(4 * y_re - b1_re * level_re + b1_im * level_im, 2), 14),
                sat(asr(4 * y_im - b1_re * level_im - b1_im * level_re, 2), 14),
            )

        # slicer and error sign
        d_re = slice_level(y_re)
        d_im = slice_level(y_im)
        if training:
            ref_re = 3 * PREAMBLE_RE[s]
            ref_im = 3 * PREAMBLE_IM[s]
        else:
            ref_re, ref_im = d_re, d_im
        sigma_re[at] = sgn(256 * ref_re - y_re)
        sigma_im[at] = sgn(256 * ref_im - y_im)
        errors[at] = loop_error(y_re, y_im, ref_re, ref_im)

        # feedback operand
        if not training:
            if soft is not None and soft[2][s] < settings.var_threshold:
                ur[at] = int(soft[0][s])
                ui[at] = int(soft[1][s])
                usoft[at] = True
            else:
                ur[at] = 64 * d_re
                ui[at] = 64 * d_im

        run.y_re.append(y_re)
        run.y_im.append(y_im)
        run.d_re.append(d_re)
        run.d_im.append(d_im)
        run.u_re.append(ur[at])
        run.u_im.append(ui[at])
        run.soft.append(usoft[at])

        # carrier loop: the error of s - 4 in a pass, then the phase of r(s + 10) as it
        # enters the window; a training round holds the start frequency
        error = errors[at - LMS_DELAY] if not training and s - LMS_DELAY >= first else None
        loop.update(error, s - first, settings, floor)
        entering = at + LOOP_LEAD
        if entering < len(rr):
            rr[entering], ri[entering] = loop_rotate(rr[entering], ri[entering], loop.phase)
        run.errors.append(errors[at])
        run.phases.append(loop.phase)
        run.freq = loop.freq

        # delayed sign-lms update
        past = s - LMS_DELAY
        if past < first:
            continue
        at_past = past + MARGIN
        s_re = sigma_re[at_past]
        s_im = sigma_im[at_past]
        for i in range(FF_TAPS):
            o_re = rr[at_past + CURSOR - i]
            o_im = ri[at_past + CURSOR - i]
            taps_re[i] = sat(taps_re[i] + rsh(s_re * o_re + s_im * o_im, mu_ff), 12)
            taps_im[i] = sat(taps_im[i] + rsh(s_im * o_re - s_re * o_im, mu_ff), 12)
        for m in range(1, FB_TAPS + 1):
            t = FF_TAPS - 1 + m
            o_re = ur[at_past - m]
            o_im = ui[at_past - m]
            taps_re[t] = sat(taps_re[t] - rsh(s_re * o_re + s_im * o_im, mu_fb), 12)
            taps_im[t] = sat(taps_im[t] - rsh(s_im * o_re - s_re * o_im, mu_fb), 12)

    run.taps = (list(taps_re), list(taps_im))
    return run


# soft mapper and demapper

def soft_map(ext):
    t = SOFT_TABLE[np.asarray(ext, dtype=np.int64) + 16]
    mean_re = (t[:, 0] * (128 - t[:, 1])) >> 6
    mean_im = (t[:, 2] * (128 - t[:, 3])) >> 6
    variance = 640 - 4 * t[:, 1] - 4 * t[:, 3] - ((mean_re * mean_re + mean_im * mean_im) >> 6)
    return mean_re, mean_im, variance


def demap_part(z, gain):
    z = np.asarray(z, dtype=np.int64)
    sign = np.where(z < 0, -1, 1)
    a_sign = np.where(np.abs(z) <= 512, z, 2 * z - 512 * sign)
    a_mag = 512 - np.abs(z)
    return sat_array((a_sign * gain) >> 10, 6), sat_array((a_mag * gain) >> 10, 6)


def demap(y_re, y_im, gain):
    l0, l1 = demap_part(y_re, gain)
    l2, l3 = demap_part(y_im, gain)
    return np.stack([l0, l1, l2, l3], axis=1)


def pack_llrs(llrs):
    fields = np.asarray(llrs, dtype=np.int64) & 0x3F
    return fields[:, 0] | fields[:, 1] << 6 | fields[:, 2] << 12 | fields[:, 3] << 18


# extrinsic path

@dataclass
class Phase:
    first_beat: int
    beats: int
    ended_by_last: bool


def deinterleave_phase(store, beats, slots):
    for j, (llr, _) in enumerate(beats):
        bit = interleave(j, slots)
        store[PREAMBLE_LEN + bit // 4, bit % 4] = llr


def take_phase(beats, start, available, slots):
    """The phase that opens at stream position start.

    Only the first available beats have been offered when it opens, because
    the decoder starts a delivery after the pass before it.
    """
    limit = 4 * data_symbols(slots)
    end = start
    while True:
        if end >= available:
            raise ValueError(f"the phase that opens at beat {start} waits for beats never offered")
        end += 1
        if beats[end - 1][1] or end - start == limit:
            break
    return Phase(first_beat=start, beats=end - start, ended_by_last=bool(beats[end - 1][1]))


# burst

@dataclass
class Pass:
    run: Run
    llrs: np.ndarray
    beats: np.ndarray
    soft: tuple = None
    phase: Phase = None
    store: np.ndarray = None
    trained_taps: tuple = ()
    freq0: int = 0
    handed_on: bool = False


@dataclass
class Burst:
    outcome: str
    slots: int
    settings: Settings
    magnitude: np.ndarray
    found: FrontEnd = None
    symbols: tuple = ()
    training: list = field(default_factory=list)
    trained_taps: tuple = ()
    passes: list = field(default_factory=list)
    final_taps: tuple = ()
    final_freq: int = 0
    acquisition: list = field(default_factory=list)
    acquisition_freq: int = 0
    acquisition_distance: int = 0

    @property
    def freq_register(self):
        """FREQ after the burst: the loop frequency in 2^-8 phase units a symbol."""
        return asr(self.final_freq, 8)

    def llr_lines(self):
        lines = []
        for one in self.passes:
            beats = [int(v) for v in one.beats]
            lines.extend(beats[:-1])
            lines.append(beats[-1] | 1 << 24)
        return lines


def train(runs, r_re, r_im, settings, freq0):
    """The training rounds from cleared taps, at the start frequency freq0; returns the trained taps."""
    taps = initial_taps(settings.cursor_init)
    for round_index in range(settings.train_rounds + 1):
        runs.append(equalize(f"train_{round_index}", taps, r_re, r_im, 0, PREAMBLE_LEN, settings,
                             freq0=freq0))
    return (list(taps[0]), list(taps[1]))


def acquisition_starts(step):
    """Start frequencies of the acquisition runs, in 2^-16 phase units a symbol."""
    step &= (1 << ACQ_STEP_W) - 1
    if step == 0:
        return []
    return [0, step << 16, -(step << 16)]


def slicer_distance(run, scored):
    """Sum of |y - 256 d| over both parts of the run's last scored symbols."""
    return sum(abs(y_re - 256 * d_re) + abs(y_im - 256 * d_im)
               for y_re, y_im, d_re, d_im in zip(run.y_re[-scored:], run.y_im[-scored:],
                                                 run.d_re[-scored:], run.d_im[-scored:]))


def lock_distance(run):
    """Slicer distance of a pass over the symbols LOCK_FIRST to LOCK_FIRST + LOCK_SCORED - 1."""
    start = LOCK_FIRST - run.first
    window = Run(name=run.name, first=LOCK_FIRST, y_re=run.y_re[start:start + LOCK_SCORED],
                 y_im=run.y_im[start:start + LOCK_SCORED], d_re=run.d_re[start:start + LOCK_SCORED],
                 d_im=run.d_im[start:start + LOCK_SCORED])
    return slicer_distance(window, LOCK_SCORED)


def acquire(runs, r_re, r_im, settings):
    """Acquisition runs ahead of the first pass; returns the kept run, or None without them.

    Each start frequency trains from cleared taps and runs the loop over the first ACQ_LEN
    data symbols with no LLR out. The run with the smallest slicer distance over its last
    ACQ_SCORED symbols gives its end frequency, the first of equal distances winning.
    """
    best = None
    for index, w0 in enumerate(acquisition_starts(settings.acq_step)):
        taps = train(runs, r_re, r_im, settings, w0)
        for run in runs[-(settings.train_rounds + 1):]:
            run.name = f"acquire_{index}_{run.name}"
        run = equalize(f"acquire_{index}", (list(taps[0]), list(taps[1])), r_re, r_im, PREAMBLE_LEN,
                       PREAMBLE_LEN + ACQ_LEN, settings, None, w0)
        run.distance = slicer_distance(run, ACQ_SCORED)
        runs.append(run)
        if best is None or run.distance < best.distance:
            best = run
    return best


def run_burst(stream, slots, tag, settings, deliveries=()):
    """stream is (tags, i, q) as offered at the port.

    deliveries holds the decoder's deliveries in order, each a list of
    (llr, last) beats. Delivery k is offered after pass k.
    """
    x_re, x_im = counted_samples(stream, tag)
    found, magnitude = front_end(x_re, x_im, settings)
    if found is None:
        return Burst(outcome="lost", slots=slots, settings=settings, magnitude=magnitude,
                     final_taps=([0] * TAPS, [0] * TAPS))

    r_re, r_im = capture(x_re, x_im, found, slots)
    n = burst_symbols(slots)
    burst = Burst(outcome="done", slots=slots, settings=settings, magnitude=magnitude,
                  found=found, symbols=(r_re, r_im))

    # acquisition, then the training of the first pass at the frequency it found
    kept = acquire(burst.acquisition, r_re, r_im, settings)
    if kept is not None:
        burst.acquisition_freq = kept.freq
        burst.acquisition_distance = kept.distance
    burst.trained_taps = train(burst.training, r_re, r_im, settings, burst.acquisition_freq)

    # passes
    beats = [beat for delivery in deliveries for beat in delivery]
    store = np.zeros((n, 4), dtype=np.int64)
    position = 0
    for pass_index in range(settings.passes):
        phase = None
        soft = None
        if pass_index > 0:
            available = sum(len(delivery) for delivery in deliveries[:pass_index])
            phase = take_phase(beats, position, available, slots)
            deinterleave_phase(store, beats[position:position + phase.beats], slots)
            position += phase.beats
            soft = soft_map(store)
        # a later pass trains again, at the frequency the pass before it ended with
        freq0 = burst.acquisition_freq if pass_index == 0 else burst.final_freq
        trained = burst.trained_taps if pass_index == 0 else train([], r_re, r_im, settings, freq0)
        taps = (list(trained[0]), list(trained[1]))
        # behind an acquisition every pass starts from an acquired frequency, so it skips gear stage 0
        floor = 1 if acquisition_starts(settings.acq_step) else 0
        run = equalize(f"pass_{pass_index}", taps, r_re, r_im, PREAMBLE_LEN, n, settings, soft, freq0, floor)
        run.distance = lock_distance(run)
        llrs = demap(run.y_re, run.y_im, settings.llr_gain)
        burst.passes.append(Pass(run=run, llrs=llrs, beats=pack_llrs(llrs), soft=soft,
                                 phase=phase, store=store.copy() if phase else None,
                                 trained_taps=trained, freq0=freq0))
        burst.final_taps = run.taps
        burst.final_freq = run.freq

        # the metal-only revision hands on the acquired frequency instead of a false lock, but
        # only where the kept acquisition run was below the limit too. A false acquired frequency
        # would repeat the failed pass, where the pass's own end frequency often recovers.
        if settings.hand_on and floor and run.distance >= LOCK_LIMIT \
                and burst.acquisition_distance < LOCK_LIMIT:
            burst.final_freq = burst.acquisition_freq
            burst.passes[-1].handed_on = True
    return burst
