#!/usr/bin/env python3
"""Port inputs by interface from the fast and slow reports of scripts/port_inputs.tcl."""
import re
import sys
from collections import Counter

GROUPS = [
    ("sample in", r"smp_valid|smp_i\[\d+\]|smp_q\[\d+\]|smp_tag\[\d+\]"),
    ("llr_ready", r"llr_ready"),
    ("extrinsic in", r"ext_valid|ext_llr\[\d+\]|ext_last"),
    ("burst", r"bst_start|bst_slots\[\d+\]|bst_tag\[\d+\]"),
    ("register", r"cfg_req|cfg_we|cfg_addr\[\d+\]|cfg_wdata\[\d+\]"),
    ("scan in", r"scan_in\[\d+\]"),
]
LINE = re.compile(r"^port (\S+)\s+(fast|slow) (min|max) (\S+)(?: padding (\S+))?$")


def read(path):
    ports = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("port "):
                continue
            match = LINE.match(line.rstrip())
            if not match:
                sys.exit(f"unparsed line in {path}: {line.rstrip()}")
            name, _, _, slack, padding = match.groups()
            cells = [] if padding in (None, "none") else [cell.split(":")[1] for cell in padding.split(",")]
            ports[name] = (None if slack == "none" else float(slack), cells)
    if not ports:
        sys.exit(f"no port lines in {path}")
    return ports


fast = read(sys.argv[1])
slow = read(sys.argv[2])
unmatched = [name for name in fast if not any(re.fullmatch(pattern, name) for _, pattern in GROUPS)]
print(f"{'interface':14s} {'ports':>5s} {'setup slow':>10s} {'hold fast':>9s}  padding in their fan-out")
for label, pattern in GROUPS:
    names = [name for name in fast if re.fullmatch(pattern, name)]
    if not names:
        sys.exit(f"no ports of the group {label}")
    untimed = [name for name in names if name not in slow or slow[name][0] is None or fast[name][0] is None]
    if untimed:
        sys.exit(f"untimed data inputs: {' '.join(untimed)}")
    setups = [slow[name][0] for name in names]
    holds = [fast[name][0] for name in names]
    kinds = Counter(cell for name in names for cell in fast[name][1])
    padding = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(kinds.items())) or "none"
    print(f"{label:14s} {len(names):5d} {min(setups):10.3f} {min(holds):9.3f}  {padding}")
print("not in a group:", " ".join(sorted(unmatched)) or "none")
