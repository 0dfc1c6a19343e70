"""Carrier acceptance draw: three-slot bursts over the operating range.

Each burst of the draw is sent twice with the same bits, start, carrier phase
and noise: once with its drawn carrier offset and once with none. Only the
first pass runs (PASS_COUNT 0). The draw passes when no burst is lost, none
slips (a first-pass bit error rate above both SLIP_BER and SLIP_FACTOR times
that of the same burst without offset) and the mean first-pass bit error rate
of the drawn bursts is at most MEAN_FACTOR times their mean without offset.

    python3 model/acceptance.py --snr 13 --count 200 --seed 10000 --jobs 8

prints one line a burst and the verdict. --model DIR runs another copy of the
model, such as the one of release 1.0.
"""
import argparse
import dataclasses
import importlib
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))

SLOTS = 3
OFFSET_RANGE = 0.001      # cycles a sample
START_RANGE = (40.0, 42.0)
SLIP_BER = 0.05
SLIP_FACTOR = 5.0
MEAN_FACTOR = 1.25
NOISE_SEED_OFFSET = 1_000_000


def noise_of(snr_db):
    """Noise deviation per part, in levels, for a per-sample SNR of 10 / (2 noise^2)."""
    return math.sqrt(5.0 / 10 ** (snr_db / 10))


def load(model_dir):
    sys.path.insert(0, model_dir)
    for name in ("teq_model", "channel"):
        sys.modules.pop(name, None)
    teq = importlib.import_module("teq_model")
    channel = importlib.import_module("channel")
    return teq, channel


@dataclasses.dataclass
class Result:
    seed: int
    offset: float
    residual: float
    outcome: str
    ber: float
    outcome0: str
    ber0: float
    ber_known: float = float("nan")
    ber_second: float = float("nan")

    @property
    def lost(self):
        return self.outcome != "done" or self.outcome0 != "done"

    @property
    def slipped(self):
        return not self.lost and self.ber > SLIP_BER and self.ber > SLIP_FACTOR * self.ber0


def send(teq, channel, seed, noise, zero_offset, known=False, second=False, settings=None):
    rng = np.random.default_rng(seed)
    bits = channel.random_bits(rng, SLOTS)
    start = rng.uniform(*START_RANGE)
    phase = rng.uniform(0.0, 2 * math.pi)
    offset = rng.uniform(-OFFSET_RANGE, OFFSET_RANGE)
    cfo = 0.0 if zero_offset else offset
    noise_rng = np.random.default_rng(seed + NOISE_SEED_OFFSET)
    link = channel.Channel(start=start, cfo=cfo, phase=phase, noise=noise)
    i, q = channel.transmit(noise_rng, channel.burst_levels(bits), link)
    stream = (np.ones(len(i), dtype=np.int64), i, q)
    settings = dataclasses.replace(settings or teq.Settings(), pass_count=1 if second else 0)
    if known:
        return offset, known_frequency_ber(teq, bits, i, q, link, settings)
    # a second pass here has no decoder information: every extrinsic is zero
    beats = 4 * teq.data_symbols(SLOTS)
    deliveries = [[(0, k == beats - 1) for k in range(beats)]] if second else []
    burst = teq.run_burst(stream, SLOTS, 1, settings, deliveries)
    if burst.outcome != "done":
        return offset, ("lost", float("nan"), float("nan"))
    ber = float(np.mean((burst.passes[-1].llrs < 0).reshape(-1) != bits))
    return offset, ("done", ber, burst.found.inc - cfo * 65536)


def known_frequency_ber(teq, bits, i, q, link, settings):
    """First pass with the front end's increment and centre phase replaced by the true ones."""
    found, _ = teq.front_end(i, q, settings)
    if found is None:
        return ("lost", float("nan"), float("nan"))
    inc = int(round(link.cfo * 65536))
    centre = found.b0 + 31 + found.mu / 16 - link.start
    zc = int(round((2 * math.pi * link.cfo * centre + link.phase) * 65536 / (2 * math.pi))) % 65536
    found = dataclasses.replace(found, inc=inc, zc=zc)
    r_re, r_im = teq.capture(i, q, found, SLOTS)
    taps = teq.initial_taps(settings.cursor_init)
    for _ in range(settings.train_rounds + 1):
        teq.equalize("train", taps, r_re, r_im, 0, teq.PREAMBLE_LEN, settings)
    # behind an acquisition the first pass starts in gear stage 1, in a model that has one
    floor = {}
    if hasattr(teq, "acquisition_starts") and teq.acquisition_starts(settings.acq_step):
        floor = {"floor": 1}
    run = teq.equalize("pass_0", taps, r_re, r_im, teq.PREAMBLE_LEN, teq.burst_symbols(SLOTS), settings, **floor)
    llrs = teq.demap(run.y_re, run.y_im, settings.llr_gain)
    return ("done", float(np.mean((llrs < 0).reshape(-1) != bits)), 0.0)


