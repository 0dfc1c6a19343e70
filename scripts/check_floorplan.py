#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import collections
import os
import re
import sys
import tkinter

UTILIZATION = (51.0, 53.0)
UTILIZATION_TARGET = 52.0
# the clock tree and the hold padding after placement add about 0.9% of the core
# (50.7% placed and 51.6% routed in the base layout), so a layout without routes
# is held to a band lower by 1%
PLACED_ALLOWANCE = 1.0
ASPECT = (1.7, 1.9)
CHANNEL = (60.0, 80.0)
CHAIN_SPREAD = 0.02
CLOCK_PIN_OFFSET = 10.0
UNCOUNTED = re.compile(r"sg13g2_(fill|decap|antennanp)")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"
SHUNTS = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y"), "sg13g2_dlygate4sd1": ("A", "X"),
          "sg13g2_dlygate4sd2": ("A", "X"), "sg13g2_dlygate4sd3": ("A", "X")}
CLOCK_PASSES = [("A", "X"), ("A", "Y"), ("CLK", "GCLK")]
TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
               "XTALK", "NONDEFAULTRULE", "SHIELDNET", "VOLTAGE", "WIDTH"}


class LayoutError(Exception):
    pass


def settings(path):
    if not os.environ.get("FLOW_HOME"):
        sys.exit("check_floorplan.py: FLOW_HOME is not set, so the kit's LEF files cannot be found")
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    def words(name):
        return list(tcl.splitlist(value(name)))

    return value, words


def read_lefs(paths):
    masters, sites, layers, vias = {}, {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan.py: no LEF file {path}")
        with open(path) as file:
            lines = file.read().split("\n")
        name = kind = None
        for line in lines:
            words = line.split()
            keyword = words[0].upper() if words else ""
            if name is None and len(words) in (2, 3) and keyword in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE"):
                if len(words) == 2 or keyword in ("VIA", "VIARULE"):
                    name, kind, body = words[1], keyword, []
            elif name and words == ["END", name]:
                text = "\n".join(body)
                drawn = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M | re.I))
                if kind in ("SITE", "MACRO"):
                    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
                    size = (float(size[1]), float(size[2]))
                if kind == "SITE":
                    sites[name] = size
                elif kind == "MACRO":
                    pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s[^;]*?DIRECTION\s+(\w+)", text, re.M))
                    masters[name] = {"size": size, "class": re.search(r"CLASS\s+(\w+)", text)[1], "pins": pins,
                                     "layers": drawn}
                elif kind == "LAYER":
                    layer_type = re.search(r"^\s*TYPE\s+(\w+)", text, re.M | re.I)
                    if layer_type:
                        layers[name] = layer_type[1].upper()
                elif kind == "VIA":
                    vias[name] = drawn
                name = None
            elif name:
                body.append(line)
    return masters, sites, layers, vias


def statements(section, name):
    found = [one.strip() for one in section.split(";") if one.strip()]
    for one in found:
        if not one.startswith("-"):
            raise LayoutError(f"cannot read {one.splitlines()[0][:80]!r} in {name}")
    return found


