"""Lock check of the metal-only revision: slicer distances of the passes of a draw.

Bursts are drawn as in acceptance.py, and every pass after the first runs on zero
extrinsics. Each burst runs with the acquisition on and off, and with the lock
check's hand-on off and on. A pass is in lock where its bit error rate is at
most acceptance.SLIP_BER. The check fires on a pass at or above the limit where the
acquisition's kept run was below it, and a firing on a pass in lock is a false alarm.

    python3 model/lock_check.py --snr 13 --seeds 1000-1299 2000-2199 3000-3199 --passes 2 --jobs 3

prints one line a burst, the distance histogram and the counts.
"""
import argparse
import dataclasses
import math
import sys
from multiprocessing import Pool

import numpy as np

import acceptance
import channel
import teq_model as teq

BIN = 8192


def burst_of(seed, snr_db, passes, acq_step, hand_on):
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
    residual = 2 * (offset * 65536 - burst.found.inc) if burst.found else float("nan")
    return bits, burst, residual


@dataclasses.dataclass
class PassFigures:
    ber: float
    distance: int
    start: float
    end: float


def figures_of(bits, burst):
    found = []
    for one in burst.passes:
        ber = float(np.mean((one.llrs < 0).reshape(-1) != bits))
        found.append(PassFigures(ber, one.run.distance, one.freq0 / 65536, one.run.freq / 65536))
    return found


def one(args):
    seed, snr_db, passes, acq_step = args
    bits, burst, residual = burst_of(seed, snr_db, passes, acq_step, False)
    if burst.outcome != "done":
        return seed, acq_step, residual, None, None, None
    off = figures_of(bits, burst)
    on = off
    acquired = burst.acquisition_distance if acq_step else None
    # the option changes a later pass only where the check fired on an earlier one
    if acq_step and acquired < teq.LOCK_LIMIT and any(p.distance >= teq.LOCK_LIMIT for p in off[:-1]):
        bits, burst, _ = burst_of(seed, snr_db, passes, acq_step, True)
        on = figures_of(bits, burst)
    return seed, acq_step, residual, off, on, acquired


def parse_seeds(texts):
    seeds = []
    for text in texts:
        first, _, last = text.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", type=float, required=True, help="per-sample SNR in dB")
    parser.add_argument("--seeds", nargs="+", required=True, help="seeds or ranges FIRST-LAST")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--acquisition", choices=["on", "off", "both"], default="both")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    steps = {"on": [teq.Settings.acq_step], "off": [0], "both": [teq.Settings.acq_step, 0]}[args.acquisition]
    work = [(seed, args.snr, args.passes, step) for step in steps for seed in parse_seeds(args.seeds)]
    with Pool(args.jobs) as pool:
        results = pool.map(one, work, chunksize=2)

    limit = teq.LOCK_LIMIT
    failed = 0
    for step in steps:
        kept = [r for r in results if r[1] == step]
        label = f"acquisition {'on' if step else 'off'}"
        in_lock = []
        out_of_lock = []
        changed = []
        fired = [0, 0]
        for seed, _, residual, off, on, acquired in kept:
            if off is None:
                print(f"{label} seed {seed} lost")
                failed += 1
                continue
            armed = acquired is not None and acquired < limit
            text = "" if acquired is None else f"acquisition distance {acquired} "
            text += " ".join(f"pass {k} ber {p.ber:.4f} distance {p.distance} start {p.start:+.1f} end {p.end:+.1f}"
                            f"{' LIMIT' if p.distance >= limit else ''}" for k, p in enumerate(off))
            if on is not off:
                text += " | hand-on: " + " ".join(f"pass {k} ber {p.ber:.4f} start {p.start:+.1f}"
                                                  for k, p in enumerate(on) if k > 0)
                changed.append((seed, off, on))
            print(f"{label} seed {seed} residual {residual:+.1f} {text}")
            for p in off:
                (in_lock if p.ber <= acceptance.SLIP_BER else out_of_lock).append(p.distance)
                if armed and p.distance >= limit:
                    fired[p.ber > acceptance.SLIP_BER] += 1

        print(f"{label}: distance histogram, bins of {BIN}")
        edges = range(min(in_lock + out_of_lock) // BIN * BIN, max(in_lock + out_of_lock) + 1, BIN)
        for low in edges:
            print(f"  {low:7d} in lock {sum(low <= d < low + BIN for d in in_lock):5d} "
                  f"out of lock {sum(low <= d < low + BIN for d in out_of_lock):5d}")
        if in_lock:
            print(f"{label}: {len(in_lock)} passes in lock, distance median {int(np.median(in_lock))}, "
                  f"highest {max(in_lock)}, {sum(d >= limit for d in in_lock)} at or above {limit}")
        if out_of_lock:
            print(f"{label}: {len(out_of_lock)} passes out of lock, distance lowest {min(out_of_lock)}, "
                  f"highest {max(out_of_lock)}, {sum(d < limit for d in out_of_lock)} below {limit}")
        for seed, off, on in changed:
            print(f"{label}: seed {seed} later passes without hand-on "
                  f"{' '.join(f'{p.ber:.4f}' for p in off[1:])}, with {' '.join(f'{p.ber:.4f}' for p in on[1:])}")
        print(f"{label}: {len(changed)} bursts with a later pass changed by the hand-on")
        print(f"{label}: the check fires on {fired[0]} passes in lock (false alarms) "
              f"and {fired[1]} out of lock")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