_MODEL = None


def _init(model_dir):
    global _MODEL
    _MODEL = load(model_dir)


def one(args):
    seed, noise, with_known, with_second, settings = args
    teq, channel = _MODEL
    offset, (outcome, ber, residual) = send(teq, channel, seed, noise, False, settings=settings)
    _, (outcome0, ber0, _) = send(teq, channel, seed, noise, True, settings=settings)
    result = Result(seed, offset, residual, outcome, ber, outcome0, ber0)
    if with_known:
        result.ber_known = send(teq, channel, seed, noise, False, known=True, settings=settings)[1][1]
    if with_second and outcome == "done" and ber > SLIP_BER:
        result.ber_second = send(teq, channel, seed, noise, False, second=True, settings=settings)[1][1]
    return result


def draw(snr_db, count, seed, jobs, model_dir=HERE, with_known=False, with_second=False, settings=None):
    noise = noise_of(snr_db)
    work = [(seed + k, noise, with_known, with_second, settings) for k in range(count)]
    with Pool(jobs, initializer=_init, initargs=(model_dir,)) as pool:
        return pool.map(one, work, chunksize=2)


def summary(results):
    done = [r for r in results if not r.lost]
    ber = np.array([r.ber for r in done])
    ber0 = np.array([r.ber0 for r in done])
    mean = float(ber.mean()) if len(ber) else float("nan")
    mean0 = float(ber0.mean()) if len(ber0) else float("nan")
    figures = {
        "bursts": len(results),
        "lost": sum(r.lost for r in results),
        "slipped": sum(r.slipped for r in results),
        "above_slip_ber": int(np.sum(ber > SLIP_BER)),
        "above_slip_ber_no_offset": int(np.sum(ber0 > SLIP_BER)),
        "mean_ber": mean,
        "mean_ber_no_offset": mean0,
        "ratio": mean / mean0 if mean0 > 0 else float("inf"),
    }
    known = np.array([r.ber_known for r in results if not math.isnan(r.ber_known)])
    if len(known):
        figures["mean_ber_known_frequency"] = float(known.mean())
        figures["above_slip_ber_known_frequency"] = int(np.sum(known > SLIP_BER))
    figures["passed"] = (figures["lost"] == 0 and figures["slipped"] == 0
                         and len(done) == len(results) and figures["ratio"] <= MEAN_FACTOR)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", type=float, required=True, help="per-sample SNR in dB")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=10000)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--model", default=HERE, help="folder of teq_model.py and channel.py")
    parser.add_argument("--known", action="store_true", help="also run each burst with the true frequency")
    parser.add_argument("--second", action="store_true",
                        help="run a second pass, without decoder information, on each burst above the slip rate")
    parser.add_argument("--hand-on", action="store_true",
                        help="with the lock check of the metal-only revision (this model only)")
    args = parser.parse_args()
    settings = None
    if args.hand_on:
        teq, _ = load(os.path.abspath(args.model))
        settings = teq.Settings(hand_on=True)
    results = draw(args.snr, args.count, args.seed, args.jobs, os.path.abspath(args.model), args.known,
                   args.second, settings)
    for r in results:
        print(f"seed {r.seed} offset {r.offset:+.6f} residual {r.residual:+6.1f} "
              f"ber {r.ber:.5f} no_offset {r.ber0:.5f} known {r.ber_known:.5f} second {r.ber_second:.5f}"
              f"{' LOST' if r.lost else ''}{' SLIP' if r.slipped else ''}")
    figures = summary(results)
    for key, value in figures.items():
        print(f"{key} {value}")
    print("ACCEPTANCE PASS" if figures["passed"] else "ACCEPTANCE FAIL")
    return 0 if figures["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
