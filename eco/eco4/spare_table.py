import argparse
import re
import sys

from plan import Failure, read_layout_nets, read_netlist

FUNCTIONS = {
    "INVx2_ASAP7_75t_L": "~{A}",
    "BUFx4_ASAP7_75t_L": "{A}",
    "NAND2x1_ASAP7_75t_L": "~({A} & {B})",
    "NOR2x1_ASAP7_75t_L": "~({A} | {B})",
    "AOI22x1_ASAP7_75t_L": "~({A1} & {A2} | {B1} & {B2})",
    "OAI22x1_ASAP7_75t_L": "~(({A1} | {A2}) & ({B1} | {B2}))",
    "XOR2x1_ASAP7_75t_L": "{A} ^ {B}",
    "XNOR2x1_ASAP7_75t_L": "~({A} ^ {B})",
    "MAJx2_ASAP7_75t_L": "maj({A}, {B}, {C})",
    "SDFHx1_ASAP7_75t_L": "~({SE} ? {SI} : {D}) at {CLK}",
}


def read_listing(path):
    database, cells, pins, clocks = None, {}, {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "database" and len(words) == 2:
                database = words[1]
            elif words[0] == "cell" and len(words) == 7:
                cells[words[1]] = {"master": words[2], "box": [float(word) for word in words[3:]]}
            elif words[0] == "pin" and len(words) == 6:
                pins.setdefault(words[1], {})[words[2]] = (words[3], words[4], int(words[5]))
            elif words[0] == "clock" and len(words) == 5:
                clocks[words[1]] = {"leaf": words[2], "root": words[3], "gates": words[4]}
            else:
                raise Failure(f"{path}: cannot read '{line.strip()[:100]}'")
    if not cells or database is None:
        raise Failure(f"no database line or no spare cell in {path}")
    return database, cells, pins, clocks


def function(master, pins):
    names = {pin: ("0" if net == "1'b0" else net) for pin, net in pins.items()}
    output = names["QN"] if master == "SDFHx1_ASAP7_75t_L" else names["Y"]
    return f"{output} = " + FUNCTIONS[master].format(**names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout_nets")
    parser.add_argument("listing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        ports, used, assigns = read_netlist(args.netlist)
        entries = read_layout_nets(args.layout_nets)
        database, cells, pins, clocks = read_listing(args.listing)
    except (Failure, OSError) as failure:
        print(f"FAIL spare table: {failure}")
        return 1

    moved = {port: target for kind, port, target in entries if kind == "move"}
    aliases = {}
    for port, source in assigns.items():
        aliases.setdefault(source, []).append(port)

    groups = {}
    for name in cells:
        match = re.fullmatch(r"(spare_\d{3})_(\w+)", name)
        if not match:
            print(f"FAIL spare table: {name} is no cell of a group")
            return 1
        groups.setdefault(match.group(1), []).append(name)

    failed = []
    lines = []
    kinds, domains, used_groups = {}, {"clk": 0, "ring_clk": 0}, set()
    for group in sorted(groups):
        members = sorted(groups[group])
        boxes = [cells[name]["box"] for name in members]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        count = sum(1 for name in members if name in used)
        lines.append(f"group {group} centre {x:.2f} {y:.2f} um cells {len(members)} used {count}")
        for name in members:
            master = cells[name]["master"]
            if name in used:
                used_groups.add(group)
                netlist_master, netlist_pins = used[name]
                if netlist_master != master:
                    failed.append(f"{name} is {master} in the layout, {netlist_master} in the spare netlist")
                    continue
                kind = re.sub(r"\d$", "", name[10:])
                kinds[kind] = kinds.get(kind, 0) + 1
                output = "QN" if master == "SDFHx1_ASAP7_75t_L" else "Y"
                local = netlist_pins[output]
                net, loads = pins.get(name, {}).get(output, ("out", "-", 0))[1:]
                targets = [moved[port] for port in [local] + aliases.get(local, []) if port in moved]
                ports = [port for port in aliases.get(local, []) if port not in moved]
                text = f"  used {name} {master} {function(master, netlist_pins)} on {net} ({loads} {'load' if loads == 1 else 'loads'})"
                if ports or targets:
                    text += ", " + ", ".join([f"port {port}" for port in ports] + [f"into {pin}" for pin in targets])
                if name in clocks:
                    text += f", leaf {clocks[name]['leaf']}"
                lines.append(text)
                if loads == 0:
                    failed.append(f"{name}/{output} drives no load")
            elif name in clocks:
                clock = clocks[name]
                gates = clock["gates"].split(">") if clock["gates"] != "-" else []
                domain = gates[-1] if gates else clock["root"]
                domains[domain] = domains.get(domain, 0) + 1
                lines.append(f"  flop {name} unused leaf {clock['leaf']} root {clock['root']} "
                             f"gates {clock['gates']} domain {domain}")
    for name in used:
        if name not in cells:
            failed.append(f"{name} of the spare netlist is not in the layout")

    with open(args.out, "w") as out:
        out.write("# Spare cell groups of ECO 4 (release 1.4), generated by eco/eco4/spare_table.py from the\n"
                  "# spare netlist and the cell listing of the layout. Do not edit.\n")
        out.write(f"# layout {database}\n")
        out.write(f"# {len(groups)} groups, {len(cells)} cells, {len(used)} used in groups "
                  f"{' '.join(name[6:] for name in sorted(used_groups))}\n")
        out.write("# used cells by kind: " + ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())) + "\n")
        out.write("# unused spare flops by clock domain: "
                  + ", ".join(f"{d} {n}" for d, n in sorted(domains.items())) + "\n")
        out.write("# used lines: the cell's function in the spare netlist's names (QN of a flop is its inverted\n"
                  "# state, SE selects the scan input), the layout net it drives and that net's loads\n")
        out.write("\n".join(lines) + "\n")
    print(f"spare table: {len(groups)} groups, {len(cells)} cells, {len(used)} used, "
          f"{sum(domains.values())} unused spare flops, written to {args.out}")
    for fault in failed:
        print(f"FAIL spare table: {fault}")
    if failed:
        return 1
    print("PASS spare table: every used cell of the spare netlist is in the layout and drives a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
