#!/usr/bin/env python3
"""Standard-cell area of a netlist split by unit and by kind.

    area_record.py NETLIST.v CELLS.lef [MACRO.lef ...] [--compare OTHER.v] [--core AREA_UM2]
                   [--csv OUT.csv]

Reads a flat structural Verilog netlist (synthesis output or the layout's
write_verilog) and the cells' LEF, and sorts every standard cell into one kind:

  flops          registers (scan twins after layout)
  enable_mux     the cells between a register's D pin and its own Q that hold the
                 value when the load enable is low: the cells on a path of one or two
                 single-load cells from D to a cell that reads the register's own Q
                 (through buffers)
  clock_tree     the tree's buffers and inverters (named clkbuf, clkload, clkinv)
  clock_gates    integrated clock-gating cells
  repair         buffers and inverters added by the layout's repairs (named rebuffer,
                 fanout, load_slew, max_cap, max_length, wire, split), the SRAM output
                 buffers (sram_output) and the port buffers (input, output, scan_en_buffer,
                 test_mode_buffer)
  hold           hold padding (named hold, and every delay cell)
  ties           tie cells
  antenna        antenna diodes
  spares         spare cells for metal-only fixes and their tie cells (named spare_)
  logic          the rest: datapath and control, resized or restructured or not

Fillers and decap cells are left out; SRAMs are counted apart. Registers keep their
unit's instance prefix; any other cell takes the unit of the nearest named cell,
counted in nets, searching from every named cell at once (nets of more than 64
pins are not followed). With --compare, the second netlist (usually synthesis) is
sorted the same way and the table gives both and the growth.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict, deque

KINDS = ["flops", "enable_mux", "logic", "clock_tree", "clock_gates", "repair", "hold", "ties", "antenna", "spares"]
SKIP_MASTER = re.compile(r"sg13g2_(fill|decap)")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|sram_output|input|output"
                         r"|scan_en_buffer|test_mode_buffer)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
SHUNT = re.compile(r"sg13g2_(buf|inv)_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("sg13g2_") and not statement.startswith("RM_"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"unparsed instance in {path}: {statement[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net.strip().lstrip("\\").replace(" ", "")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise SystemExit(f"no instances in {path}")
    return instances


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if not head.startswith(("u_", "g_")) or "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", head)


def classify(instances, directions):
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise SystemExit(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def output_net(name):
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                return net
        return None

    def source(net):
        # the net behind buffers (not inverters)
        seen = 0
        while net in drivers and seen < 50:
            master, pins = instances[drivers[net]]
            if not master.startswith("sg13g2_buf_"):
                break
            net = pins.get("A", net)
            seen += 1
        return net

    kind = {}
    for name, (master, pins) in instances.items():
        if master.startswith("RM_"):
            kind[name] = "sram"
        elif SKIP_MASTER.match(master):
            kind[name] = "skip"
        elif name.startswith("spare_"):
            kind[name] = "spares"
        elif "antenna" in master:
            kind[name] = "antenna"
        elif "_tie" in master:
            kind[name] = "ties"
        elif "lgcp" in master:
            kind[name] = "clock_gates"
        elif re.match(r"sg13g2_s?dfr", master) or re.match(r"sg13g2_s?dfrbp", master):
            kind[name] = "flops"
        elif "dlygate" in master or name.startswith("hold"):
            kind[name] = "hold"
        elif CLOCK_NAME.match(name):
            kind[name] = "clock_tree"
        elif REPAIR_NAME.match(name) and SHUNT.match(master):
            kind[name] = "repair"
        else:
            kind[name] = "logic"

    # enable multiplexers: up to two levels of single-load cells in front of D, on a
    # path to a cell that reads the register's own Q
    for name, (master, pins) in instances.items():
        if kind[name] != "flops" or "D" not in pins or "Q" not in pins:
            continue
        q = source(pins["Q"])
        paths = [[pins["D"], []]]
        found = None
        for _ in range(2):
            grown = []
            for net, chain in paths:
                driver = drivers.get(net)
                if driver is None or kind[driver] != "logic" or len(loads[net]) != 1:
                    continue
                dmaster, dpins = instances[driver]
                inputs = [n for p, n in dpins.items() if directions[dmaster].get(p) != "OUTPUT"]
                if any(source(n) == q for n in inputs):
                    found = chain + [driver]
                    break
                grown += [[n, chain + [driver]] for n in inputs]
            if found:
                break
            paths = grown
        for cell in found or []:
            kind[cell] = "enable_mux"

    # units
    unit = {}
    for name in instances:
        found = unit_of(name)
        if found:
            unit[name] = found
    neighbours = defaultdict(set)
    nets = defaultdict(list)
    for name, (master, pins) in instances.items():
        for net in pins.values():
            nets[net].append(name)
    for cells in nets.values():
        if len(cells) > 64:
            continue
        for cell in cells:
            neighbours[cell].update(cells)
    queue = deque(sorted(unit))
    while queue:
        cell = queue.popleft()
        for other in sorted(neighbours[cell]):
            if other not in unit:
                unit[other] = unit[cell]
                queue.append(other)
    for name in instances:
        if kind[name] in ("clock_tree", "clock_gates") and name not in unit:
            unit[name] = "clock"
    return kind, unit


def tally(instances, sizes, kind, unit):
    by_kind = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    sram = 0.0
    missing = set()
    for name, (master, _) in instances.items():
        if master not in sizes:
            missing.add(master)
            continue
        k = kind[name]
        if k == "skip":
            continue
        if k == "sram":
            sram += sizes[master]
            continue
        by_kind[k][0] += 1
        by_kind[k][1] += sizes[master]
        by_unit[unit.get(name, "none")][k] += sizes[master]
    if missing:
        raise SystemExit("no LEF size for " + ", ".join(sorted(missing)))
    return by_kind, by_unit, sram


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--compare", help="a second netlist, usually the synthesized one")
    parser.add_argument("--core", type=float, help="core area in um2, for the utilization")
    parser.add_argument("--csv", help="write the unit by kind table here")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lefs)
    instances = read_netlist(args.netlist)
    kind, unit = classify(instances, directions)
    by_kind, by_unit, sram = tally(instances, sizes, kind, unit)
    other = None
    if args.compare:
        other_instances = read_netlist(args.compare)
        okind, ounit = classify(other_instances, directions)
        other = tally(other_instances, sizes, okind, ounit)

    total = sum(v[1] for v in by_kind.values())
    print(f"netlist {args.netlist}" + (f", compared with {args.compare}" if other else ""))
    header = f"{'kind':12s} {'cells':>7s} {'area um2':>11s} {'share':>6s}"
    if other:
        header += f" {'cells':>7s} {'area um2':>11s} {'growth':>10s}"
    print(header)
    for k in KINDS:
        count, area = by_kind.get(k, [0, 0.0])
        line = f"{k:12s} {count:7d} {area:11.0f} {100 * area / total if total else 0:5.1f}%"
        if other:
            ocount, oarea = other[0].get(k, [0, 0.0])
            line += f" {ocount:7d} {oarea:11.0f} {area - oarea:+10.0f}"
        print(line)
    count = sum(v[0] for v in by_kind.values())
    line = f"{'total':12s} {count:7d} {total:11.0f} 100.0%"
    if other:
        ototal = sum(v[1] for v in other[0].values())
        line += f" {sum(v[0] for v in other[0].values()):7d} {ototal:11.0f} {total - ototal:+10.0f}"
    print(line)
    print(f"SRAMs {sram:.0f} um2")
    if args.core:
        print(f"utilization {100 * (total + sram) / args.core:.2f}% of a core of {args.core:.0f} um2")

    units = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))
    print()
    print(f"{'unit':16s} " + " ".join(f"{k[:10]:>10s}" for k in KINDS) + f" {'total':>10s}")
    for u in units:
        print(f"{u:16s} " + " ".join(f"{by_unit[u].get(k, 0.0):10.0f}" for k in KINDS)
              + f" {sum(by_unit[u].values()):10.0f}")
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["unit"] + KINDS + ["total"])
            for u in units:
                writer.writerow([u] + [f"{by_unit[u].get(k, 0.0):.1f}" for k in KINDS]
                                + [f"{sum(by_unit[u].values()):.1f}"])


if __name__ == "__main__":
    main()
