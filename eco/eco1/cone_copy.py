#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PORTS = ("clk", "ring_clk")


class Failure(Exception):
    pass


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out"))


def read_netlist(path):
    source = open(path).read()
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", source, re.M):
        ports.add(match.group(3).strip())
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(source):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (cell, pins)
    return ports, cells


def port_of(net, ports):
    """The port a net is, with its bit, or None."""
    base = re.sub(r"\[\d+\]$", "", net)
    return net if base in ports else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of the patched RTL")
    parser.add_argument("registers", help="changed registers, one name pattern a line")
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("plan", help="Tcl file written for the ECO script")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    _, released = read_netlist(args.released)
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # CHANGED REGISTERS
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    registers = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(n for n, (c, _) in cells.items() if regex.match(n) and c.startswith("DFF"))
        if not found:
            raise Failure(f"register pattern {pattern} matches no register of {args.netlist}")
        registers += found
    new_registers = [r for r in registers if r not in released]

    # CONES
    # Each register's D cone and, behind a clock gate, the gate and its enable
    # cone, back to flops, macros and ports. Cells on the way are copied.
    copied = {}
    boundary = {}

    def net_source(net):
        if net in ("1'b0", "1'b1"):
            raise Failure(f"constant {net} in a cone: the ECO copies tie cells only")
        if net in driver:
            inst, pin = driver[net]
            cell = cells[inst][0]
            if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                return ("pin", inst, pin)
            if cell.startswith("ICG"):
                raise Failure(f"{net} from clock gate {inst} feeds a data pin")
            return ("cell", inst, pin)
        port = port_of(net, ports)
        if port:
            return ("port", port)
        raise Failure(f"net {net} has no driver in {args.netlist}")

    def walk(net):
        source = net_source(net)
        if source[0] != "cell":
            boundary[net] = source
            return
        inst = source[1]
        if inst in copied:
            return
        copied[inst] = cells[inst]
        cell, pins = cells[inst]
        for pin, input_net in pins.items():
            if not is_output(cell, pin):
                walk(input_net)

    gates = {}
    for register in registers:
        cell, pins = cells[register]
        walk(pins["D"])
        clock = pins["CLK"]
        if clock in CLOCK_PORTS:
            continue
        gate, pin = driver.get(clock, (None, None))
        if gate is None or not cells[gate][0].startswith("ICG"):
            raise Failure(f"{register} is clocked by {clock}, neither a clock port nor a gate")
        gate_cell, gate_pins = cells[gate]
        if gate_pins["CLK"] not in CLOCK_PORTS:
            raise Failure(f"gate {gate} of {register} is not on a clock port")
        gates[gate] = gate_pins
        walk(gate_pins["ENA"])

    # Every load of a new register must be in a copied cone, or a register
    # outside the list reads it and the list is short.
    for register in new_registers:
        net = cells[register][1]["QN"]
        for inst, pin in loads[net]:
            if inst not in copied and inst not in registers:
                raise Failure(f"{inst} reads new register {register}: list the register it feeds")

    # PLAN
    # Cells and nets keep their unit's path and take an eco1 name; registers
    # keep their own names.
    def unit(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    def local_name(name, serial):
        prefix = unit(name)
        return f"{prefix}.eco1_{serial}" if prefix else f"eco1_{serial}"

    renamed = {}
    for serial, inst in enumerate(sorted(copied)):
        renamed[inst] = local_name(inst, serial)
    for serial, gate in enumerate(sorted(gates)):
        renamed[gate] = local_name(gate, f"gate_{serial}")
    for register in registers:
        renamed[register] = register

    def net_token(net):
        if net in boundary:
            source = boundary[net]
            if source[0] == "port":
                return f"port {source[1]}"
            inst, pin = source[1], source[2]
            if inst in renamed:
                return f"new {renamed[inst]}/{pin}"
            if inst not in released:
                raise Failure(f"boundary register {inst} is new but not in the list")
            return f"pin {inst}/{pin}"
        inst, pin = driver[net]
        return f"new {renamed[inst]}/{pin}"

    lines = ["# Generated by eco/eco1/cone_copy.py from " + args.netlist, ""]
    lines.append("set eco_cells {")
    for inst in sorted(copied):
        cell, pins = copied[inst]
        connections = " ".join(f"{{{pin} {{{net_token(net) if not is_output(cell, pin) else 'out'}}}}}"
                               for pin, net in sorted(pins.items()))
        lines.append(f"    {{{renamed[inst]} {cell} {{{connections}}}}}")
    for gate, pins in sorted(gates.items()):
        connections = f"{{CLK {{clock {pins['CLK']}}}}} {{ENA {{{net_token(pins['ENA'])}}}}} " \
                      f"{{SE {{scan_en}}}} {{GCLK out}}"
        lines.append(f"    {{{renamed[gate]} {cells[gate][0]} {{{connections}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for register in registers:
        cell, pins = cells[register]
        clock = pins["CLK"]
        clock_token = f"clock {clock}" if clock in CLOCK_PORTS else f"new {renamed[driver[clock][0]]}/GCLK"
        state = "new" if register in new_registers else "changed"
        lines.append(f"    {{{register} {cell} {state} {{{{D {{{net_token(pins['D'])}}}}} {{CLK {{{clock_token}}}}}}}}}")
    lines.append("}")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    print(f"cone copy: {len(registers)} registers ({len(new_registers)} new), "
          f"{len(copied)} cells and {len(gates)} clock gates to insert, {len(boundary)} boundary nets")
    for register in registers:
        print(f"  {register}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL cone copy: {failure}")
        sys.exit(1)
