#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

START_UTILIZATION = (61.5, 64.5)   # percent, cells and macros over the core at synthesis
CHANNEL_WIDTH = (33.0, 41.0)       # um between a lane's two window macros
CORE_CHAINS = 16
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failure(Exception):
    pass


def read_config(path):
    """Plain and exported make assignments of the flow's settings."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef(paths):
    """Size in um and pin directions of each macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and signal nets of a DEF file."""
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            layout["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            layout["die"] = numbers[:4]
        elif stripped.startswith("ROW "):
            words = stripped.split()
            layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS"):
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(layout, section, statement.strip())
                statement = ""
    for key in ("dbu", "die"):
        if key not in layout:
            raise Failure(f"{path}: no {key}")
    return layout


def parse_statement(layout, section, statement):
    if not statement.startswith("- "):
        return
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise Failure(f"unplaced or unread component: {statement[:120]}")
        name, master, x, y, orientation = match.groups()
        layout["components"][unescape(name)] = (master, int(x), int(y), orientation)
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            return
        if not layer or not place:
            raise Failure(f"pin {name} has no layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        layout["pins"][name] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)
        layout.setdefault("inputs", set())
        if "+ DIRECTION INPUT" in statement:
            layout["inputs"].add(name)
    elif section == "NETS":
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        layout["nets"][unescape(name)] = [(unescape(owner), pin) for owner, pin in connections]
        if re.search(r"\b(M8|M9)\b", statement):
            layout.setdefault("high_wires", []).append(name)


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def run(self, name, function):
        try:
            detail = function()
            self.passed += 1
            print(f"PASS {name}: {detail}")
        except Failure as fault:
            self.failed += 1
            print(f"FAIL {name}: {fault}")
        except Exception as fault:
            self.failed += 1
            print(f"FAIL {name}: the check stopped on {type(fault).__name__}: {fault}")


def start_utilization(netlist, masters, layout):
    area = 0.0
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            width, height = masters[match.group(1)]["size"]
            area += width * height
    if area == 0:
        raise Failure(f"no library cell found in {netlist}")
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout["dbu"] ** 2
    percent = 100 * area / core_area
    low, high = START_UTILIZATION
    if not low <= percent <= high:
        raise Failure(f"{percent:.1f}% of the core at synthesis, outside {low} to {high}%")
    return f"{percent:.1f}% of {core_area:.0f} um2"


def core_box(layout):
    if not layout["rows"]:
        raise Failure("no rows")
    x0 = min(row[0] for row in layout["rows"])
    y0 = min(row[1] for row in layout["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in layout["rows"])
    y1 = max(row[1] for row in layout["rows"]) + 270
    return (x0, y0, x1, y1)


def outline(layout, settings):
    x0, y0, x1, y1 = layout["die"]
    north, west = x1 - x0, y1 - y0
    if west != 2 * north:
        raise Failure(f"west edge {west / layout['dbu']} um is not twice the north edge {north / layout['dbu']} um")
    die = [round(float(value) * layout["dbu"]) for value in settings["DIE_AREA"].split()]
    if die != layout["die"]:
        raise Failure(f"die {layout['die']} differs from DIE_AREA {settings['DIE_AREA']}")
    core = [round(float(value) * layout["dbu"]) for value in settings["CORE_AREA"].split()]
    if list(core_box(layout)) != core:
        raise Failure(f"rows span {core_box(layout)}, not CORE_AREA {settings['CORE_AREA']}")
    return f"{north / layout['dbu']} x {west / layout['dbu']} um"


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, x, y, orientation) in layout["components"].items():
        if master.startswith("fakeram"):
            width, height = (round(size * layout["dbu"]) for size in masters[master]["size"])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orientation, (x, y, x + width, y + height))
    if len(boxes) != 14:
        raise Failure(f"{len(boxes)} macros, expected 14")
    return boxes


def macro_orientation(layout, masters):
    boxes = macro_boxes(layout, masters)
    window = defaultdict(dict)
    above = {}
    edge = None
    for name, (master, orientation, box) in boxes.items():
        lane = re.fullmatch(r"g_lane\[(\d)\]\.u_lane\.u_win_(even|odd)\.u_ram", name)
        line = re.fullmatch(r"u_fill\.g_above\[(\d)\]\.u_above\.u_ram", name)
        if lane and master == "fakeram_256x128":
            window[int(lane.group(1))][lane.group(2)] = (orientation, box)
        elif line and master == "fakeram_256x128":
            above[int(line.group(1))] = (orientation, box)
        elif name == "u_fill.u_edge.u_ram" and master == "fakeram7_64x256":
            edge = (orientation, box)
        else:
            raise Failure(f"macro {name} ({master}) has no place in the floorplan")
    if sorted(window) != [0, 1, 2, 3, 4] or sorted(above) != [0, 1, 2] or edge is None:
        raise Failure("missing macros")
    dbu = layout["dbu"]
    for lane, pair in window.items():
        if pair["even"][0] != "FN" or pair["odd"][0] != "N":
            raise Failure(f"lane {lane}: even at {pair['even'][0]}, odd at {pair['odd'][0]}; expected FN (MY) and N (R0)")
        channel = (pair["odd"][1][0] - pair["even"][1][2]) / dbu
        if pair["even"][1][1] != pair["odd"][1][1] or not CHANNEL_WIDTH[0] <= channel <= CHANNEL_WIDTH[1]:
            raise Failure(f"lane {lane}: macros do not face each other across a {CHANNEL_WIDTH} um channel")
    for index, (orientation, box) in above.items():
        if orientation != "N":
            raise Failure(f"line-buffer macro {index} at {orientation}, expected N (R0)")
    if edge[0] != "N":
        raise Failure(f"edge store at {edge[0]}, expected N (R0)")

    # Tiles: lanes 0 and 1 on top, 2 in the middle east, 3 and 4 at the bottom;
    # A0 to A2 west of the tiles, top to bottom; the edge store in the middle row.
    def row_of(box):
        return box[1]

    rows = sorted({row_of(pair["even"][1]) for pair in window.values()})
    if len(rows) != 3:
        raise Failure("window macros do not form three rows")
    expected_rows = {0: rows[2], 1: rows[2], 2: rows[1], 3: rows[0], 4: rows[0]}
    for lane, row in expected_rows.items():
        if row_of(window[lane]["even"][1]) != row:
            raise Failure(f"lane {lane} is not in its tile row")
    if not window[0]["even"][1][0] < window[1]["even"][1][0] or not window[3]["even"][1][0] < window[4]["even"][1][0]:
        raise Failure("lanes 0 and 3 are not in the west column")
    if window[2]["even"][1][0] != window[1]["even"][1][0]:
        raise Failure("lane 2 is not in the east column")
    for index, row in enumerate(reversed(rows)):
        if row_of(above[index][1]) != row or above[index][1][2] > window[0]["even"][1][0]:
            raise Failure(f"line-buffer macro {index} is not in the west strip beside row {index}")
    if not rows[1] <= edge[1][1] < rows[2] or edge[1][2] > window[2]["even"][1][0]:
        raise Failure("edge store is not in the control centre")
    return "window macros MY and R0 across their channels, line buffer and edge store R0, tiles as planned"


def keep_outs(layout, masters, settings):
    dbu = layout["dbu"]
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    boxes = macro_boxes(layout, masters)
    core = core_box(layout)
    names = sorted(boxes)
    for index, name in enumerate(names):
        x0, y0, x1, y1 = boxes[name][2]
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            raise Failure(f"macro {name} leaves the core")
        for other in names[index + 1:]:
            a0, b0, a1, b1 = boxes[other][2]
            if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                raise Failure(f"macros {name} and {other} overlap")
    kept = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for _, _, (x0, y0, x1, y1) in boxes.values()]
    for row in layout["rows"]:
        x0, y0, x1, y1 = row[0], row[1], row[0] + row[2] * row[3], row[1] + 270
        for box in kept:
            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                raise Failure(f"a row at ({x0 / dbu}, {y0 / dbu}) um enters a macro's keep-out")
    inside = 0
    for name, (master, x, y, _) in layout["components"].items():
        if master.startswith("fakeram"):
            continue
        width, height = (round(size * dbu) for size in masters[master]["size"])
        for box in kept:
            if x < box[2] and box[0] < x + width and y < box[3] and box[1] < y + height:
                inside += 1
                if inside <= 3:
                    print(f"     {name} lies in a keep-out")
    if inside:
        raise Failure(f"{inside} cells inside macro keep-outs")
    return f"{halo_x / dbu} x {halo_y / dbu} um kept free around each of 14 macros"


def pin_sides(layout, pin_order):
    dbu = layout["dbu"]
    die = layout["die"]
    west = []
    for line in open(pin_order):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            west += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", line):
            west.append(line)
        else:
            raise Failure(f"pin order: cannot read '{line}'")
    sides = {}
    for name, (layer, x0, y0, x1, y1) in layout["pins"].items():
        side = [edge for edge, touches in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                           ("south", y0 == die[1]), ("north", y1 == die[3])) if touches]
        if len(side) != 1:
            raise Failure(f"pin {name} is not on exactly one edge")
        sides[name] = (side[0], layer, (y0 + y1) / 2)
    for name in west:
        if name not in sides:
            raise Failure(f"pin-order entry {name} is no pin of the layout")
    for name, (side, layer, _) in sides.items():
        expected = "west" if name in west else "north" if name.startswith("ring_") else \
            "south" if name.startswith("scan_") else None
        layers = ("M4", "M6") if expected == "west" else ("M5", "M7")
        if side != expected:
            raise Failure(f"pin {name} on the {side} edge, expected {expected}")
        if layer not in layers:
            raise Failure(f"pin {name} on {layer}, expected {' or '.join(layers)}")
    heights = [sides[name][2] for name in west]
    if any(lower >= upper for upper, lower in zip(heights, heights[1:])):
        raise Failure("west pins do not follow the pin-order file from north to south")
    clock = heights[west.index("clk")] / (die[3] - die[1])
    if not 0.4 <= clock <= 0.6:
        raise Failure(f"clk at {100 * clock:.0f}% of the west edge, not at its middle")
    return f"{len(west)} west pins in order on M4 and M6, ring pins north, scan pins south"


def routing_layers(layout, settings):
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        raise Failure(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    if LAYERS.index(settings.get("MIN_ROUTING_LAYER", "M9")) > LAYERS.index("M2"):
        raise Failure(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if layout.get("high_wires"):
        raise Failure(f"signal wires on M8 or M9: {layout['high_wires'][:3]}")
    for name, (layer, *_) in layout["pins"].items():
        if LAYERS.index(layer) > LAYERS.index("M7"):
            raise Failure(f"signal pin {name} on {layer}")
    return "signal routing M2 to M7, pins below M8"


def scan_chains(layout, masters):
    components = layout["components"]
    loads = defaultdict(list)       # net -> (owner, pin) of inputs
    driver = {}                     # net -> owner of its output
    net_of = {}                     # (owner, pin) -> net
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if pin in layout["inputs"]:
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            direction = masters[components[owner][0]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def master(owner):
        return components[owner][0]

    def single_input(owner):
        inputs = [pin for pin, direction in masters[master(owner)]["pins"].items()
                  if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def output_pin(owner):
        return next(pin for pin, direction in masters[master(owner)]["pins"].items() if direction == "OUTPUT")

    def reached(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((owner, pin))
                elif single_input(owner) == pin and (owner, output_pin(owner)) in net_of:
                    stack.append(net_of[(owner, output_pin(owner))])
        return found

    def root(net):
        """Port at the root of a clock net, through buffers, inverters and clock gates."""
        while net in driver:
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            if master(owner).startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            elif single_input(owner):
                net = net_of.get((owner, single_input(owner)))
            else:
                return None
        return None

    def source_flop(net):
        while net in driver:
            owner, pin = driver[net]
            if owner == "PIN" or not single_input(owner):
                return owner
            net = net_of.get((owner, single_input(owner)))
        return None

    scan_flops = {name for name, (cell, *_) in components.items() if cell.startswith("SDFH")}
    if not scan_flops:
        raise Failure("no scan flops: scan is not in")
    synchronizers = {name.rsplit(".", 1)[0] for name, (cell, *_) in components.items()
                     if cell.startswith("DFFASRHQN")}
    unswapped = [name for name, (cell, *_) in components.items() if cell.startswith("DFFHQN")
                 and name.rsplit(".", 1)[0] not in synchronizers]
    if unswapped:
        raise Failure(f"{len(unswapped)} flops outside reset synchronizers have no scan, such as {unswapped[0]}")
    chained = set()
    clocks = []
    chain = 0
    while f"scan_in[{chain}]" in layout["pins"]:
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        while True:
            targets = reached(net) if net else []
            if len(targets) != 1:
                raise Failure(f"chain {chain} forks or breaks after {len(flops)} flops")
            owner, pin = targets[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends at {pin}")
                break
            if owner in chained or owner in flops:
                raise Failure(f"flop {owner} is in two chains or twice in one")
            if owner.rsplit(".", 1)[0] in synchronizers:
                raise Failure(f"reset synchronizer flop {owner} is in chain {chain}")
            flops.append(owner)
            net = net_of.get((owner, "QN"))
        roots = {root(net_of.get((flop, "CLK"))) for flop in flops}
        if len(roots) != 1 or None in roots:
            raise Failure(f"chain {chain} mixes clocks {sorted(str(name) for name in roots)}")
        last = flops[-1]
        source = source_flop(net_of.get((last, "D")))
        if source in components and re.match(r"S?DF", master(source)) \
                and root(net_of.get((source, "CLK"))) not in roots:
            raise Failure(f"chain {chain} ends on {last}, the first stage of a crossing")
        clocks.append(roots.pop())
        chained.update(flops)
        chain += 1
    expected = ["clk"] * CORE_CHAINS + ["ring_clk"]
    if clocks != expected:
        raise Failure(f"chains on {clocks}, expected {CORE_CHAINS} on clk then one on ring_clk")
    if chained != scan_flops:
        raise Failure(f"{len(scan_flops - chained)} scan flops are in no chain")
    return f"{chain} chains, {len(chained)} flops, one clock each"


def clock_gate_enables(layout, masters):
    """Every clock gate's test enable reached from scan_en through buffers, not inverted."""
    components = layout["components"]
    loads = defaultdict(list)
    outputs = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if masters[components[owner][0]]["pins"].get(pin) == "OUTPUT":
                outputs[owner] = net
            else:
                loads[net].append((owner, pin))
    start = next((net for net, connections in layout["nets"].items() if ("PIN", "scan_en") in connections), None)
    if start is None:
        raise Failure("scan_en drives no net")
    enabled = set()
    stack = [(start, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for owner, pin in loads[net]:
            master = components[owner][0]
            if master.startswith("ICG") and pin == "SE" and not inverted:
                enabled.add(owner)
            elif re.match(r"(BUF|INV)", master) and owner in outputs:
                stack.append((outputs[owner], inverted != master.startswith("INV")))
    gates = {name for name, (master, *_) in components.items() if master.startswith("ICG")}
    missing = sorted(gates - enabled)
    if missing:
        raise Failure(f"{len(missing)} of {len(gates)} clock gates have a test enable off scan_en, such as {missing[0]}")
    return f"{len(gates)} clock gates open on scan_en"


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    checks = Checks()
    try:
        lef_dir = os.path.join(arguments.platform, "lef")
        masters = read_lef([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                            if re.match(r"asap7sc7p5t_28_(L|SL)_1x_.*\.lef$|fakeram(7_64x256|_256x128)\.lef$", name)])
        settings = read_config(arguments.config)
        layout = read_def(arguments.def_file)
    except (OSError, Failure, ValueError, KeyError) as fault:
        print(f"FAIL inputs: {fault}")
        print("0 passed, 1 failed")
        return 1

    checks.run("outline", lambda: outline(layout, settings))
    checks.run("start utilization", lambda: start_utilization(arguments.netlist, masters, layout))
    checks.run("macro orientation", lambda: macro_orientation(layout, masters))
    checks.run("macro keep-outs", lambda: keep_outs(layout, masters, settings))
    checks.run("pin sides", lambda: pin_sides(layout, arguments.pin_order))
    checks.run("routing layers", lambda: routing_layers(layout, settings))
    checks.run("scan chains", lambda: scan_chains(layout, masters))
    checks.run("clock gate test enables", lambda: clock_gate_enables(layout, masters))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
