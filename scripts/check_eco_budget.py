"""Count the cells that an ECO added or moved against the layout it starts from, and its added flops."""

import re
import sys

BUDGET = 0.04
FILL = re.compile(r"sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and not FILL.match(match.group(2)):
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    return cells


def sequential_cells(path):
    names = set()
    cell = None
    with open(path) as library:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                names.add(cell)
    return names


def main():
    base_path, eco_path, library_path = sys.argv[1:4]
    base = components(base_path)
    eco = components(eco_path)
    flops = sequential_cells(library_path)

    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    moved = [name for name in eco if name in base and eco[name][1:] != base[name][1:]]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    added_flops = [name for name in added if eco[name][0] in flops]
    limit = int(BUDGET * len(base))

    print(f"cells of the starting layout {len(base)}, fill left out")
    print(f"added {len(added)}, moved {len(moved)}, resized {len(resized)}, removed {len(removed)}")
    print(f"added or moved {len(added) + len(moved)} of at most {limit} ({100 * BUDGET:.0f}%)")
    print(f"flops added {len(added_flops)}")

    failed = False
    if len(added) + len(moved) > limit:
        print(f"FAIL: {len(added) + len(moved)} cells added or moved, over {limit}")
        failed = True
    for name in added_flops:
        print(f"FAIL: flop {name} ({eco[name][0]}) is added")
        failed = True
    print("eco budget: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
