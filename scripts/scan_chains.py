#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

CLOCKS = ("clk", "ring_clk")
RING_CHAIN = 16                    # the one chain on ring_clk


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        source = open(path).read()
        source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
        source = re.sub(r"(^|\s)//[^\n]*", r"\1", source)
        self.instances = {}                 # name: (cell, {pin: net})
        self.ports = {}                     # name: (direction, width)
        self.alias = {}
        header = re.search(r"\bmodule\s+(\S+)\s*\(", source)
        if not header:
            raise Failure(f"{path}: no module")
        body = source[header.end():]
        body = body[:body.rfind("endmodule")]
        first = body.find(";")
        for statement in body[first + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.read_statement(statement, path)

    def read_statement(self, statement, path):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not match:
                raise Failure(f"{path}: unread declaration {statement[:80]}")
            if keyword != "wire":
                width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 0
                for name in match.group(3).split(","):
                    self.ports[net_name(name)] = (keyword, width)
            return
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bh][01])",
                                 statement)
            if not match:
                raise Failure(f"{path}: unread assignment {statement[:80]}")
            self.alias[net_name(match.group(1))] = net_name(match.group(2))
            return
        match = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure(f"{path}: unread statement {statement[:80]}")
        pins = {}
        rest = match.group(3).strip()
        connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        for found in connection.finditer(rest):
            value = found.group(2).strip()
            if value.startswith("{"):
                pins[found.group(1)] = [net_name(part) for part in value.strip("{}").split(",")]
            elif value:
                pins[found.group(1)] = net_name(value)
        stripped = connection.sub("", rest)
        if stripped.replace(",", "").strip():
            raise Failure(f"{path}: unread connections of {match.group(2)}: {stripped[:80]}")
        self.instances[net_name(match.group(2))] = (match.group(1), pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def trace(netlist, cells):
    loads = defaultdict(list)
    drivers = {}
    unknown = set()
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
            continue
        for pin, net in pins.items():
            net = netlist.resolve(net)
            if pin in cell.outputs:
                drivers[net] = (name, pin)
            elif pin in cell.inputs:
                loads[net].append((name, pin))
            else:
                raise Failure(f"{name}: {cell_name} has no pin {pin}")
    return loads, drivers, unknown


def is_scan_flop(cell):
    return cell is not None and "SI" in cell.inputs and "SE" in cell.inputs


def is_clock_gate(cell):
    return cell is not None and "GCLK" in cell.outputs and "CLK" in cell.inputs


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("include", help="SystemVerilog include with the chains, for the bench")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    try:
        cells = cell_models.read_libraries(args.platform)
        netlist = Netlist(args.netlist)
        loads, drivers, unknown = trace(netlist, cells)
    except Failure as fault:
        print(f"FAIL {fault}")
        return 1
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, cells outside the libraries: "
          f"{' '.join(sorted(unknown)) or 'none'}")

    def cell_of(instance):
        return cells.get(netlist.instances[instance][0])

    def pin_net(instance, pin):
        net = netlist.instances[instance][1].get(pin)
        return netlist.resolve(net) if net else None

    # Ends of the chain reached from a net through buffers and inverters:
    # scan inputs of flops and scan output ports, each with its inversions
    def chain_ends(net, inversions=0, depth=0):
        if depth > 64:
            raise Failure(f"buffer chain too deep at {net}")
        ends = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ends.append((net, None, inversions))
        for instance, pin in loads.get(net, []):
            cell = cell_of(instance)
            if is_scan_flop(cell) and pin == "SI":
                ends.append((instance, "SI", inversions))
            elif cell.is_buffer() or cell.is_inverter():
                output = pin_net(instance, list(cell.outputs)[0])
                if output:
                    ends += chain_ends(output, inversions + cell.is_inverter(), depth + 1)
        return ends

    # Port at the root of a clock net, through buffers, inverters and clock gates
    def clock_root(net):
        for step in range(256):
            if net in netlist.ports:
                return net
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            cell = cell_of(instance)
            if is_clock_gate(cell):
                net = pin_net(instance, "CLK")
            elif cell.is_buffer() or cell.is_inverter():
                net = pin_net(instance, cell.inputs[0])
            else:
                return None
        return None

    # CHAINS
    failed = False
    width = netlist.ports.get("scan_in", (None, 0))[1]
    if width == 0 or netlist.ports.get("scan_out", (None, 0))[1] != width:
        print("FAIL scan_in and scan_out are missing or of different widths")
        return 1
    scan_flops = {name for name, (cell_name, _) in netlist.instances.items() if is_scan_flop(cells.get(cell_name))}
    chained = set()
    chains = []
    try:
        for index in range(width):
            net = netlist.resolve(f"scan_in[{index}]")
            inversions = 0
            flops = []
            clocks = set()
            while True:
                ends = chain_ends(net, inversions)
                if len(ends) != 1:
                    raise Failure(f"chain {index} after {len(flops)} flops reaches {len(ends)} ends: "
                                  f"{[end[0] for end in ends][:4]}")
                name, pin, inversions = ends[0]
                if pin is None:
                    if name != f"scan_out[{index}]":
                        raise Failure(f"chain {index} ends at {name}")
                    break
                if name in chained:
                    raise Failure(f"chain {index} meets {name} a second time")
                chained.add(name)
                flops.append(name)
                clocks.add(clock_root(pin_net(name, "CLK")))
                inversions += 1                     # the flop's inverted output
                net = pin_net(name, "QN")
                if net is None:
                    raise Failure(f"chain {index} stops at {name}, whose output is open")
            chains.append((index, flops, inversions, clocks))
    except Failure as fault:
        print(f"FAIL {fault}")
        return 1

    for index, flops, inversions, clocks in chains:
        expected = "ring_clk" if index == RING_CHAIN else "clk"
        state = "PASS" if clocks == {expected} else "FAIL"
        failed |= state == "FAIL"
        print(f"{state} chain {index}: {len(flops)} flops, {inversions} inversions, clock "
              f"{' '.join(sorted(str(clock) for clock in clocks))}, first {flops[0] if flops else '-'}")
        if not flops:
            print(f"FAIL chain {index} holds no flop")
            failed = True

    # Spare flops stand outside the chains: named spare_NNN_flopK, with D, SI
    # and SE on a net that a tie-low cell drives, and QN open.
    def is_spare(name):
        if not re.fullmatch(r"spare_\d{3}_flop[01]", name):
            return False
        for pin in ("D", "SI", "SE"):
            net = pin_net(name, pin)
            if net is None or net not in drivers:
                return False
            if not netlist.instances[drivers[net][0]][0].startswith("TIELO"):
                return False
        output = pin_net(name, "QN")
        return output is None or not loads.get(output)

    left_out = sorted(scan_flops - chained)
    spares = [name for name in left_out if is_spare(name)]
    left_out = [name for name in left_out if name not in spares]
    print(f"scan flops {len(scan_flops)}, in chains {len(chained)}, spare flops outside the chains {len(spares)}")
    for name in spares:
        print(f"spare flop outside the chains: {name}")
    if left_out:
        print(f"FAIL {len(left_out)} scan flops on no chain, such as {left_out[0]}")
        failed = True

    # BENCH INCLUDE
    with open(args.include, "w") as out:
        out.write(f"// Generated by scripts/scan_chains.py from {args.netlist}.\n")
        out.write(f"localparam int CHAINS = {width};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                  + ", ".join(str(len(flops)) for _, flops, _, _ in chains) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                  + ", ".join(f"1'b{inversions % 2}" for _, _, inversions, _ in chains) + "};\n")
        out.write("localparam bit CHAIN_ON_RING [CHAINS] = '{"
                  + ", ".join("1'b1" if clocks == {"ring_clk"} else "1'b0" for _, _, _, clocks in chains)
                  + "};\n")
    print(f"wrote {args.include}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
