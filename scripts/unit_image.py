#!/usr/bin/env python3
"""Picture of a placed layout with the cells coloured by unit.

    unit_image.py LAYOUT.def OUT.png CELLS.lef [MACRO.lef ...] [--scale UM_PER_PIXEL]

Spare cells (named spare_) are black. Registers keep their unit's instance
prefix through synthesis; other cells
are named by number. A cell without a prefix takes the unit of the nearest
named register, counted in nets, searching from every register at once.
"""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict, deque

UNITS = [
    ("u_sample_in", (230, 25, 75)),
    ("u_preamble", (60, 180, 75)),
    ("u_derotator", (255, 225, 25)),
    ("u_interp", (0, 130, 200)),
    ("u_sample_store", (245, 130, 48)),
    ("u_dfe", (145, 30, 180)),
    ("g_lane", (70, 240, 240)),
    ("u_soft_mapper", (240, 50, 230)),
    ("u_ext_in", (210, 245, 60)),
    ("u_deinterleaver", (0, 128, 128)),
    ("u_ext_store", (170, 110, 40)),
    ("u_demapper", (128, 0, 0)),
    ("u_pass_ctrl", (0, 0, 128)),
    ("u_regs", (128, 128, 0)),
    ("u_cfg_port", (255, 215, 180)),
]
OTHER = (150, 150, 150)
SPARE = (0, 0, 0)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
SKIP = re.compile(r"^(FILLER|TAP|PHY_|WELLTAP|ANTENNA)", re.IGNORECASE)


def unit_of(name):
    clean = name.replace("\\", "")
    for unit, _ in UNITS:
        if clean.startswith(unit + ".") or clean.startswith(unit + "/") or clean.startswith(unit + "["):
            return unit
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units_per_um = 1000.0
    die = None
    components = {}
    nets = []
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    # section ends carry no semicolon
    text = re.sub(r"^\s*END\s+(\S+)\s*$", r"; END \1 ;", text, flags=re.MULTILINE)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units_per_um = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                key = "PLACED" if "PLACED" in words else "FIXED"
                at = words.index(key)
                components[name] = (master, float(words[at + 2]), float(words[at + 3]), words[at + 5])
        elif section == "NETS" and words[0] == "-":
            pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement)
            nets.append([p for p in pins if p != "PIN"])
    return units_per_um, die, components, nets


def assign_units(components, nets):
    unit = {}
    for name in components:
        found = unit_of(name)
        if found:
            unit[name] = found
    neighbours = defaultdict(list)
    for pins in nets:
        cells = [p for p in pins if p in components]
        if len(cells) > 64:
            continue
        for cell in cells:
            neighbours[cell].append(cells)
    queue = deque(unit)
    while queue:
        cell = queue.popleft()
        for cells in neighbours[cell]:
            for other in cells:
                if other not in unit:
                    unit[other] = unit[cell]
                    queue.append(other)
    return unit


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("image")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--scale", type=float, default=1.5, help="um a pixel")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    units_per_um, die, components, nets = read_def(args.layout)
    if die is None or not components:
        sys.exit("no die area or no placed components in " + args.layout)
    unit = assign_units(components, nets)
    colours = dict(UNITS)

    width = int((die[2] - die[0]) / units_per_um / args.scale) + 1
    height = int((die[3] - die[1]) / units_per_um / args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    counts = defaultdict(int)
    unknown = set()
    for name, (master, x, y, orient) in components.items():
        if SKIP.match(name) or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        is_macro = w > 50 or h > 50
        spare = name.startswith("spare_")
        colour = MACRO if is_macro else SPARE if spare else colours.get(unit.get(name), OTHER)
        counts["SRAM" if is_macro else "spare" if spare else unit.get(name, "other")] += 1
        x0 = int((x - die[0]) / units_per_um / args.scale)
        x1 = max(x0 + 1, int((x - die[0]) / units_per_um / args.scale + w / args.scale))
        y1 = height - int((y - die[1]) / units_per_um / args.scale)
        y0 = min(y1 - 1, height - int((y - die[1]) / units_per_um / args.scale + h / args.scale))
        for row in range(max(0, y0), min(height, y1)):
            start = (row * width + max(0, x0)) * 3
            span = min(width, x1) - max(0, x0)
            pixels[start:start + span * 3] = bytes(colour) * span
    if unknown:
        sys.exit("no LEF size for " + ", ".join(sorted(unknown)))
    write_png(args.image, width, height, pixels)
    for key in [u for u, _ in UNITS] + ["other", "spare", "SRAM"]:
        colour = colours.get(key, MACRO if key == "SRAM" else SPARE if key == "spare" else OTHER)
        print(f"{key:16s} {counts.get(key, 0):6d} cells  rgb{colour}")
    print(f"{width} x {height} pixels at {args.scale} um a pixel")


if __name__ == "__main__":
    main()
