import csv
import hashlib
import re
import sys
from pathlib import Path

import klayout.db

DESIGN = "dabih_teq"
EDGES = ["west", "north", "east", "south"]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CLOCKS = {"clk", "cfg_clk"}
RESETS = {"rst_n", "cfg_rst_n"}
SUPPLIES = {"VDD", "VSS"}
VIEWS = [
    ".gds", ".lef", "_slow.lib", "_fast.lib", ".v", "_power.v",
    "_slow.spef", "_fast.spef", "_typ.spef", "_func.sdc", "_shift.sdc", "_pins.csv",
]
CASE_VALUES = {"func": "0", "shift": "1"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


class Failure(Exception):
    pass


failures = []


def fail(check, message):
    failures.append(f"{check}: {message}")
    print(f"FAIL {check}: {message}")


def passed(check, message):
    print(f"pass {check}: {message}")


def text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def lef_size(views):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text(views / f"{DESIGN}.lef"), re.M)
    if not match:
        raise Failure("the abstract has no SIZE")
    return float(match[1]), float(match[2])


def check_files(views):
    missing = [DESIGN + name for name in VIEWS if not (views / (DESIGN + name)).is_file()
               or (views / (DESIGN + name)).stat().st_size == 0]
    # the RTL folder has a check of its own
    extra = sorted(path.name for path in views.iterdir()
                   if path.name not in {DESIGN + name for name in VIEWS} and not (path.name == "rtl" and path.is_dir()))
    if missing:
        fail("files", f"missing or empty: {', '.join(missing)}")
    if extra:
        fail("files", f"not a view: {', '.join(extra)}")
    if not missing and not extra:
        passed("files", f"{len(VIEWS)} views in {views}")


