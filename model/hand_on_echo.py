"""Last-pass bit error rates of the echo channel with the lock check's hand-on off and on.

One slot at the given SNR behind gen_cases.ECHO, with the link drawn from each seed
as for lock_handed_on, two passes and the chosen deliveries. A burst counts as
recovered where the last pass is below 0.1.

    python3 model/hand_on_echo.py --snr 17 --seeds 7000-7039 --deliveries zero --jobs 3
"""
import argparse
import sys
from multiprocessing import Pool

import gen_cases
import teq_model as teq
from lock_check import parse_seeds

RECOVERED = 0.1


def one(args):
    seed, snr_db, deliveries, passes = args
    case = gen_cases.Case(f"echo_{seed}", "", seed=seed, registers={"pass_count": passes - 1},
                          deliveries=deliveries, link=gen_cases.drawn_link(seed, gen_cases.ECHO, snr_db))
    found = []
    for revised in (False, True):
        _, _, bits, burst = gen_cases.build(gen_cases.revision_of(case) if revised else case)
        found.append((gen_cases.bit_errors(burst, bits), [p.run.distance for p in burst.passes],
                      burst.acquisition_distance, [p.handed_on for p in burst.passes]))
    return seed, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--snr", type=float, default=17.0)
    parser.add_argument("--seeds", nargs="+", required=True, help="seeds or ranges FIRST-LAST")
    parser.add_argument("--deliveries", choices=["zero", "misled"], default="zero")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    work = [(seed, args.snr, args.deliveries, args.passes) for seed in parse_seeds(args.seeds)]
    with Pool(args.jobs) as pool:
        results = pool.map(one, work)

    counts = [0, 0]
    for seed, found in results:
        (base_rates, base_distances, acquired, _), (rates, distances, _, handed) = found
        counts[0] += base_rates[-1] < RECOVERED
        counts[1] += rates[-1] < RECOVERED
        marks = " handed on" if any(handed) else ""
        if (base_rates[-1] < RECOVERED) != (rates[-1] < RECOVERED):
            marks += " CHANGED"
        print(f"seed {seed} acquisition distance {acquired} "
              f"base {' '.join(f'{r:.4f}' for r in base_rates)} distances {' '.join(map(str, base_distances))} "
              f"revision {' '.join(f'{r:.4f}' for r in rates)} distances {' '.join(map(str, distances))}{marks}")
    print(f"last pass below {RECOVERED}: base {counts[0]} of {len(results)}, revision {counts[1]} of {len(results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
