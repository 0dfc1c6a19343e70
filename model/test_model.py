import filecmp
import math
import os
import shutil
import time

import numpy as np
import pytest

import acceptance
import channel
import gen_cases
import teq_model as teq


def burst_of(seed, slots=1, settings=None, deliveries=(), **link):
    rng = np.random.default_rng(seed)
    bits = channel.random_bits(rng, slots)
    i, q = channel.transmit(rng, channel.burst_levels(bits), channel.Channel(**link))
    stream = channel.port_stream(rng, i, q, 1, 0.0)
    return bits, teq.run_burst(stream, slots, 1, settings or teq.Settings(pass_count=0), list(deliveries))


def bit_errors(bits, one_pass):
    return int(np.sum((one_pass.llrs < 0).reshape(-1) != bits))


# tables

def test_tables_match_formulas():
    assert teq.table_faults() == []


def spoiled(table, index, delta=1):
    copy = list(table)
    copy[index] += delta
    return copy


@pytest.mark.parametrize("tables", [
    {"quarter_sine": spoiled(teq.QUARTER_SINE, 40)},
    {"quarter_sine": teq.QUARTER_SINE[:-1]},
    {"atan": spoiled(teq.ATAN, 3)},
    {"tanh": spoiled(teq.TANH, 10)},
    {"loop_sine": spoiled(teq.LOOP_SINE, 62)},
    {"loop_sine": teq.LOOP_SINE[:-1]},
    {"loop_sine": list(teq.QUARTER_SINE)},
], ids=["sine_entry", "sine_length", "atan_entry", "tanh_entry", "loop_sine_entry", "loop_sine_length",
        "loop_sine_amplitude"])
def test_table_check_finds_wrong_table(tables):
    assert teq.table_faults(**tables)


def test_sine_quadrants():
    k = np.arange(256)
    assert np.array_equal(teq.SINE[(k + 128) % 256], -teq.SINE)
    assert np.array_equal(teq.COSINE, teq.SINE[(k + 64) % 256])
    assert teq.SINE[64] == 255 and teq.COSINE[0] == 255


def test_loop_sine_quadrants():
    sine = np.array(teq.LOOP_SIN)
    k = np.arange(256)
    assert np.array_equal(sine[(k + 128) % 256], -sine)
    assert np.array_equal(np.array(teq.LOOP_COS), sine[(k + 64) % 256])
    assert sine[64] == 256 and teq.LOOP_COS[0] == 256 and sine[0] == 0


# burst format

def sidelobes(pattern):
    signs = [(1 - 2 * (pattern >> 2 * k & 1)) + 1j * (1 - 2 * (pattern >> 2 * k + 1 & 1)) for k in range(32)]
    c = np.array(signs)
    return [abs(np.sum(c[lag:] * np.conj(c[:32 - lag]))) for lag in range(32)]


@pytest.mark.parametrize("pattern, good", [(teq.PREAMBLE_PATTERN, True), (0x5555555555555555, False)])
def test_preamble_autocorrelation(pattern, good):
    correlation = sidelobes(pattern)
    assert correlation[0] == 64
    assert (round(max(correlation[1:]), 1) == 8.5) == good


def test_level_mapping():
    table = {(0, 0): 1, (0, 1): 3, (1, 0): -1, (1, 1): -3}
    for b0 in (0, 1):
        for b1 in (0, 1):
            for b2 in (0, 1):
                for b3 in (0, 1):
                    re, im = teq.symbols_of_bits([b0, b1, b2, b3])
                    assert (re[0], im[0]) == (table[b0, b1], table[b2, b3])
                    assert teq.slice_level(256 * re[0]) == re[0]


def test_slicer_boundaries():
    cases = {-8192: -3, -513: -3, -512: -1, -1: -1, 0: 1, 511: 1, 512: 3, 8191: 3}
    assert {value: teq.slice_level(value) for value in cases} == cases


# deinterleaver

def is_permutation(step, slots):
    size = 4 * teq.data_symbols(slots)
    return len(set(step * j % size for j in range(size))) == size


@pytest.mark.parametrize("slots", [1, 2, 3])
@pytest.mark.parametrize("step, good", [(teq.INTERLEAVE_STEP, True), (1024, False)])
def test_interleaver_is_permutation(slots, step, good):
    assert is_permutation(step, slots) == good


def stepped_addresses(slots, wrap):
    """(word, field, bit) of every beat, by steps of 85 words and one bit."""
    d = teq.data_symbols(slots)
    symbol, bit = 0, 0
    for _ in range(4 * d):
        s = teq.PREAMBLE_LEN + symbol
        yield s // 3, s % 3, bit
        symbol += 255
        bit += 1
        if bit == 4:
            symbol += 1
            bit = 0
        if wrap and symbol >= d:
            symbol -= d