def check_gds(views):
    layout = klayout.db.Layout()
    layout.read(str(views / f"{DESIGN}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail("gds", f"top cells {tops}, expected [{DESIGN}]")
        return
    box = layout.top_cell().bbox()
    size = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    if size != lef_size(views):
        fail("gds", f"{DESIGN} measures {size[0]} by {size[1]} um, the abstract {lef_size(views)}")
    else:
        passed("gds", f"top cell {DESIGN} of {size[0]} by {size[1]} um, as the abstract")


def check_pins(views):
    path = views / f"{DESIGN}_pins.csv"
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != ["edge", "pin", "layer", "position_um"]:
        raise Failure(f"{path} does not start with the header edge,pin,layer,position_um")
    seen = set()
    order = []
    before = len(failures)
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4 or row[0] not in EDGES or row[2] not in SIGNAL_LAYERS \
                or not re.fullmatch(r"\d+\.\d{3}", row[3]):
            raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
        if row[1] in seen:
            fail("pins", f"{row[1]} is listed twice")
        seen.add(row[1])
        order.append((EDGES.index(row[0]), float(row[3])))
    if order != sorted(order):
        fail("pins", "the rows are not in the order of edge and position")
    if seen & SUPPLIES:
        fail("pins", f"supply pins {sorted(seen & SUPPLIES)} are in the pin order")
    if len(failures) == before:
        passed("pins", f"{len(seen)} signal pins by edge and position")
    return seen


def instances(source):
    found = {}
    for match in INSTANCE.finditer(source):
        cell, name, connections = match.groups()
        if cell not in KEYWORDS:
            found[name.strip()] = (cell, connections)
    return found


def ports(source):
    names = {}
    for direction, high, low, name in PORT.findall(source):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                names[f"{name}[{bit}]"] = direction
        else:
            names[name] = direction
    return names


def check_netlists(views, pins):
    plain = text(views / f"{DESIGN}.v")
    power = text(views / f"{DESIGN}_power.v")
    plain_cells = instances(plain)
    power_cells = instances(power)
    plain_ports = ports(plain)
    power_ports = ports(power)
    if not plain_cells or not plain_ports:
        raise Failure(f"no instance or port parsed in {DESIGN}.v")
    if set(plain_ports) != pins:
        fail("netlist", f"ports differ from the pin order: {sorted(set(plain_ports) ^ pins)[:5]}")
    if set(power_ports) - set(plain_ports) != SUPPLIES:
        fail("netlist", f"the supply netlist adds ports {sorted(set(power_ports) - set(plain_ports))}, expected VDD and VSS")
    supplied = re.compile(r"\(\s*VDD\s*\)"), re.compile(r"\(\s*VSS\s*\)")
    powered = [name for name, (cell, connections) in plain_cells.items()
               if any(pattern.search(connections) for pattern in supplied)]
    if powered:
        fail("netlist", f"{len(powered)} instances of {DESIGN}.v connect a supply, such as {powered[0]}")
    if set(plain_cells) != set(power_cells):
        fail("netlist", f"the two netlists differ in {len(set(plain_cells) ^ set(power_cells))} instances")
    unpowered = [name for name, (cell, connections) in power_cells.items()
                 if not all(pattern.search(connections) for pattern in supplied)]
    if unpowered:
        fail("netlist", f"{len(unpowered)} instances of {DESIGN}_power.v lack VDD or VSS, such as {unpowered[0]}")
    if not powered and not unpowered and set(plain_cells) == set(power_cells):
        passed("netlist", f"{len(plain_cells)} instances, every one on VDD and VSS in {DESIGN}_power.v and on none in {DESIGN}.v")
    return plain_ports


def check_constraints(views, directions):
    for mode, value in CASE_VALUES.items():
        path = views / f"{DESIGN}_{mode}.sdc"
        lines = text(path).replace("\\\n", " ").splitlines()
        commands = [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]
        clocks = set(re.findall(r"^create_clock -name (\S+)", "\n".join(lines), re.M))
        if clocks != CLOCKS:
            fail(f"sdc {mode}", f"clocks {sorted(clocks)}, expected {sorted(CLOCKS)}")
        if "source" in commands:
            fail(f"sdc {mode}", "sources another file")
        if any(line.startswith("set_driving_cell") and "-library" in line for line in lines):
            fail(f"sdc {mode}", "a port driver names a library")
        cases = {port: level for level, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", "\n".join(lines), re.M)}
        if cases != {"scan_en": value, "test_mode": value}:
            fail(f"sdc {mode}", f"case analysis {cases}, expected scan_en and test_mode at {value}")
        delays = {}
        for kind, side, port in re.findall(r"^set_(input|output)_delay \S+ .*?-(min|max) .*\[get_ports \{(\S+)\}\]$",
                                           "\n".join(lines), re.M):
            delays.setdefault(port, set()).add(side)
        budgets = {}
        for kind, delay, port in re.findall(r"^set_(input|output)_delay (\S+) .*?-max .*\[get_ports \{(\S+)\}\]$",
                                            "\n".join(lines), re.M):
            budgets.setdefault(f"{port.split('_')[0]} {kind}", set()).add(float(delay))
        open_ports = [port for port, direction in directions.items()
                      if port not in CLOCKS | RESETS and delays.get(port) != {"min", "max"}]
        if open_ports:
            fail(f"sdc {mode}", f"{len(open_ports)} ports lack a -min or -max delay, such as {open_ports[0]}")
        elif not any(failure.startswith(f"sdc {mode}") for failure in failures):
            listed = ", ".join(f"{name} {'/'.join(f'{delay:g}' for delay in sorted(values))}"
                               for name, values in sorted(budgets.items()) if name.startswith(("smp", "llr", "ext")))
            passed(f"sdc {mode}", f"both clocks, scan_en and test_mode at {value}, every port delayed; -max {listed} ns")


def check_parasitics(views):
    digests = {}
    for corner in ("slow", "fast", "typ"):
        path = views / f"{DESIGN}_{corner}.spef"
        with open(path, "rb") as source:
            head = source.read(4096).decode(errors="replace")
        for field in (f'*DESIGN "{DESIGN}"', "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if field not in head:
                fail(f"spef {corner}", f"no {field} in the header")
        digest = hashlib.sha256()
        nets = 0
        with open(path, "rb") as source:
            for line in source:
                digest.update(line)
                nets += line.startswith(b"*D_NET")
        if not nets:
            fail(f"spef {corner}", "no net")
        digests[corner] = digest.hexdigest()
        unit = re.search(r"^\*C_UNIT (.*)$", head, re.M)
        passed(f"spef {corner}", f"{nets} nets, capacitance unit {unit[1] if unit else 'missing'}")
    if len(set(digests.values())) != len(digests):
        fail("spef", "two corners have the same parasitics")


def nominal(path):
    source = text(Path(path))
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(\S+?)\s*;", source, re.M)
        if not match:
            raise Failure(f"{path} has no {key}")
        values[key] = float(match[1])
    return values


def minimum_periods(source):
    periods = {}
    pin = None
    waiting = False
    for line in source.splitlines():
        match = re.match(r'\s*pin\("?([\w\[\]]+)"?\)', line)
        if match:
            pin = match[1]
        elif "timing_type : minimum_period" in line:
            waiting = True
        elif waiting and (match := re.search(r'values\("([\d.]+)"\)', line)):
            periods[pin] = max(periods.get(pin, 0.0), float(match[1]))
            waiting = False
    return periods


def check_models(views, kit_libraries):
    periods = {}
    for corner, library in kit_libraries.items():
        path = views / f"{DESIGN}_{corner}.lib"
        source = text(path)
        before = len(failures)
        if not re.search(rf'^library\s*\(\s*"?{DESIGN}_{corner}"?\s*\)', source, re.M):
            fail(f"lib {corner}", f"the library is not named {DESIGN}_{corner}")
        if re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', source, re.M) != [DESIGN]:
            fail(f"lib {corner}", f"the library does not hold exactly the cell {DESIGN}")
        supplies = set(re.findall(r'pg_pin\("?(\w+)"?\)', source))
        if supplies != SUPPLIES:
            fail(f"lib {corner}", f"supply pins {sorted(supplies)}, expected VDD and VSS")
        model, kit = nominal(path), nominal(library)
        if model != kit:
            fail(f"lib {corner}", f"operating point {model}, the kit's {corner} library has {kit}")
        periods[corner] = minimum_periods(source)
        if set(periods[corner]) != CLOCKS:
            fail(f"lib {corner}", f"minimum periods for {sorted(periods[corner])}, expected {sorted(CLOCKS)}")
        if len(failures) == before:
            passed(f"lib {corner}", f"{DESIGN}_{corner} at {kit['nom_voltage']:g} V and {kit['nom_temperature']:g} C, with VDD and VSS")

    # a fast view written with the slow corner loaded as well takes its minimum periods
    slower = [clock for clock in CLOCKS & set(periods["fast"]) & set(periods["slow"])
              if periods["fast"][clock] >= periods["slow"][clock]]
    if slower:
        fail("lib fast", f"minimum period of {', '.join(sorted(slower))} is not below the slow view's")
    else:
        passed("lib fast", "minimum periods " + ", ".join(
            f"{clock} {periods['fast'][clock]:.3f} against {periods['slow'][clock]:.3f} ns" for clock in sorted(CLOCKS)))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_views.py VIEWS SLOW_LIB FAST_LIB")
    views = Path(sys.argv[1])
    try:
        check_files(views)
        check_gds(views)
        pins = check_pins(views)
        directions = check_netlists(views, pins)
        check_constraints(views, directions)
        check_parasitics(views)
        check_models(views, {"slow": sys.argv[2], "fast": sys.argv[3]})
    except (Failure, OSError, RuntimeError) as error:
        fail("views", str(error))
    if failures:
        print(f"FAIL views: {len(failures)} checks failed in {views}")
        sys.exit(1)
    print(f"pass views: every text check of {views}")


if __name__ == "__main__":
    main()
