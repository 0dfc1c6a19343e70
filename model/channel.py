from dataclasses import dataclass, field

import numpy as np

import teq_model as teq

LEVEL = 100
ROLLOFF = 0.35
PULSE_SPAN = 10


@dataclass
class Channel:
    start: float = 40.0
    paths: list = field(default_factory=lambda: [(0.0, 1.0)])
    cfo: float = 0.0
    phase: float = 0.0
    noise: float = 0.0
    tail: int = 300


def raised_cosine(t):
    """Raised-cosine pulse at t symbol periods from its centre."""
    t = np.asarray(t, dtype=float)
    edge = np.isclose(np.abs(2 * ROLLOFF * t), 1.0)
    denominator = np.where(edge, 1.0, 1.0 - (2 * ROLLOFF * t) ** 2)
    pulse = np.sinc(t) * np.cos(np.pi * ROLLOFF * t) / denominator
    return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), pulse)


def random_bits(rng, slots):
    return rng.integers(0, 2, 4 * teq.data_symbols(slots), dtype=np.int64)


def burst_levels(bits):
    data_re, data_im = teq.symbols_of_bits(bits)
    pre_re = 3 * np.array(teq.PREAMBLE_RE, dtype=np.int64)
    pre_im = 3 * np.array(teq.PREAMBLE_IM, dtype=np.int64)
    return np.concatenate([pre_re, data_re]) + 1j * np.concatenate([pre_im, data_im])


def transmit(rng, levels, channel):
    """Samples at two a symbol, 10-bit I and Q, symbol k at sample start + 2k."""
    length = int(np.ceil(channel.start)) + 2 * len(levels) + channel.tail
    signal = np.zeros(length + 4 * PULSE_SPAN + 8, dtype=complex)
    offsets = np.arange(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1)

    # paths
    for delay, gain in channel.paths:
        position = channel.start + delay
        whole = int(np.floor(position))
        fraction = position - whole
        pulse = raised_cosine((offsets - fraction) / 2)
        stuffed = np.zeros(2 * len(levels), dtype=complex)
        stuffed[0::2] = levels
        shaped = gain * np.convolve(stuffed, pulse)
        first = whole - 2 * PULSE_SPAN
        low = max(first, 0)
        signal[low:first + len(shaped)] += shaped[low - first:]
    signal = signal[:length]

    # carrier offset and noise
    n = np.arange(length)
    signal = signal * np.exp(1j * (2 * np.pi * channel.cfo * (n - channel.start) + channel.phase))
    signal = LEVEL * signal
    signal += channel.noise * LEVEL * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    i = np.clip(np.round(signal.real), -512, 511).astype(np.int64)
    q = np.clip(np.round(signal.imag), -512, 511).astype(np.int64)
    return i, q


def noise_only(rng, length, noise):
    i = np.clip(np.round(noise * LEVEL * rng.standard_normal(length)), -512, 511).astype(np.int64)
    q = np.clip(np.round(noise * LEVEL * rng.standard_normal(length)), -512, 511).astype(np.int64)
    return i, q


def port_stream(rng, i, q, tag, other_share):
    """Mixes samples of other tags between the burst's own, as (tags, i, q)."""
    if other_share <= 0:
        return np.full(len(i), tag, dtype=np.int64), i, q
    others = rng.binomial(len(i), other_share / (1 - other_share))
    total = len(i) + others
    own = np.sort(rng.choice(total, len(i), replace=False))
    tags = rng.choice([t for t in range(4) if t != tag], total)
    tags[own] = tag
    out_i = rng.integers(-300, 300, total)
    out_q = rng.integers(-300, 300, total)
    out_i[own] = i
    out_q[own] = q
    return tags.astype(np.int64), out_i.astype(np.int64), out_q.astype(np.int64)


def decoder_llrs(rng, bits, reliability, slots):
    """Extrinsics of one delivery in interleaved order, 5-bit signed."""
    count = 4 * teq.data_symbols(slots)
    order = teq.INTERLEAVE_STEP * np.arange(count, dtype=np.int64) % count
    signs = 1 - 2 * np.asarray(bits, dtype=np.int64)[order]
    spread = np.sqrt(2 * reliability)
    values = np.round(reliability * signs + spread * rng.standard_normal(count))
    return np.clip(values, -16, 15).astype(np.int64)
