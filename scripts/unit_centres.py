#!/usr/bin/env python3
"""Centre and extent of groups of cells in a placed or routed DEF, by instance name prefix."""

import re
import sys

GROUPS = [
    ("lane 0", "g_lane[0].*"), ("lane 1", "g_lane[1].*"), ("lane 2", "g_lane[2].*"), ("lane 3", "g_lane[3].*"),
    ("operand registers", "u_dfe.lane_opd_*"), ("tap registers to the lanes", "u_dfe.lane_tap_*"),
    ("lane sum (y0)", "u_dfe.y0_*"), ("slicer output (y)", "u_dfe.y_*"),
    ("feedforward window", "u_dfe.window_q*"), ("tap store", "u_dfe.tap_q*"),
    ("carrier loop", "u_dfe.loop_*"), ("soft mapper", "u_soft_mapper.*"),
    ("sample store", "u_sample_store.*"), ("demapper", "u_demapper.*"),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_centres.py LAYOUT.def")
    units = 1000
    cells = []
    with open(sys.argv[1]) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = COMPONENT.match(line)
            if found:
                name = found[1].replace("\\", "")
                cells.append((name, int(found[3]) / units, int(found[4]) / units))
    if not cells:
        sys.exit(f"unit_centres.py: no placed components in {sys.argv[1]}")
    print(f"{'group':28s} {'cells':>6s} {'x':>7s} {'y':>7s} {'x from':>7s} {'x to':>7s} {'y from':>7s} {'y to':>7s}")
    for label, pattern in GROUPS:
        members = [(x, y) for name, x, y in cells if name.startswith(pattern.rstrip("*"))]
        if not members:
            sys.exit(f"unit_centres.py: no cell matches {pattern}")
        xs = sorted(x for x, _ in members)
        ys = sorted(y for _, y in members)
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        print(f"{label:28s} {len(members):6d} {sum(xs) / len(xs):7.0f} {sum(ys) / len(ys):7.0f} "
              f"{xs[low]:7.0f} {xs[high]:7.0f} {ys[low]:7.0f} {ys[high]:7.0f}")


main()