def skip_to_option(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def read_wiring(words, index, special, vias, metals):
    """Metal layers of the shapes of one wiring statement, from its first layer name on."""
    shapes, layer, points = [], None, 0
    while index < len(words):
        word = words[index]
        if layer is None:
            layer, points = word, 0
            if layer not in metals:
                raise LayoutError(f"wiring on {layer}, which is no routing layer")
            index += 2 if special else 1
        elif word == "(":
            points += 1
            if points == 2:
                shapes.append(layer)
            index = words.index(")", index) + 1
        elif word == "NEW":
            layer = None
            index += 1
        elif word == "RECT":
            shapes.append(layer)
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            index = words.index(")", index) + 1
        elif word == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+":
            break
        elif word == "TAPER" or word in ORIENTS:
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "DO":
            index += 7
        elif word in vias:
            shapes += sorted(vias[word] & metals)
            index += 1
        else:
            raise LayoutError(f"cannot read {word!r} in a wiring statement")
    return shapes, index


def read_net(statement, special, vias, metals):
    words = TOKEN.findall(statement)
    name, index = words[1], 2
    connections, shapes, use = [], [], None
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(tuple(words[index + 1:index + 3]))
        index = end + 1
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise LayoutError(f"net {name}: cannot read {words[index]!r}")
        option, index = words[index + 1], index + 2
        if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (special and option == "SHIELD"):
            found, index = read_wiring(words, index + (option == "SHIELD"), special, vias, metals)
            shapes += found
            continue
        if special and option in ("RECT", "POLYGON"):
            if words[index] not in metals:
                raise LayoutError(f"net {name}: a shape on {words[index]}, which is no routing layer")
            shapes.append(words[index])
        elif special and option == "VIA":
            if words[index] not in vias:
                raise LayoutError(f"net {name}: no via {words[index]}")
            shapes += sorted(vias[words[index]] & metals)
        elif not special and option == "VPIN":
            if words[index + 1] == "LAYER":
                shapes.append(words[index + 2])
        elif option == "USE":
            use = words[index]
        elif option not in NET_OPTIONS:
            raise LayoutError(f"net {name}: cannot read + {option}")
        index = skip_to_option(words, index)
    return name, connections, shapes, use


def read_def(path, layers, vias):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan.py: no DEF file {path}")
    with open(path) as file:
        text = file.read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise LayoutError("no END DESIGN, so the file is cut off")
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(number) / scale for number in die.groups()]
    rows = []
    for x, y, orient, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    design["rows"] = rows

    def section(name, required=True):
        found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not found:
            if required:
                raise LayoutError(f"no {name} section")
            return []
        listed = statements(found[2], name)
        if len(listed) != int(found[1]):
            raise LayoutError(f"{name} holds {len(listed)} statements, not the {found[1]} it names")
        return listed

    vias = dict(vias)
    for one in section("VIAS", required=False):
        words = TOKEN.findall(one)
        drawn = set(words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]) if "LAYERS" in words else set()
        drawn |= {words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON") and words[index - 1] == "+"}
        if not drawn:
            raise LayoutError(f"via {words[1]} has no layers")
        vias[words[1]] = drawn
    metals = {name for name, layer_type in layers.items() if layer_type == "ROUTING"}
    top_metal = collections.defaultdict(list)

    components = {}
    for one in section("COMPONENTS"):
        words = one.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", one)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
        }
    design["components"] = components

    pins = {}
    for one in section("PINS"):
        name = one.split()[1]
        rects = re.findall(r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", one)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", one)
        use = re.search(r"\+\s+USE\s+(\w+)", one)
        net = re.search(r"\+\s+NET\s+(\S+)", one)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", one)
        words = TOKEN.findall(one)
        shapes = []
        for index, word in enumerate(words[:-1]):
            if word in ("LAYER", "POLYGON") and words[index - 1] == "+":
                if words[index + 1] not in metals:
                    raise LayoutError(f"pin {name}: a shape on {words[index + 1]}, which is no routing layer")
                shapes.append(words[index + 1])
            elif word == "VIA" and words[index - 1] == "+":
                if words[index + 1] not in vias:
                    raise LayoutError(f"pin {name}: no via {words[index + 1]}")
                shapes += sorted(vias[words[index + 1]] & metals)
        top_metal["pin shapes"] += [f"pin {name}"] * shapes.count(TOP_LAYER)
        pins[name] = {
            "direction": direction[1] if direction else "INPUT",
            "net": net[1] if net else name,
            "use": use[1] if use else "SIGNAL",
            "layers": shapes,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
            "shape": [int(number) / scale for number in rects[0][1:]] if rects else None,
            "orient": place[3] if place else "N",
        }
    design["pins"] = pins

    nets, routed = {}, collections.defaultdict(set)
    for one in section("NETS"):
        name, connections, shapes, use = read_net(one, False, vias, metals)
        nets[name] = connections
        for layer in shapes:
            routed[layer].add(name)
        top_metal["wires"] += [f"net {name}"] * shapes.count(TOP_LAYER)
    design["nets"] = nets
    design["routed"] = routed

    special_layers = set()
    for one in section("SPECIALNETS"):
        name, connections, shapes, use = read_net(one, True, vias, metals)
        special_layers.update(shapes)
        top_metal["supply shapes" if use in ("POWER", "GROUND") else "wires"] += [f"special net {name}"] * shapes.count(TOP_LAYER)
    design["special_layers"] = special_layers

    for one in section("FILLS", required=False):
        words = TOKEN.findall(one)
        if words[1] == "LAYER" and words[2] == TOP_LAYER:
            top_metal["fill shapes"] += ["fill"] * (words.count("RECT") + words.count("POLYGON"))
        elif words[1] == "VIA":
            if words[2] not in vias:
                raise LayoutError(f"fill: no via {words[2]}")
            if TOP_LAYER in vias[words[2]]:
                top_metal["fill shapes"].append(f"fill via {words[2]}")
    design["top_metal"] = top_metal

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    design["blockages"] = [[int(number) / scale for number in box] for box in re.findall(
        r"-\s+PLACEMENT[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages[1] if blockages else "")]
    return design


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(one, other):
    return min(one[2], other[2]) - max(one[0], other[0]) > 1e-3 and min(one[3], other[3]) - max(one[1], other[1]) > 1e-3


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            print(f"pass {name}: {summary}")


def check_outline(report, design, core):
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    faults = [] if ASPECT[0] <= aspect <= ASPECT[1] else [f"aspect {aspect:.2f}, not within {ASPECT[0]} to {ASPECT[1]}"]
    report.check("outline", faults, f"core {width:.2f} by {height:.2f} um, aspect {aspect:.2f}, long edges north and south")


def check_utilization(report, design, masters, core):
    area = 0.0
    for component in design["components"].values():
        if not UNCOUNTED.match(component["master"]):
            width, height = masters[component["master"]]["size"]
            area += width * height
    share = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = UTILIZATION
    stage = "routed"
    if not design["routed"]:
        low, high, stage = low - PLACED_ALLOWANCE, high - PLACED_ALLOWANCE, "placed"
    summary = f"{share:.1f}% of the core (cells and SRAMs), {stage} band {low:g} to {high:g}%, routed target {UTILIZATION_TARGET:g}%"
    faults = [] if low <= share <= high else [f"{share:.1f}% is outside {low:g} to {high:g}%"]
    report.check("utilization", faults, summary)


def check_macros(report, design, masters, core, value):
    sram = value("sram_master")
    halo, channel_gap, back_gap = float(value("sram_halo")), None, float(value("sram_back_gap"))
    west_edge = core[0] + float(value("west_band"))
    srams = {name: one for name, one in design["components"].items() if one["master"] == sram}
    faults = []
    if len(srams) != 8:
        faults.append(f"{len(srams)} SRAMs, not 8")
    boxes = {name: outline(one, masters) for name, one in srams.items()}
    for name, one in srams.items():
        box = boxes[name]
        if one["orient"] not in ("N", "FS"):
            faults.append(f"{name} is turned {one['orient']}, not R0 (N) or MX (FS)")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"{name} leaves the core")
        if any(round(coordinate * design["units"]) % 5 for coordinate in one["at"]):
            faults.append(f"{name} is off the manufacturing grid")
        if box[0] < west_edge - 1e-3:
            faults.append(f"{name} stands over the west band, whose north edge is kept free")
    for name, other in ((a, b) for a in boxes for b in boxes if a < b):
        if overlap(boxes[name], boxes[other]):
            faults.append(f"{name} overlaps {other}")

    stacks = collections.defaultdict(list)
    for name, box in boxes.items():
        stacks[round(box[0], 3)].append(name)
    if len(stacks) != 2:
        faults.append(f"{len(stacks)} stacks, not 2")
    for left, names in sorted(stacks.items()):
        column = sorted(names, key=lambda name: -boxes[name][3])
        if abs(boxes[column[0]][3] - core[3]) > 0.5:
            faults.append(f"the stack at x {left:.2f} does not start at the north edge")
        for index, (upper, lower) in enumerate(zip(column, column[1:])):
            gap = boxes[upper][1] - boxes[lower][3]
            if index % 2 == 0:
                if (srams[upper]["orient"], srams[lower]["orient"]) != ("N", "FS"):
                    faults.append(f"{upper} and {lower} do not face each other")
                if not CHANNEL[0] <= gap <= CHANNEL[1]:
                    faults.append(f"the channel between {upper} and {lower} is {gap:.2f} um")
            elif abs(gap - back_gap) > 0.5:
                faults.append(f"{upper} and {lower} stand {gap:.2f} um apart back to back, not {back_gap:g}")
    report.check("macros", faults, f"{len(srams)} SRAMs in {len(stacks)} stacks, R0 and MX, pairs across channels of {CHANNEL[0]:g} to {CHANNEL[1]:g} um")

    keepouts = []
    for name, one in srams.items():
        x1, y1, x2, y2 = boxes[name]
        keepouts.append((name, (x1 - halo, y1, x1, y2)))
        keepouts.append((name, (x2, y1, x2 + halo, y2)))
        keepouts.append((name, (x1 - halo, y2, x2 + halo, y2 + halo) if one["orient"] == "N" else (x1 - halo, y1 - halo, x2 + halo, y1)))
    faults = []
    for name, one in design["components"].items():
        if one["master"] == sram or one["at"] is None:
            continue
        box = outline(one, masters)
        for owner, keepout in keepouts:
            if overlap(box, keepout):
                faults.append(f"{name} lies in the halo of {owner}")
    report.check("halos", faults, f"no cell within {halo:g} um of an SRAM's back or ends")


def side(design, pin):
    x1, y1, x2, y2 = pin["shape"]
    x, y = pin["at"]
    centre = (x + (x1 + x2) / 2, y + (y1 + y2) / 2)
    die = design["die"]
    distances = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
    return min(distances, key=distances.get), centre


# the edge of each pin group in each layout, as the specification fixes it (Floorplan,
# and Four-lane derivative, Ports). The check takes the sides from here and not from
# the flow's settings, and fails a setting that disagrees
PIN_SIDES = {
    "dabih_teq": {"sample_pins": "west", "llr_pins": "east", "ext_pins": "east",
                  "south_west_pins": "south", "south_east_pins": "south"},
    "dabih_teq_fix": {"sample_pins": "west", "llr_pins": "east", "ext_pins": "east",
                      "south_west_pins": "south", "south_east_pins": "south"},
    "dabih_teq_eco": {"sample_pins": "north", "llr_pins": "east", "ext_pins": "east",
                      "south_west_pins": "south", "south_east_pins": "south"},
    "dabih_teq4": {"sample_pins": "north", "llr_pins": "east", "ext_pins": "east",
                   "south_west_pins": "south", "south_east_pins": "south"},
}
# the ECO moves its pins by its own script, so no setting of the flow places them
PLACED_BY_SETTINGS = {"dabih_teq", "dabih_teq_fix", "dabih_teq4"}


def check_pins(report, design, core, value, words, layout):
    bus = re.compile(r"^(\w+?)(\[\d+\])?$")
    expected = {}
    faults, count = [], 0
    sides = PIN_SIDES[layout]
    sample_edge = sides["sample_pins"]
    if layout in PLACED_BY_SETTINGS and value("sample_pin_edge") != sample_edge:
        faults.append(f"the setting sample_pin_edge is {value('sample_pin_edge')}, "
                      f"where the specification puts the sample-in pins of {layout} on the {sample_edge} edge")
    west_band_edge = core[0] + float(value("west_band"))
    for group, edge in sides.items():
        for name in words(group):
            expected[name] = (edge, group)
    expected["clk"] = ("south", "clk")
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {SUPPLY_LAYER}")
            continue
        count += 1
        if pin["at"] is None or pin["shape"] is None:
            faults.append(f"{name} is not placed")
            continue
        base = bus.match(name)[1]
        if base not in expected:
            faults.append(f"{name} belongs to no pin group")
            continue
        edge, group = expected[base]
        found, centre = side(design, pin)
        if found != edge:
            faults.append(f"{name} is on the {found} edge, not the {edge}")
        if group == "sample_pins" and sample_edge == "west" and centre[1] < (die[1] + die[3]) / 2:
            faults.append(f"{name} lies in the southern half of the west edge")
        if group == "sample_pins" and sample_edge == "north" and not core[0] <= centre[0] <= west_band_edge:
            faults.append(f"{name} lies at x {centre[0]:.1f} um, not over the west band")
        if group == "clk" and abs(centre[0] - (die[0] + die[2]) / 2) > CLOCK_PIN_OFFSET:
            faults.append(f"clk lies {centre[0] - (die[0] + die[2]) / 2:.1f} um from the middle of the south edge")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            faults.append(f"{name} is on {pin['layers']}")
    report.check("pins", faults, f"{count} signal pins on their edges, sample-in {sample_edge}, clk mid-south, "
                 f"supplies on {SUPPLY_LAYER}")


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.outputs = {name for name, pin in design["pins"].items() if pin["direction"] == "OUTPUT"}
        self.masters = masters
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                    continue
                self.pin_net[owner, pin] = net
                direction = masters[self.components[owner]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
        self.ports_on = collections.defaultdict(list)
        for port, net in self.port_net.items():
            self.ports_on[net].append(port)

    def master(self, instance):
        return self.components[instance]["master"]

    def successors(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found, nets = [], [net]
        while nets:
            net = nets.pop()
            found += [("PIN", port) for port in self.ports_on.get(net, []) if port in self.outputs and port.startswith("scan_out")]
            for instance, pin in self.loads.get(net, []):
                shunt = SHUNTS.get(self.master(instance).rpartition("_")[0])
                if pin == "SCD":
                    found.append((instance, pin))
                elif shunt and pin == shunt[0] and (instance, shunt[1]) in self.pin_net:
                    nets.append(self.pin_net[instance, shunt[1]])
        return found

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            if self.ports_on.get(net):
                return self.ports_on[net][0]
            if net not in self.driver:
                return None
            owner, pin = self.driver[net]
            inputs = [name for name, output in CLOCK_PASSES if output == pin]
            net = next((self.pin_net.get((owner, name)) for name in inputs if (owner, name) in self.pin_net), None)
        return None


def check_chains(report, design, masters, value):
    netlist = Netlist(design, masters)
    clock_chains = int(value("scan_chains_clk"))
    scan_flops = {name for name, one in design["components"].items() if "SCD" in masters[one["master"]]["pins"]}
    plain = {name for name, one in design["components"].items()
             if "CLK" in masters[one["master"]]["pins"] and "Q" in masters[one["master"]]["pins"] and name not in scan_flops}
    faults = [f"{name} ({design['components'][name]['master']}) is no scan flop" for name in sorted(plain)]
    chains, seen = [], set()
    for index in range(clock_chains + 1):
        port = f"scan_in[{index}]"
        net = netlist.port_net.get(port)
        chain = []
        if net is None:
            faults.append(f"chain {index} has no {port}")
        while net is not None:
            steps = netlist.successors(net)
            if len(steps) != 1:
                faults.append(f"chain {index} forks or stops after {chain[-1] if chain else port}: {steps[:3]}")
                break
            owner, pin = steps[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if owner in seen:
                faults.append(f"{owner} is in two chains or a loop")
                break
            seen.add(owner)
            chain.append(owner)
            net = netlist.pin_net.get((owner, "Q"))
        chains.append(chain)
    missing = scan_flops - seen
    faults += [f"{name} is on no chain" for name in sorted(missing)]
    for index, chain in enumerate(chains):
        roots = collections.Counter(netlist.clock_root(name) for name in chain)
        wanted = "clk" if index < clock_chains else "cfg_clk"
        if chain and set(roots) != {wanted}:
            faults.append(f"chain {index} is clocked by {dict(roots)}, not {wanted} alone")
        if chain and "stage_1" in chain[-1]:
            faults.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
    lengths = [len(chain) for chain in chains[:clock_chains]]
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD:
            faults.append(f"clk chains hold {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    spares = sum(name.startswith("spare_") for chain in chains for name in chain)
    summary = (f"{len(chains)} chains of {', '.join(str(len(chain)) for chain in chains)} flops, every flop a scan flop "
               f"on one chain, {spares} spare flops among them")
    report.check("chains", faults, summary)


def check_layers(report, design, value):
    low, high = value("signal_layers").split("-")
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]
    faults = [f"{len(nets)} signal nets on {layer}" for layer, nets in sorted(design["routed"].items()) if layer not in allowed]
    report.check("layers", faults, f"signals on {low} to {high} ({'routed' if design['routed'] else 'no routes yet'})")


def check_top_metal(report, design, masters):
    found = dict(design["top_metal"])
    used = {one["master"] for one in design["components"].values()}
    found["cell masters"] = [f"master {name}" for name in sorted(used) if TOP_LAYER in masters[name]["layers"]]
    counts = []
    for plural, singular in (("wires", "wire"), ("pin shapes", "pin shape"), ("supply shapes", "supply shape"),
                             ("fill shapes", "fill shape"), ("cell masters", "cell master")):
        number = len(found.get(plural, []))
        counts.append(f"{number} {singular if number == 1 else plural}")
    faults = [f"{owner} on {TOP_LAYER}" for owners in found.values() for owner in owners]
    summary = f"{TOP_LAYER}: {', '.join(counts)} ({'routed' if design['routed'] else 'no routes yet'})"
    if not faults:
        summary += ", so the kit's TM2.bR spacing has nothing to hold in the block"
    report.check("topmetal2", faults, summary)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py LAYOUT.def SETTINGS.tcl LAYOUT_NAME")
    if sys.argv[3] not in PIN_SIDES:
        sys.exit(f"check_floorplan.py: no pin sides for the layout {sys.argv[3]}, only for {', '.join(PIN_SIDES)}")
    value, words = settings(sys.argv[2])
    masters, sites, layers, vias = read_lefs(words("lefs"))
    try:
        design = read_def(sys.argv[1], layers, vias)
    except LayoutError as error:
        sys.exit(f"check_floorplan.py: {sys.argv[1]}: {error}")
    except (ValueError, IndexError) as error:
        sys.exit(f"check_floorplan.py: {sys.argv[1]}: cannot read it ({error})")
    unknown = sorted({one["master"] for one in design["components"].values()} - masters.keys())
    if unknown:
        sys.exit(f"check_floorplan.py: no LEF for {', '.join(unknown)}")
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + sites[value("site")][1])
    report = Report()
    check_outline(report, design, core)
    check_utilization(report, design, masters, core)
    check_macros(report, design, masters, core, value)
    check_pins(report, design, core, value, words, sys.argv[3])
    check_chains(report, design, masters, value)
    check_layers(report, design, value)
    check_top_metal(report, design, masters)
    print(f"{report.failed} failed" if report.failed else "floorplan and scan targets met")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