@pytest.mark.parametrize("slots", [1, 2, 3])
@pytest.mark.parametrize("wrap", [True, False])
def test_interleaver_steps(slots, wrap):
    direct = []
    for j in range(4 * teq.data_symbols(slots)):
        bit = teq.interleave(j, slots)
        s = teq.PREAMBLE_LEN + bit // 4
        direct.append((s // 3, s % 3, bit % 4))
    assert (list(stepped_addresses(slots, wrap)) == direct) == wrap


def test_phases_follow_the_stream():
    slots = 1
    size = 4 * teq.data_symbols(slots)
    store = np.zeros((teq.burst_symbols(slots), 4), dtype=np.int64)
    short = [(5, False)] * 99 + [(5, True)]
    long = [(-3, False)] * (size + 5)
    beats = short + long

    first = teq.take_phase(beats, 0, len(short), slots)
    assert (first.beats, first.ended_by_last) == (100, True)
    teq.deinterleave_phase(store, beats[:100], slots)
    written = np.count_nonzero(store)
    assert written == 100

    second = teq.take_phase(beats, 100, len(beats), slots)
    assert (second.beats, second.ended_by_last) == (size, False)
    teq.deinterleave_phase(store, beats[100:100 + size], slots)
    assert np.all(store[teq.PREAMBLE_LEN:] == -3) and np.all(store[:teq.PREAMBLE_LEN] == 0)

    with pytest.raises(ValueError):
        teq.take_phase(beats, 100 + size, len(beats), slots)
    with pytest.raises(ValueError):
        teq.take_phase(long, 0, size - 1, slots)


def test_decoder_llrs_land_on_their_bits():
    slots = 2
    rng = np.random.default_rng(6)
    bits = channel.random_bits(rng, slots)
    llrs = channel.decoder_llrs(rng, bits, 15.0, slots)
    store = np.zeros((teq.burst_symbols(slots), 4), dtype=np.int64)
    teq.deinterleave_phase(store, [(int(v), False) for v in llrs], slots)
    placed = store[teq.PREAMBLE_LEN:].reshape(-1)
    order = [teq.interleave(j, slots) for j in range(len(llrs))]
    assert np.array_equal(placed[order], llrs)
    assert np.mean((placed < 0) == (bits == 1)) > 0.99


def test_short_phase_keeps_older_llrs():
    slots = 1
    size = 4 * teq.data_symbols(slots)
    store = np.zeros((teq.burst_symbols(slots), 4), dtype=np.int64)
    teq.deinterleave_phase(store, [(7, False)] * size, slots)
    teq.deinterleave_phase(store, [(-2, False)] * 9 + [(-2, True)], slots)
    assert np.count_nonzero(store == -2) == 10
    assert np.count_nonzero(store == 7) == size - 10


# front end

def test_correlator_ranges():
    rng = np.random.default_rng(5)
    x_re = rng.integers(-512, 512, 5000)
    x_im = rng.integers(-512, 512, 5000)
    c1_re, c1_im, c2_re, c2_im, magnitude = teq.correlate(x_re, x_im, 5000)
    for part in (c1_re, c1_im, c2_re, c2_im):
        assert np.all(np.abs(part) <= 32)
    assert np.all(magnitude <= 64)


@pytest.mark.parametrize("start", [40, 41])
def test_clean_preamble_peak(start):
    bits, burst = burst_of(1, start=start)
    assert burst.found.p == start + 62
    assert burst.found.b == 64


def test_search_window_ends_on_its_last_sample():
    window = 100
    for p, found in ((window - 2, True), (window - 1, False)):
        magnitude = np.zeros(window + 2, dtype=np.int64)
        magnitude[p] = 64
        assert (teq.detect(magnitude, 64, window) == p) == found


def test_window_cases_meet_the_boundary():
    edge = next(case for case in gen_cases.CASES if case.name == "window_edge")
    short = next(case for case in gen_cases.CASES if case.name == "window_short")
    _, _, _, found = gen_cases.build(edge)
    _, _, _, lost = gen_cases.build(short)
    assert found.found.p == found.settings.search_len - 2
    assert lost.outcome == "lost"
    assert lost.settings.search_len == found.settings.search_len - 1
    assert lost.magnitude[found.found.p] >= lost.settings.det_threshold


@pytest.mark.parametrize("flipped", [0, 1, 6])
def test_wrong_signs_lower_the_peak(flipped):
    rng = np.random.default_rng(4)
    bits = channel.random_bits(rng, 1)
    i, q = channel.transmit(rng, channel.burst_levels(bits), channel.Channel(start=40))
    for k in range(flipped):
        i[40 + 2 * (3 + 4 * k)] *= -1
        q[40 + 2 * (3 + 4 * k)] *= -1
    burst = teq.run_burst(channel.port_stream(rng, i, q, 1, 0.0), 1, 1, teq.Settings(pass_count=0))
    assert burst.magnitude[102] == 64 - 4 * flipped
    assert abs(burst.found.p - 102) <= 1


def test_half_sums_examples():
    x_re = np.zeros(200, dtype=np.int64)
    x_im = np.zeros(200, dtype=np.int64)
    for k in range(teq.PREAMBLE_LEN):
        n = 100 - 2 * (31 - k)
        x_re[n] = -100 * teq.PREAMBLE_IM[k]
        x_im[n] = 100 * teq.PREAMBLE_RE[k]
    assert teq.half_sums(x_re, x_im, 100) == [(0, 3200), (0, 3200)]
    assert abs(teq.cordic_angle(0, 3200) - 16384) <= 16

    # an early peak reads the samples before the burst as zero
    early_re = np.roll(x_re, -70)
    early_im = np.roll(x_im, -70)
    early_re[-40:] = 300
    assert teq.half_sums(early_re, early_im, 30) == [(0, 0), (0, 3200)]


def test_half_sums_range():
    for value in (-512, 511):
        x = np.full(64, value, dtype=np.int64)
        for sign_re in (-1, 1):
            for sign_im in (-1, 1):
                for part in teq.half_sums(sign_re * x, sign_im * x, 63):
                    assert max(abs(part[0]), abs(part[1])) <= 16384


@pytest.mark.parametrize("atan, good", [(teq.ATAN, True), (spoiled(teq.ATAN, 2, 40), False)])
def test_cordic(atan, good):
    worst = 0
    for size in (2048, 6000, 16384):
        for angle in range(0, 65536, 61):
            x = round(size * math.cos(2 * math.pi * angle / 65536))
            y = round(size * math.sin(2 * math.pi * angle / 65536))
            z = teq.cordic_angle(x, y, atan)
            exact = math.atan2(y, x) * 65536 / (2 * math.pi)
            worst = max(worst, abs((z - exact + 32768) % 65536 - 32768))
    assert (worst <= 16) == good


def test_cordic_fits_18_bits():
    largest = 0
    for x in range(-16384, 16385, 512):
        for y in (-16384, -9000, -1, 0, 1, 9000, 16384):
            for a, b in ((x, y), (y, x)):
                trace = []
                teq.cordic_angle(a, b, trace=trace)
                largest = max(largest, max(max(abs(u), abs(v)) for u, v in trace))
    assert largest < 131072


def peaks():
    for b in range(1, 65):
        for a in range(0, b + 1):
            for c in range(0, b):
                yield a, b, c


def test_timing_offset_is_parabola_vertex():
    for a, b, c in peaks():
        q = teq.parabolic_offset(a, b, c)
        assert -8 <= q <= 8
        assert q == math.floor(16 * (c - a) / (2 * (2 * b - a - c)) + 0.5)


@pytest.mark.parametrize("start", [40.0, 40.25, 40.5, 40.75, 41.25])
def test_timing_estimate_follows_the_burst(start):
    bits, burst = burst_of(3, start=start)
    found = burst.found
    assert abs(found.base + found.mu / 16 - (start + 62)) <= 0.25


@pytest.mark.parametrize("cfo", [-0.002, -0.0005, 0.0003, 0.002])
@pytest.mark.parametrize("phase", [0.0, 2.0])
def test_frequency_and_phase_estimate(cfo, phase):
    bits, burst = burst_of(2, start=40, cfo=cfo, phase=phase, noise=0.02)
    found = burst.found

    # the timing estimate here is up to a quarter sample off, which moves the increment by about 5
    assert abs(found.inc - cfo * 65536) <= 6
    carrier = (2 * math.pi * cfo * (found.b0 + 31 - 40) + phase) * 65536 / (2 * math.pi)
    assert abs((found.zc - carrier + 32768) % 65536 - 32768) <= 200

    # the stored preamble carries no carrier phase
    r = burst.symbols[0][:32] + 1j * burst.symbols[1][:32]
    a = np.array(teq.PREAMBLE_RE) + 1j * np.array(teq.PREAMBLE_IM)
    assert abs(np.angle(np.sum(r * np.conj(a)), deg=True)) <= 2


def test_interpolated_half_sums_examples():
    assert teq.interpolate_sum((100, -50), (116, -66), 4) == (104, -54)
    assert teq.interpolate_sum((-1, 0), (0, 0), 8) == (-1, 0)
    assert teq.interpolate_sum((300, 7), (-20, 9), 0) == (300, 7)
    for mu in (0, 1, 8, 15):
        for base, following in (((16384, -16384), (-16384, 16384)), ((16384, 16384), (16384, 16384))):
            assert all(abs(part) <= 16384 for part in teq.interpolate_sum(base, following, mu))


def residuals(cfo, paths, interpolated):
    """Residual increment at 16 timing phases, without noise."""
    values = []
    for k in range(16):
        rng = np.random.default_rng(k)
        bits = channel.random_bits(rng, 1)
        link = channel.Channel(start=40 + k / 16, cfo=cfo, paths=paths)
        i, q = channel.transmit(rng, channel.burst_levels(bits), link)
        found, _ = teq.front_end(i, q, teq.Settings())
        inc = found.inc
        if not interpolated:
            f1, f2 = teq.half_sums(i, q, found.p)
            inc = teq.asr(teq.phase_advance(teq.cordic_angle(*f1), teq.cordic_angle(*f2)), 5)
        values.append(inc - cfo * 65536)
    return np.array(values)


@pytest.mark.parametrize("paths", [[(0.0, 1.0)], gen_cases.MULTIPATH], ids=["single", "multipath"])
@pytest.mark.parametrize("cfo", [0.0, 0.0001, -0.0003])
def test_residual_spread_over_timing_phases(cfo, paths):
    assert np.ptp(residuals(cfo, paths, True)) <= 15
    assert np.ptp(residuals(cfo, paths, False)) >= 25


def test_half_sums_at_the_symbol_instant():
    # at the transmitted timing only the quantization of inc remains
    cfo = 0.0001
    for mu in range(16):
        rng = np.random.default_rng(mu)
        bits = channel.random_bits(rng, 1)
        i, q = channel.transmit(rng, channel.burst_levels(bits), channel.Channel(start=40 + mu / 16, cfo=cfo))
        g1, g2 = [teq.interpolate_sum(*pair, mu)
                  for pair in zip(teq.half_sums(i, q, 102), teq.half_sums(i, q, 103))]
        dphi = teq.phase_advance(teq.cordic_angle(*g1), teq.cordic_angle(*g2))
        assert abs(teq.asr(dphi, 5) - cfo * 65536) <= 3


def test_interpolator_examples():
    rot = np.array([100, 200, -5, -6, 700, 700], dtype=np.int64)
    assert teq.interpolate(rot, 4).tolist() == [125, -5, 511]
    assert teq.interpolate(rot, 8).tolist() == [150, -5, 511]
    assert teq.interpolate(rot, 0).tolist() == [100, -5, 511]


def test_derotator_examples():
    x_re = np.array([100, 100], dtype=np.int64)
    x_im = np.array([-50, -50], dtype=np.int64)
    rot_re, rot_im = teq.derotate(x_re, x_im, 0, 0, 16384, 2)
    assert (rot_re.tolist(), rot_im.tolist()) == ([100, -50], [-50, -100])
    rot_re, rot_im = teq.derotate(x_re, x_im, 0, 49152, 16384, 2)
    assert (rot_re.tolist(), rot_im.tolist()) == ([50, 100], [100, -50])
    rot_re, rot_im = teq.derotate(x_re, x_im, -1, 0, 0, 2)
    assert (rot_re.tolist(), rot_im.tolist()) == ([0, 100], [0, -50])


def test_derotator_start_phase():
    found = teq.FrontEnd(p=0, a=0, b=0, c=0, q=0, base=0, mu=0, b0=0, f1=(), f2=(), g1=(0, 0),
                         g2=(0, 0), z1=65000, z2=0, dphi=1000, inc=31, zc=(65000 + 500) % 65536)
    assert found.start == (65500 - 31 * 31) % 65536
    assert (found.start + 31 * found.inc) % 65536 == found.zc


def test_derotator_fits_11_bits():
    corners = np.array([-512, 511], dtype=np.int64)
    x_re = np.repeat(corners, 2)
    x_im = np.tile(corners, 2)
    for inc in range(-1024, 1024, 7):
        rot_re, rot_im = teq.derotate(np.tile(x_re, 64), np.tile(x_im, 64), 0, 8000, inc, 256)
        assert np.all(np.abs(rot_re) < 1024) and np.all(np.abs(rot_im) < 1024)


def test_early_peak():
    bits, burst = burst_of(3, start=-1.25)
    assert burst.found.b0 < 0
    assert len(burst.passes[0].beats) == teq.data_symbols(1)


@pytest.mark.parametrize("signal, lost", [("noise", True), ("burst", False)])
def test_lost_burst(signal, lost):
    rng = np.random.default_rng(11)
    settings = teq.Settings(pass_count=0, search_len=600, det_threshold=48)
    if signal == "noise":
        i, q = channel.noise_only(rng, 900, 0.8)
    else:
        bits = channel.random_bits(rng, 1)
        i, q = channel.transmit(rng, channel.burst_levels(bits), channel.Channel(noise=0.05))
    burst = teq.run_burst(channel.port_stream(rng, i, q, 1, 0.0), 1, 1, settings)
    assert (burst.outcome == "lost") == lost


# equalizer

def test_soft_mapper_ranges():
    grid = np.array(np.meshgrid(*[np.arange(-16, 16)] * 4, indexing="ij")).reshape(4, -1).T
    mean_re, mean_im, variance = teq.soft_map(grid)
    assert np.all(np.abs(mean_re) <= 192) and np.all(np.abs(mean_im) <= 192)

    # no variance is negative, so the signed comparison never meets a negative v
    assert variance.min() == 0 and variance.max() == 1152


def test_soft_mapper_examples():
    mean_re, mean_im, variance = teq.soft_map([[4, -8, 12, 2], [-5, 15, 0, -16]])
    assert mean_re.tolist() == [145, -54]
    assert mean_im.tolist() == [98, 0]
    assert variance.tolist() == [290, 595]


def test_demapper_examples():
    llrs = teq.demap([768, 600, -100, -700], [0, 0, 0, 0], 32)
    assert llrs[:, 0].tolist() == [31, 21, -4, -28]
    assert llrs[:, 1].tolist() == [-8, -3, 12, -6]
    assert llrs[:, 2].tolist() == [0, 0, 0, 0] and llrs[:, 3].tolist() == [16, 16, 16, 16]


@pytest.mark.parametrize("swap, good", [(False, True), (True, False)])
def test_demapper_follows_gray_map(swap, good):
    levels = np.array([-3, -1, 1, 3])
    re, im = np.meshgrid(levels, levels, indexing="ij")
    llrs = teq.demap(256 * re.reshape(-1), 256 * im.reshape(-1), 32)
    if swap:
        llrs = llrs[:, [1, 0, 3, 2]]
    decided = (llrs < 0).astype(np.int64)
    back_re, back_im = teq.symbols_of_bits(decided.reshape(-1))
    assert (np.array_equal(back_re, re.reshape(-1)) and np.array_equal(back_im, im.reshape(-1))) == good


def test_llr_packing():
    beats = teq.pack_llrs(np.array([[1, -1, -32, 31]]))
    assert int(beats[0]) == 0x7E0FC1


def test_rounded_shift():
    cases = {(31, 6): 0, (32, 6): 1, (-31, 6): 0, (-32, 6): -1, (-33, 6): -1, (-96, 6): -2,
             (383, 8): 1, (384, 8): 2, (-383, 8): -1, (-384, 8): -2, (1, 1): 1, (-1, 1): -1,
             (-5, 0): -5, (7, 0): 7}
    assert {key: teq.rsh(*key) for key in cases} == cases


def ties_upward(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# a hard feedback operand is a multiple of 64, so from a shift of 8 on many steps are ties
@pytest.mark.parametrize("shift, mu, good", [
    (teq.rsh, 6, True), (teq.rsh, 7, True), (teq.rsh, 8, True), (teq.rsh, 12, True),
    (ties_upward, 7, True), (ties_upward, 8, False),
], ids=["away_6", "away_7", "away_8", "away_12", "upward_7", "upward_8"])
def test_hard_feedback_step_has_zero_mean(shift, mu, good):
    levels = [64 * level for level in (-3, -1, 1, 3)]
    steps = [shift(s_re * o_re + s_im * o_im, mu)
             for s_re in (-1, 1) for s_im in (-1, 1) for o_re in levels for o_im in levels]
    assert (sum(steps) == 0) == good


def training_start(taps, r_re, r_im, symbols=5):
    n = teq.burst_symbols(1)
    full_re = np.zeros(n, dtype=np.int64)
    full_im = np.zeros(n, dtype=np.int64)
    for k, (re, im) in enumerate(zip(r_re, r_im)):
        full_re[k], full_im[k] = re, im
    return teq.equalize("train", taps, full_re, full_im, 0, symbols, teq.Settings(mu_ff=6, mu_fb=6))


def test_training_examples():
    # a(0) = a(1) = -3 + 3j, so feedback tap 1 of symbol 1 adds (420, -180) before the shift
    taps = teq.initial_taps(640)
    taps[0][teq.FF_TAPS], taps[1][teq.FF_TAPS] = 100, 40
    run = training_start(taps, [100] * 12, [-300] * 12, symbols=6)
    assert (run.y_re[:2], run.y_im[:2]) == ([250, 355], [-750, -795])
    assert taps[0] == [-12] * 8 + [628, -6, 0, 0, 94, 0, 0, 0]
    assert taps[1] == [-6] * 8 + [-6, -3, 0, 0, 40, 0, 0, 0]


def test_training_saturation():
    taps = ([2047] * 12 + [0] * 4, [0] * 16)
    run = training_start(taps, [511] * 12, [0] * 12, symbols=1)
    assert (run.y_re, run.y_im) == ([8191], [0])

    taps = teq.initial_taps(2047)
    taps[0][0] = 2047
    run = training_start(taps, [-511] + [0] * 7 + [200], [0] * 9)
    assert run.y_re[0] == -2487
    assert (taps[0][0], taps[1][0], taps[0][8], taps[1][8]) == (2047, 3, 2039, -8)


@pytest.mark.parametrize("variance, threshold, soft", [
    (127, 128, True), (128, 128, False), (0, 0, False), (1152, 2048, True), (1152, 4095, True),
])
def test_soft_feedback_threshold(variance, threshold, soft):
    n = teq.burst_symbols(1)
    zeros = np.zeros(n, dtype=np.int64)
    values = (zeros, zeros, np.full(n, variance, dtype=np.int64))
    run = teq.equalize("pass", teq.initial_taps(640), zeros, zeros, teq.PREAMBLE_LEN,
                       teq.PREAMBLE_LEN + 2, teq.Settings(var_threshold=threshold), values)
    assert run.soft == [soft, soft]


def test_soft_and_hard_feedback_tap_agree():
    slots = 1
    n = teq.burst_symbols(slots)
    zeros = np.zeros(n, dtype=np.int64)
    settings = teq.Settings(mu_ff=15, mu_fb=15)
    trained = ([0] * teq.TAPS, [0] * teq.TAPS)
    trained[0][teq.FF_TAPS] = 400
    trained[1][teq.FF_TAPS] = 100

    def first_symbols(soft):
        taps = (list(trained[0]), list(trained[1]))
        return teq.equalize("pass", taps, zeros, zeros, teq.PREAMBLE_LEN, teq.PREAMBLE_LEN + 3, settings, soft)

    hard = first_symbols(None)
    mean_re = np.zeros(n, dtype=np.int64)
    mean_im = np.zeros(n, dtype=np.int64)
    variance = np.full(n, 1000, dtype=np.int64)
    mean_re[teq.PREAMBLE_LEN] = 64 * hard.d_re[0]
    mean_im[teq.PREAMBLE_LEN] = 64 * hard.d_im[0]
    variance[teq.PREAMBLE_LEN] = 0
    soft = first_symbols((mean_re, mean_im, variance))
    assert soft.soft[0] and not hard.soft[0]
    assert abs(soft.y_re[1] - hard.y_re[1]) <= 1 and abs(soft.y_im[1] - hard.y_im[1]) <= 1
    assert (hard.y_re[1], hard.y_im[1]) != (hard.y_re[0], hard.y_im[0])


def test_clean_channel_has_no_bit_errors():
    for seed, settings in enumerate((teq.Settings(pass_count=0, mu_ff=7, mu_fb=7),
                                     teq.Settings(pass_count=0, mu_ff=8, mu_fb=7))):
        bits, burst = burst_of(seed, settings=settings, start=40)
        assert bit_errors(bits, burst.passes[0]) == 0


@pytest.mark.parametrize("loop_ki, same_starts", [(8, [True, False, False]), (teq.LOOP_OFF, [True, True, True])],
                         ids=["integral", "integral_off"])
def test_taps_and_passes(loop_ki, same_starts):
    rng = np.random.default_rng(8)
    bits = channel.random_bits(rng, 1)
    deliveries = []
    for reliability in (4.0, 7.0):
        llrs = channel.decoder_llrs(rng, bits, reliability, 1)
        deliveries.append([(int(v), k == len(llrs) - 1) for k, v in enumerate(llrs)])
    link = channel.Channel(start=43.5, paths=gen_cases.MULTIPATH, noise=0.06)
    settings = teq.Settings(pass_count=2, loop_ki=loop_ki)
    _, three = burst_of(8, settings=settings, deliveries=deliveries, **link.__dict__)
    _, one = burst_of(8, settings=teq.Settings(pass_count=0, loop_ki=loop_ki), **link.__dict__)
    assert np.array_equal(three.passes[0].beats, one.passes[0].beats)

    # the first pass trains at the frequency the acquisition kept, and each later pass
    # at the frequency the pass before it ended with
    ends = [three.acquisition_freq] + [p.run.freq for p in three.passes[:-1]]
    assert [p.freq0 for p in three.passes] == ends
    first = three.passes[0]
    assert [p.freq0 == first.freq0 for p in three.passes] == same_starts
    assert first.trained_taps == three.trained_taps
    at_zero = teq.train([], *three.symbols, settings, 0)
    for p in three.passes:
        assert p.trained_taps == teq.train([], *three.symbols, settings, p.freq0)
        assert (p.trained_taps == at_zero) == (p.freq0 == 0)
        if p.freq0 == first.freq0:
            assert (p.run.y_re[0], p.run.y_im[0]) == (first.run.y_re[0], first.run.y_im[0])
    assert three.freq_register == teq.asr(three.passes[-1].run.freq, 8)

    lines = three.llr_lines()
    d = teq.data_symbols(1)
    assert [k for k, line in enumerate(lines) if line >> 24] == [d - 1, 2 * d - 1, 3 * d - 1]
    assert three.final_taps == three.passes[-1].run.taps
    for run in three.acquisition + three.training + [p.run for p in three.passes]:
        for part in run.taps:
            assert all(-2048 <= v <= 2047 for v in part)
    assert sum(three.passes[2].run.soft) > 0
    assert three.passes[1].soft is not None and three.passes[0].soft is None


def degrees_apart(a, b):
    return (np.degrees(a - b) + 180) % 360 - 180


def test_later_pass_starts_from_the_trained_taps():
    rng = np.random.default_rng(1)
    slots = 3
    cfo = 0.0002
    bits = channel.random_bits(rng, slots)
    i, q = channel.transmit(rng, channel.burst_levels(bits), channel.Channel(start=40.1, cfo=cfo, noise=0.05))
    stream = channel.port_stream(rng, i, q, 1, 0.0)
    llrs = channel.decoder_llrs(rng, bits, 4.0, slots)
    delivery = [(int(v), k == len(llrs) - 1) for k, v in enumerate(llrs)]
    # without the acquisition, so that the first pass's loop starts from frequency 0
    settings = teq.Settings(pass_count=1, acq_step=0)
    burst = teq.run_burst(stream, slots, 1, settings, [delivery])
    first, second = burst.passes

    # the estimate leaves a residual offset, which turns the carrier by more than a cycle over the burst
    assert abs(burst.found.inc - cfo * 65536) >= 1.5
    residual = 2 * (cfo * 65536 - burst.found.inc)
    entering = np.arange(len(first.run.phases)) + teq.PREAMBLE_LEN + teq.LOOP_LEAD - teq.LOOP_CENTRE
    expected = 2 * math.pi * residual * entering / 65536
    assert abs(np.degrees(expected[-1])) > 360

    # the loop takes it after its first stage
    assert abs(first.run.freq / 65536 - residual) <= 0.02 * abs(residual)
    phases = 2 * math.pi * np.array(first.run.phases, dtype=np.float64) / 2 ** 32
    assert np.max(np.abs(degrees_apart(phases, expected)[teq.LOOP_STAGES[0]:])) <= 5

    # so the cursor tap of each pass stays near its trained phase
    for one in burst.passes:
        trained = complex(one.trained_taps[0][teq.CURSOR], one.trained_taps[1][teq.CURSOR])
        final = complex(one.run.taps[0][teq.CURSOR], one.run.taps[1][teq.CURSOR])
        assert abs(np.angle(final / trained, deg=True)) < 10

    # the second pass trains again at the frequency the first ended with
    assert second.freq0 == first.run.freq != 0
    assert teq.train([], *burst.symbols, settings, 0) == burst.trained_taps
    assert second.trained_taps == teq.train([], *burst.symbols, settings, second.freq0)
    assert second.trained_taps != burst.trained_taps
    first_errors = bit_errors(bits, first)
    assert bit_errors(bits, second) <= first_errors + 3 * math.sqrt(first_errors) + 3

    # and starts from those taps, not from the taps the first pass ended with
    def start_of_pass(taps):
        copy = (list(taps[0]), list(taps[1]))
        run = teq.equalize("start", copy, *burst.symbols, teq.PREAMBLE_LEN, teq.PREAMBLE_LEN + 2, settings,
                           second.soft, second.freq0)
        return run.y_re, run.y_im

    assert start_of_pass(second.trained_taps) == (second.run.y_re[:2], second.run.y_im[:2])
    assert start_of_pass(first.run.taps) != (second.run.y_re[:2], second.run.y_im[:2])


# carrier loop

def test_loop_rotation_quadrants():
    values = list(range(-512, 512, 37)) + [511]
    quarter = 1 << (teq.LOOP_PHASE_W - 2)
    for x in values:
        for y in values:
            assert teq.loop_rotate(x, y, 0) == (x, y)
            assert teq.loop_rotate(x, y, (1 << 24) - 1) == (x, y)
            assert teq.loop_rotate(x, y, quarter) == (y, teq.sat(-x, 10))
            assert teq.loop_rotate(x, y, 2 * quarter) == (teq.sat(-x, 10), teq.sat(-y, 10))
            assert teq.loop_rotate(x, y, 3 * quarter) == (teq.sat(-y, 10), x)


def test_loop_rotation_example():
    assert teq.loop_rotate(300, 0, 32 << 24) == (212, -212)
    assert teq.loop_rotate(511, 511, 32 << 24) == (511, 0)
    assert teq.loop_rotate(-512, -512, 96 << 24) == (0, 511)


def test_loop_error_examples():
    cases = {
        ((0, 512), (3, 0)): 1536, ((0, 513), (3, 0)): 1536, ((0, -513), (3, 0)): -1536,
        ((513, 0), (0, 3)): -1536, ((768, 100), (3, 1)): -468, ((8191, -8192), (3, 3)): -1536,
        ((-256, 256), (-1, 1)): 0,
    }
    assert {key: teq.loop_error(*key[0], *key[1]) for key in cases} == cases


def test_loop_error_is_proportional_to_angle():
    angle = 0.02
    for d_re in (-3, -1, 1, 3):
        for d_im in (-3, -1, 1, 3):
            y = 256 * complex(d_re, d_im) * complex(math.cos(angle), math.sin(angle))
            error = teq.loop_error(round(y.real), round(y.imag), d_re, d_im)
            assert abs(error - 256 * (d_re ** 2 + d_im ** 2) * angle) <= 3


def test_loop_step_rounds_like_rsh():
    ties = {(1, 14, 3): 1, (-1, 14, 3): -1, (2, 14, 4): 1, (-2, 14, 4): -1, (1, 14, 4): 0, (-1, 14, 4): 0,
            (3, 14, 4): 1, (-3, 14, 4): -1}
    assert {key: teq.loop_step(*key) for key in ties} == ties
    for setting in range(teq.LOOP_OFF):
        for shift in (0, 1, 2, 4):
            for error in range(-teq.LOOP_ERROR_LIMIT, teq.LOOP_ERROR_LIMIT + 1, 13):
                assert teq.loop_step(error, setting, shift) == teq.round_away(error * 2.0 ** (16 - setting - shift))
    for shift in (0, 1, 2, 4):
        for error in (-1536, -1, 1, 1536):
            assert teq.loop_step(error, teq.LOOP_OFF, shift) == 0


def test_loop_stages():
    assert [teq.loop_stage(s) for s in (0, 255, 256, 1023, 1024, 6111)] == [0, 0, 1, 1, 2, 2]
    assert [teq.loop_stage(s, 1) for s in (0, 255, 256, 1023, 1024, 6111)] == [1, 1, 1, 1, 2, 2]

    # error 1000 at LOOP_KP 2 and LOOP_KI 8: the integral share drops two bits a stage, the proportional one
    expected = {255: (256000, 16640000), 256: (64000, 8256000), 1023: (64000, 8256000), 1024: (16000, 4112000)}
    for index, (freq, phase) in expected.items():
        loop = teq.Loop()
        loop.update(1000, index, teq.Settings())
        assert (loop.freq, loop.phase) == (freq, phase)
    loop.update(None, 2000, teq.Settings())
    assert (loop.freq, loop.phase) == (16000, 4128000)


@pytest.mark.parametrize("step, floor", [(50, 1), (0, 0), (128, 0)])
def test_passes_behind_an_acquisition_skip_the_first_stage(monkeypatch, step, floor):
    # the 7-bit register drops the eighth bit of 128, which turns the acquisition off
    floors = []
    equalize = teq.equalize

    def spy(name, *args, **kwargs):
        if name.startswith("pass_"):
            floors.append(args[-1] if len(args) == 9 else kwargs.get("floor", 0))
        return equalize(name, *args, **kwargs)

    monkeypatch.setattr(teq, "equalize", spy)
    settings = teq.Settings(pass_count=1, acq_step=step)
    beats = 4 * teq.data_symbols(1)
    burst_of(31, settings=settings, deliveries=[[(0, k == beats - 1) for k in range(beats)]], cfo=0.0003, noise=0.2)
    assert floors == [floor, floor]


def test_loop_frequency_saturates():
    top = (1 << (teq.LOOP_FREQ_W - 1)) - 1
    loop = teq.Loop(freq=top - 100)
    loop.update(1536, 0, teq.Settings(loop_ki=0, loop_kp=teq.LOOP_OFF))
    assert (loop.freq, loop.phase) == (top, top)
    loop = teq.Loop(phase=20, freq=-top + 5)
    loop.update(-1536, 0, teq.Settings(loop_ki=0, loop_kp=teq.LOOP_OFF))
    assert (loop.freq, loop.phase) == (-top - 1, (20 - top - 1) % 2 ** 32)
    loop = teq.Loop(phase=2 ** 32 - 10, freq=20)
    loop.update(None, 0, teq.Settings())
    assert loop.phase == 10


def test_extremes_case_saturates_the_frequency(built):
    _, _, _, burst = built["extremes"]
    low = -(1 << (teq.LOOP_FREQ_W - 1))
    assert all(low <= p.run.freq < -low for p in burst.passes)
    assert burst.final_freq == low and burst.freq_register == -32768


@pytest.mark.parametrize("w0", [0, 5_000_000, -(1 << 23)])
def test_first_window_start_phases(w0):
    rng = np.random.default_rng(12)
    n = teq.burst_symbols(1)
    r_re = rng.integers(-200, 201, n)
    r_im = rng.integers(-200, 201, n)
    first = teq.PREAMBLE_LEN

    # one feedforward tap of 256 at a time passes one rotated symbol to y until the taps first move
    for i in range(teq.FF_TAPS):
        taps = ([0] * teq.TAPS, [0] * teq.TAPS)
        taps[0][i] = 256
        run = teq.equalize("pass", taps, r_re, r_im, first, first + teq.LMS_DELAY, teq.Settings(), freq0=w0)
        for j in range(teq.LMS_DELAY):
            k = first + j + teq.CURSOR - i
            phase = (k - teq.LOOP_CENTRE) * w0 % 2 ** 32
            y = (run.y_re[j], run.y_im[j])
            assert y == teq.loop_rotate(int(r_re[k]), int(r_im[k]), phase)
            turned = complex(r_re[k], r_im[k]) * np.exp(-2j * math.pi * (phase >> 24) / 256)
            assert abs(complex(*y) - turned) <= 2
        assert run.phases == [(first + j + teq.LOOP_LEAD - teq.LOOP_CENTRE) * w0 % 2 ** 32
                              for j in range(teq.LMS_DELAY)]
        assert run.freq == w0


@pytest.mark.parametrize("loop", ["off", "on"])
def test_loop_off_is_the_equalizer_without_rotation(monkeypatch, loop):
    slots = 1
    rng = np.random.default_rng(21)
    bits = channel.random_bits(rng, slots)
    llrs = channel.decoder_llrs(rng, bits, 4.0, slots)
    delivery = [(int(v), k == len(llrs) - 1) for k, v in enumerate(llrs)]
    i, q = channel.transmit(rng, channel.burst_levels(bits),
                            channel.Channel(start=41.6, paths=gen_cases.MULTIPATH, cfo=0.0003, noise=0.05))
    stream = channel.port_stream(rng, i, q, 1, 0.0)
    if loop == "off":
        settings = teq.Settings(pass_count=1, loop_kp=teq.LOOP_OFF, loop_ki=teq.LOOP_OFF, mu_pass=7, acq_step=0)
    else:
        settings = teq.Settings(pass_count=1)
    burst = teq.run_burst(stream, slots, 1, settings, [delivery])
    monkeypatch.setattr(teq, "loop_rotate", lambda re, im, phase: (re, im))
    plain = teq.run_burst(stream, slots, 1, settings, [delivery])

    same = (all(np.array_equal(a.beats, b.beats) for a, b in zip(burst.passes, plain.passes))
            and burst.final_taps == plain.final_taps)
    still = all(set(run.phases) == {0} for run in burst.acquisition + burst.training + [p.run for p in burst.passes])
    assert same == still == (loop == "off")
    if loop == "off":
        assert burst.freq_register == 0
        assert all(p.trained_taps == burst.trained_taps for p in burst.passes)


def test_carrier_cases_take_the_offset(built):
    for name in ("carrier_high", "carrier_low", "carrier_settings"):
        case = next(case for case in gen_cases.CASES if case.name == name)
        _, _, bits, burst = built[name]
        residual = 2 * (case.link.cfo * 65536 - burst.found.inc)
        assert abs(burst.passes[0].run.freq / 65536 - residual) <= max(1.0, 0.1 * abs(residual)), name
        assert bit_errors(bits, burst.passes[-1]) / bits.size < 0.05, name


# carrier acceptance

ACCEPTANCE_DRAWS = [(13.0, 20000), (17.0, 20024)]
ACCEPTANCE_COUNT = 24


@pytest.mark.parametrize("loop, good", [("default", True), ("off", False)])
def test_carrier_acceptance_short(loop, good):
    settings = None
    if loop == "off":
        settings = teq.Settings(loop_kp=teq.LOOP_OFF, loop_ki=teq.LOOP_OFF, mu_pass=7, acq_step=0)
    jobs = min(8, os.cpu_count() or 1)
    figures = [acceptance.summary(acceptance.draw(snr, ACCEPTANCE_COUNT, seed, jobs, settings=settings))
               for snr, seed in ACCEPTANCE_DRAWS]

    # the twins without offset carry the same residual, so the project also bars any first pass above 0.05
    passed = all(f["passed"] and f["above_slip_ber"] == 0 for f in figures)
    assert passed == good, figures


def acceptance_burst(seed, snr_db, passes, acq_step=teq.Settings.acq_step, hand_on=False):
    """A burst of the carrier acceptance draw, with passes after the first on zero extrinsics."""
    rng = np.random.default_rng(seed)
    bits = channel.random_bits(rng, acceptance.SLOTS)
    start = rng.uniform(*acceptance.START_RANGE)
    phase = rng.uniform(0.0, 2 * math.pi)
    offset = rng.uniform(-acceptance.OFFSET_RANGE, acceptance.OFFSET_RANGE)
    link = channel.Channel(start=start, cfo=offset, phase=phase, noise=acceptance.noise_of(snr_db))
    i, q = channel.transmit(np.random.default_rng(seed + acceptance.NOISE_SEED_OFFSET),
                            channel.burst_levels(bits), link)
    stream = (np.ones(len(i), dtype=np.int64), i, q)
    beats = 4 * teq.data_symbols(acceptance.SLOTS)
    delivery = [(0, k == beats - 1) for k in range(beats)]
    settings = teq.Settings(pass_count=passes - 1, acq_step=acq_step, hand_on=hand_on)
    burst = teq.run_burst(stream, acceptance.SLOTS, 1, settings, [delivery] * (passes - 1))
    residual = 2 * (offset * 65536 - burst.found.inc)
    return bits, burst, residual


# the slip of the acceptance record at 13 dB, and two of its tuning seeds, all without the
# acquisition, in release 1.3 and with the lock check of the metal-only revision. The last two
# stay open both ways (review CL-1): their first pass locks to a false frequency, which the
# second inherits, and with zero extrinsics a second pass from the start frequency repeats the
# first bit for bit, so no frequency that the block holds rescues them
FALSE_LOCK = pytest.mark.xfail(strict=True, reason="CL-1: a false frequency lock carries into the next pass, "
                                                   "and without the acquisition the lock check hands on nothing")
SLIP_SEEDS = [10134, pytest.param(1058, marks=FALSE_LOCK), pytest.param(3141, marks=FALSE_LOCK)]


@pytest.mark.parametrize("hand_on", [False, True])
@pytest.mark.parametrize("seed", SLIP_SEEDS)
def test_pass_after_a_slip_starts_without_it(seed, hand_on):
    bits, burst, residual = acceptance_burst(seed, 13.0, 2, acq_step=0, hand_on=hand_on)
    first, second = burst.passes
    assert bit_errors(bits, first) / bits.size > acceptance.SLIP_BER
    assert second.freq0 == first.run.freq
    rate = bit_errors(bits, second) / bits.size
    ends = f"residual {residual:+.1f}, first pass ended at {first.run.freq / 65536:+.1f}, " \
           f"second at {second.run.freq / 65536:+.1f} phase units a symbol, second pass at {rate:.3f}"
    assert rate <= acceptance.SLIP_BER, ends


@pytest.mark.parametrize("seed", [10134, 1058, 3141])
def test_acquisition_keeps_the_slip_seeds_in_lock(seed):
    bits, burst, residual = acceptance_burst(seed, 13.0, 1)
    first = burst.passes[0]
    assert first.freq0 == burst.acquisition_freq
    assert abs(first.run.freq / 65536 - residual) <= 0.1 * abs(residual)
    assert bit_errors(bits, first) / bits.size <= acceptance.SLIP_BER


# lock check of the metal-only revision

def revision_case(name):
    return next(case for case in gen_cases.REVISION_CASES if case.name == name)


def test_lock_window_is_the_scored_fill_span():
    symbols = range(teq.LOCK_FIRST, teq.LOCK_FIRST + teq.LOCK_SCORED)
    fills = [s + teq.CURSOR + 1 for s in symbols]
    assert fills[0] == 1536 and fills[-1] == 2047
    assert all(f >> 11 == 0 and f >> 10 & 1 and f >> 9 & 1 for f in fills)
    assert sum(f >> 11 == 0 and f >> 10 & 1 and f >> 9 & 1 for f in range(1 << 14)) == teq.LOCK_SCORED
    # inside the pass at every burst length, and clear of its last symbol
    assert teq.PREAMBLE_LEN < teq.LOCK_FIRST and symbols[-1] < teq.burst_symbols(1) - 1
    # the acquisition's scored symbols P + 512 .. P + 1023 have the fill counts 553 to 1064
    assert teq.PREAMBLE_LEN + teq.ACQ_LEN - teq.ACQ_SCORED + teq.CURSOR + 1 == 553
    assert teq.LOCK_SCORED * 2 * 7424 < 1 << 23


def test_lock_distance_examples():
    run = teq.Run(name="example", first=teq.PREAMBLE_LEN)
    size = teq.burst_symbols(1) - teq.PREAMBLE_LEN
    run.y_re = [0] * size
    run.y_im = [0] * size
    run.d_re = [1] * size
    run.d_im = [1] * size
    inside = teq.LOCK_FIRST - teq.PREAMBLE_LEN
    run.y_re[inside - 1] = 5000
    run.y_re[inside + teq.LOCK_SCORED] = 5000
    assert teq.lock_distance(run) == teq.LOCK_SCORED * 512
    run.y_re[inside] = 300
    run.y_im[inside + teq.LOCK_SCORED - 1] = -100
    assert teq.lock_distance(run) == teq.LOCK_SCORED * 512 - 256 - 256 + 44 + 356


def test_lock_check_hands_on_the_acquired_frequency():
    case = revision_case("lock_handed_on")
    _, _, bits, base = gen_cases.build(case)
    _, _, _, fixed = gen_cases.build(gen_cases.revision_of(case))
    rates = [bit_errors(bits, one) / bits.size for one in base.passes]
    fixed_rates = [bit_errors(bits, one) / bits.size for one in fixed.passes]

    # the first pass locks, and the misled second ends over the limit at a false frequency
    assert rates[0] <= acceptance.SLIP_BER and base.passes[0].run.distance < teq.LOCK_LIMIT
    assert rates[1] > acceptance.SLIP_BER and base.passes[1].run.distance >= teq.LOCK_LIMIT
    assert abs(base.passes[1].run.freq - base.acquisition_freq) > 10 * 65536

    # release 1.3 starts the third pass from that frequency and fails it
    assert base.passes[2].freq0 == base.passes[1].run.freq and rates[2] > acceptance.SLIP_BER

    # the revision starts it from the acquired frequency, and it repeats the first pass
    assert fixed.acquisition_distance == 92829 < teq.LOCK_LIMIT
    assert [one.handed_on for one in fixed.passes] == [False, True, False]
    assert fixed.passes[2].freq0 == fixed.acquisition_freq and fixed_rates[2] <= acceptance.SLIP_BER
    assert fixed.passes[2].run.y_re == fixed.passes[0].run.y_re
    assert fixed.freq_register == teq.asr(fixed.passes[2].run.freq, 8) != base.freq_register


def test_lock_check_keeps_a_pass_in_lock():
    case = revision_case("lock_kept")
    _, _, bits, base = gen_cases.build(case)
    _, _, _, fixed = gen_cases.build(gen_cases.revision_of(case))
    for k, one in enumerate(fixed.passes):
        assert bit_errors(bits, one) / bits.size <= acceptance.SLIP_BER
        assert one.run.distance < teq.LOCK_LIMIT and not one.handed_on
        if k > 0:
            assert one.freq0 == fixed.passes[k - 1].run.freq != fixed.acquisition_freq
    assert fixed.llr_lines() == base.llr_lines() and fixed.freq_register == base.freq_register


def test_lock_check_keeps_a_false_acquisition_out():
    case = revision_case("lock_false_acquisition")
    _, _, bits, base = gen_cases.build(case)
    _, _, _, fixed = gen_cases.build(gen_cases.revision_of(case))
    rates = [bit_errors(bits, one) / bits.size for one in fixed.passes]

    # the kept acquisition run and the first pass are both over the limit
    assert fixed.acquisition_distance >= teq.LOCK_LIMIT
    assert fixed.passes[0].run.distance >= teq.LOCK_LIMIT and rates[0] > acceptance.SLIP_BER

    # so the second pass starts where the first ended, as in release 1.3, and recovers
    assert not any(one.handed_on for one in fixed.passes)
    assert fixed.passes[1].freq0 == fixed.passes[0].run.freq != fixed.acquisition_freq
    assert round(rates[1], 3) == 0.063
    assert fixed.llr_lines() == base.llr_lines() and fixed.freq_register == base.freq_register


@pytest.mark.parametrize("name, distances, fires", [
    ("lock_limit_below", [114082], False),
    ("lock_limit_above", [114916], True),
    ("lock_limit_margin", [107690, 108392], False),
])
def test_lock_check_near_the_limit(name, distances, fires):
    case = revision_case(name)
    _, _, bits, base = gen_cases.build(case)
    _, _, _, fixed = gen_cases.build(gen_cases.revision_of(case))
    assert [one.run.distance for one in fixed.passes] == distances
    assert fixed.acquisition_distance < min(distances)
    assert all(bit_errors(bits, one) / bits.size <= acceptance.SLIP_BER for one in fixed.passes)
    assert fixed.passes[-1].handed_on == fires
    assert (fixed.freq_register != base.freq_register) == fires


def test_lock_check_waits_for_the_acquisition():
    _, _, _, fixed = gen_cases.build(gen_cases.revision_of(revision_case("slip_1058")))
    assert fixed.passes[0].run.distance >= teq.LOCK_LIMIT and fixed.settings.acq_step == 0
    assert fixed.passes[1].freq0 == fixed.passes[0].run.freq and not fixed.passes[0].handed_on


# seeds where the first pass, started in gear stage 0 from a correctly acquired frequency,
# slipped by noise at 13 dB (review AQ-1); the passes behind an acquisition start in stage 1
NOISE_SLIP_SEEDS = [50228, 50507, 51263, 52901]


@pytest.mark.parametrize("seed", NOISE_SLIP_SEEDS)
def test_first_pass_keeps_the_acquired_frequency(seed):
    bits, burst, residual = acceptance_burst(seed, 13.0, 1)
    first = burst.passes[0]
    assert abs(burst.acquisition_freq / 65536 - residual) <= 3.0
    assert bit_errors(bits, first) / bits.size <= acceptance.SLIP_BER


# acquisition

def acquisition_runs(burst):
    return [run for run in burst.acquisition if run.first == teq.PREAMBLE_LEN]


def test_acquisition_starts():
    assert teq.acquisition_starts(0) == []
    assert teq.acquisition_starts(50) == [0, 50 << 16, -(50 << 16)]
    top = (1 << teq.ACQ_STEP_W) - 1
    assert all(-(1 << 23) <= w0 < 1 << 23 for w0 in teq.acquisition_starts(top))


def test_slicer_distance_examples():
    run = teq.Run(name="example", first=0, y_re=[0, 768, -600, 8191], y_im=[-256, -1, 511, -8192],
                  d_re=[1, 3, -3, 3], d_im=[-1, -1, 1, -3])
    assert teq.slicer_distance(run, 4) == (256 + 0) + (0 + 255) + (168 + 255) + (7423 + 7424)
    assert teq.slicer_distance(run, 1) == 7423 + 7424


def test_acquisition_runs_and_the_kept_frequency():
    settings = teq.Settings(pass_count=0, acq_step=50)
    _, burst = burst_of(31, settings=settings, start=42.2, paths=gen_cases.MULTIPATH, cfo=0.0006, noise=0.2)
    runs = acquisition_runs(burst)
    assert len(burst.acquisition) == 3 * (settings.train_rounds + 2)
    assert len(burst.training) == settings.train_rounds + 1
    r_re, r_im = burst.symbols
    distances = []
    for start, run in zip(teq.acquisition_starts(settings.acq_step), runs):
        assert len(run.y_re) == teq.ACQ_LEN and not any(run.soft)
        assert run.phases[0] == (teq.PREAMBLE_LEN + teq.LOOP_LEAD - teq.LOOP_CENTRE) * start % 2 ** 32
        taps = teq.train([], r_re, r_im, settings, start)
        again = teq.equalize("again", taps, r_re, r_im, teq.PREAMBLE_LEN, teq.PREAMBLE_LEN + teq.ACQ_LEN,
                             settings, None, start)
        assert (again.y_re, again.y_im, again.freq) == (run.y_re, run.y_im, run.freq)
        assert run.distance == teq.slicer_distance(run, teq.ACQ_SCORED) < 1 << 23
        distances.append(run.distance)
    kept = runs[distances.index(min(distances))]
    assert burst.acquisition_freq == kept.freq
    assert burst.passes[0].freq0 == kept.freq
    assert burst.trained_taps == teq.train([], r_re, r_im, settings, kept.freq)

    # the acquisition leaves the first pass as it would be from that frequency
    pass_run = burst.passes[0].run
    taps = teq.train([], r_re, r_im, settings, kept.freq)
    again = teq.equalize("again", taps, r_re, r_im, teq.PREAMBLE_LEN, teq.burst_symbols(1), settings, None, kept.freq,
                         1)
    assert (again.y_re, again.y_im) == (pass_run.y_re, pass_run.y_im)


def test_acquisition_keeps_the_first_of_equal_distances(monkeypatch):
    monkeypatch.setattr(teq, "slicer_distance", lambda run, scored: 7)
    settings = teq.Settings(pass_count=0, acq_step=50)
    _, burst = burst_of(32, settings=settings, start=41.0, cfo=0.0002, noise=0.1)
    runs = acquisition_runs(burst)
    assert len(runs) == 3 and burst.acquisition_freq == runs[0].freq


def test_acquisition_off_starts_at_zero():
    settings = teq.Settings(pass_count=0, acq_step=0)
    _, burst = burst_of(33, settings=settings, start=41.0, cfo=0.0002, noise=0.1)
    assert burst.acquisition == [] and burst.acquisition_freq == 0
    assert burst.passes[0].freq0 == 0
    assert burst.trained_taps == teq.train([], *burst.symbols, settings, 0)


def test_cases_keep_each_acquisition_run():
    kept = set()
    for case in gen_cases.CASES:
        _, _, _, burst = gen_cases.build(case)
        runs = acquisition_runs(burst)
        if runs:
            distances = [run.distance for run in runs]
            kept.add(distances.index(min(distances)))
    assert kept == {0, 1, 2}


def test_acquisition_margin_case_is_closer_than_a_symbol(built):
    _, _, _, burst = built["acquisition_margin"]
    runs = acquisition_runs(burst)
    distances = [run.distance for run in runs]
    kept = distances.index(min(distances))
    runner_up = sorted(range(3), key=lambda k: distances[k])[1]
    margin = distances[runner_up] - distances[kept]
    assert kept != 0 and margin > 0
    for run in (runs[kept], runs[runner_up]):
        ends = [teq.slicer_distance(run, teq.ACQ_SCORED) - teq.slicer_distance(run, teq.ACQ_SCORED - 1),
                teq.slicer_distance(run, 1)]
        assert all(margin < end for end in ends)


# extrinsic store

def test_extrinsic_store_uses_the_burst_symbol():
    store = np.zeros((teq.burst_symbols(1), 4), dtype=np.int64)
    store[teq.PREAMBLE_LEN] = [1, 2, 3, -1]
    words = teq.ext_store_words(store)
    bank, address, word = words[10]
    assert (bank, address) == (2, 2)
    assert word == (1 | 2 << 5 | 3 << 10 | 31 << 15) << 40
    assert all(word == 0 for _, _, word in words[:10])


def test_phases_reach_every_bank():
    slots = 3
    full = teq.Phase(first_beat=0, beats=4 * teq.data_symbols(slots), ended_by_last=True)
    banks = gen_cases.phase_banks(full, [], slots)
    # words 0 to 9 hold preamble symbols only
    assert [max(addresses) for addresses in banks] == [511] * 4
    assert [len(addresses) for addresses in banks] == [509, 509, 510, 510]

    case = next(case for case in gen_cases.CASES if case.name == "ext_short_long")
    _, deliveries, _, burst = gen_cases.build(case)
    short = burst.passes[1].phase
    assert short.ended_by_last and short.beats < 4 * teq.data_symbols(1)
    assert all(gen_cases.phase_banks(short, deliveries, 1))


# cases

def differences(left, right):
    comparison = filecmp.dircmp(left, right)
    found = comparison.left_only + comparison.right_only
    found += [name for name in comparison.common_files
              if not filecmp.cmp(os.path.join(left, name), os.path.join(right, name), shallow=False)]
    for name, sub in comparison.subdirs.items():
        found += [f"{name}/{item}" for item in differences(sub.left, sub.right)]
    return found


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    out = tmp_path_factory.mktemp("generated")
    gen_cases.generate(str(out))
    return out


@pytest.fixture(scope="module")
def built():
    return {case.name: gen_cases.build(case) for case in gen_cases.CASES}


def flip_low_bit(path, line, width):
    lines = path.read_text().splitlines()
    lines[line] = f"{int(lines[line], 16) ^ 1:0{width}x}"
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("spoil", [None, "llr", "freq"])
def test_committed_cases_are_current(generated, tmp_path, spoil):
    committed = tmp_path / "committed"
    for case in gen_cases.CASES:
        shutil.copytree(os.path.join(gen_cases.CASES_DIR, case.name), committed / case.name)
    if spoil == "llr":
        flip_low_bit(committed / "passes_1" / "llr.hex", 5, 7)
    if spoil == "freq":
        flip_low_bit(committed / "carrier_high" / "params.hex", 1 + 20, 8)
    stale = []
    for case in gen_cases.CASES:
        stale += differences(str(generated / case.name), str(committed / case.name))
    assert (stale == []) == (spoil is None)


def test_committed_revision_cases_are_current(tmp_path):
    gen_cases.generate(str(tmp_path), revision=True)
    names = sorted(case.name for case in gen_cases.revision_cases())
    assert sorted(os.listdir(gen_cases.REVISION_DIR)) == names
    stale = []
    for name in names:
        stale += differences(str(tmp_path / name), os.path.join(gen_cases.REVISION_DIR, name))
    assert stale == []


# the revision's bench runs the base cases from tests/cases, so none may change
def test_revision_changes_no_base_case(built):
    changed = []
    for case in gen_cases.CASES:
        _, _, _, base = built[case.name]
        _, _, _, fixed = gen_cases.build(gen_cases.revision_of(case))
        if (fixed.llr_lines(), fixed.freq_register, fixed.final_taps) != (base.llr_lines(), base.freq_register,
                                                                          base.final_taps):
            changed.append(case.name)
    assert changed == []


def committed_params(name):
    path = os.path.join(gen_cases.CASES_DIR, name, "params.hex")
    with open(path) as source:
        return [int(line, 16) for line in source.read().splitlines() if not line.startswith("//")]


def test_committed_freq_register(built):
    signs = set()
    for case in gen_cases.CASES:
        _, _, _, burst = built[case.name]
        params = committed_params(case.name)
        assert len(params) == 22, case.name
        settings = burst.settings
        assert params[17:20] == [settings.loop_kp, settings.loop_ki, settings.mu_pass], case.name
        assert params[21] == settings.acq_step, case.name
        freq = teq.asr(burst.passes[-1].run.freq, 8) if burst.outcome == "done" else 0
        assert params[20] == freq & 0xFFFF, case.name
        signs.add(np.sign(freq))
    assert signs == {-1, 0, 1}
    assert committed_params("carrier_off")[20] == 0


def test_cases_cover_the_settings():
    reset = teq.Settings()
    settings = [gen_cases.settings_of(case) for case in gen_cases.CASES]
    for name in gen_cases.REGISTERS + gen_cases.LOOP_REGISTERS + gen_cases.ACQ_REGISTERS:
        assert any(getattr(one, name) != getattr(reset, name) for one in settings), name
    assert any(one.acq_step == 0 for one in settings)
    assert any(one.acq_step == (1 << teq.ACQ_STEP_W) - 1 for one in settings)
    assert any(one.loop_kp == one.loop_ki == teq.LOOP_OFF and one.mu_pass == one.mu_ff for one in settings)
    assert any(one.mu_ff != one.mu_fb and reset.mu_ff not in (one.mu_ff, one.mu_fb) for one in settings)
    assert any(one.var_threshold >= 2048 for one in settings)
    assert any(one.cursor_init < 0 for one in settings)
    assert any(one.search_len == 0 for one in settings)
    assert {case.tag for case in gen_cases.CASES} == {0, 1, 2, 3}
    assert {case.slots for case in gen_cases.CASES} == {1, 2, 3}


def test_unsigned_variance_threshold_case():
    case = next(case for case in gen_cases.CASES if case.name == "registers")
    _, _, _, burst = gen_cases.build(case)
    assert burst.settings.var_threshold >= 2048
    assert sum(burst.passes[1].run.soft) == teq.data_symbols(case.slots)


def test_three_slot_burst_runtime():
    case = next(case for case in gen_cases.CASES if case.name == "workload")
    begin = time.perf_counter()
    _, _, _, burst = gen_cases.build(case)
    assert time.perf_counter() - begin < 60
    assert len(burst.llr_lines()) == 4 * teq.data_symbols(3)
