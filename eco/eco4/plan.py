#!/usr/bin/env python3
"""Reads the spare netlist and its layout nets, checks both, proves the new
logic against the rules it stands for by trying every input, and writes the
plan that eco/eco4/eco.tcl applies."""

import argparse
import itertools
import re
import sys

KINDS = {
    "flop0": "SDFHx1_ASAP7_75t_L", "flop1": "SDFHx1_ASAP7_75t_L",
    "inv0": "INVx2_ASAP7_75t_L", "inv1": "INVx2_ASAP7_75t_L",
    "buf0": "BUFx4_ASAP7_75t_L", "buf1": "BUFx4_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L", "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L", "nor1": "NOR2x1_ASAP7_75t_L",
    "aoi": "AOI22x1_ASAP7_75t_L", "oai": "OAI22x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L", "xnor": "XNOR2x1_ASAP7_75t_L",
    "maj": "MAJx2_ASAP7_75t_L",
}
OUTPUT = {"SDFHx1_ASAP7_75t_L": "QN"}
INPUTS = {
    "SDFHx1_ASAP7_75t_L": ["CLK", "D", "SE", "SI"],
    "INVx2_ASAP7_75t_L": ["A"], "BUFx4_ASAP7_75t_L": ["A"],
    "NAND2x1_ASAP7_75t_L": ["A", "B"], "NOR2x1_ASAP7_75t_L": ["A", "B"],
    "AOI22x1_ASAP7_75t_L": ["A1", "A2", "B1", "B2"], "OAI22x1_ASAP7_75t_L": ["A1", "A2", "B1", "B2"],
    "XOR2x1_ASAP7_75t_L": ["A", "B"], "XNOR2x1_ASAP7_75t_L": ["A", "B"], "MAJx2_ASAP7_75t_L": ["A", "B", "C"],
}
GATE = {
    "INVx2_ASAP7_75t_L": lambda p: 1 - p["A"],
    "BUFx4_ASAP7_75t_L": lambda p: p["A"],
    "NAND2x1_ASAP7_75t_L": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2x1_ASAP7_75t_L": lambda p: 1 - (p["A"] | p["B"]),
    "AOI22x1_ASAP7_75t_L": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "OAI22x1_ASAP7_75t_L": lambda p: 1 - ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
    "XOR2x1_ASAP7_75t_L": lambda p: p["A"] ^ p["B"],
    "XNOR2x1_ASAP7_75t_L": lambda p: 1 - (p["A"] ^ p["B"]),
    "MAJx2_ASAP7_75t_L": lambda p: int(p["A"] + p["B"] + p["C"] >= 2),
}


class Failure(Exception):
    pass


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise Failure(f"{path}: no module header")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)\s*", declaration)
        if not match:
            raise Failure(f"{path}: cannot read port '{declaration.strip()}'")
        direction, width, name = match.groups()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in re.findall(r"\b(\w+_ASAP7_75t_L)\s+(\w+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        cells[name] = (master, {pin: net.strip() for pin, net in pins.items()})
    assigns = dict(re.findall(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*;", text))
    return ports, cells, assigns


def read_layout_nets(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 3 or line[0] not in ("tap", "clock", "move"):
            raise Failure(f"{path}:{number}: cannot read '{' '.join(line)}'")
        entries.append(tuple(line))
    return entries


def check_structure(ports, cells, assigns, entries):
    drivers = {}
    for name, (master, pins) in cells.items():
        match = re.fullmatch(r"spare_(\d{3})_(\w+)", name)
        if not match or match.group(2) not in KINDS:
            raise Failure(f"{name} is not a spare cell's name")
        if KINDS[match.group(2)] != master:
            raise Failure(f"{name} is a {KINDS[match.group(2)]}, not a {master}")
        expected = set(INPUTS[master]) | {OUTPUT.get(master, "Y")}
        if set(pins) != expected:
            raise Failure(f"{name} connects {sorted(pins)}, expected {sorted(expected)}")
        out = pins[OUTPUT.get(master, "Y")]
        if out in drivers:
            raise Failure(f"net {out} has two drivers, {drivers[out]} and {name}")
        drivers[out] = name
    mapped = {}
    for kind, port, target in entries:
        if port not in ports:
            raise Failure(f"layout net entry for unknown port {port}")
        if port in mapped:
            raise Failure(f"port {port} mapped twice")
        wanted = "output" if kind == "move" else "input"
        if ports[port] != wanted:
            raise Failure(f"port {port} is an {ports[port]}, a {kind} needs an {wanted}")
        mapped[port] = (kind, target)
    for port in ports:
        if port not in mapped:
            raise Failure(f"port {port} has no layout net")
    for name, (master, pins) in cells.items():
        for pin in INPUTS[master]:
            net = pins[pin]
            if net == "1'b0":
                if pin == "CLK":
                    raise Failure(f"{name} clock on the tie net")
                continue
            if net not in drivers and ports.get(net) != "input":
                raise Failure(f"{name}/{pin} reads {net}, which nothing drives")
            if pin == "CLK" and mapped.get(net, ("",))[0] != "clock":
                raise Failure(f"{name}/CLK must stay on its clock net, not {net}")
            if pin != "CLK" and mapped.get(net, ("",))[0] == "clock":
                raise Failure(f"{name}/{pin} reads the clock {net}")
    for port, source in assigns.items():
        if ports.get(port) != "output" or source not in drivers:
            raise Failure(f"assign {port} = {source} is not an output from a spare cell")
    for port, direction in ports.items():
        if direction == "output" and port not in assigns and port not in drivers:
            raise Failure(f"output {port} is not driven")
    return drivers, mapped


def evaluate(cells, drivers, values, net):
    if net == "1'b0":
        return 0
    if net in values:
        return values[net]
    name = drivers[net]
    master, pins = cells[name]
    if master in OUTPUT:
        raise Failure(f"combinational cone reaches flop {name}")
    result = GATE[master]({pin: evaluate(cells, drivers, values, pins[pin]) for pin in INPUTS[master]})
    values[net] = result
    return result


def rule(x8, y8, wcode, hcode):
    if wcode > 4 or hcode > 4:
        return 1
    return int(8 * y8 + (8 << hcode) > 128 or 8 * x8 + (8 << wcode) > 8192)


def check_detection(cells, drivers):
    misses = 0
    for x8, y8, wcode, hcode in itertools.product(range(1024), range(16), range(8), range(8)):
        values = {}
        for bit in range(10):
            values[f"x8_n[{bit}]"] = 1 - ((x8 >> bit) & 1)
        for bit in range(4):
            values[f"y8_n[{bit}]"] = 1 - ((y8 >> bit) & 1)
        for bit in range(3):
            values[f"wcode_n[{bit}]"] = 1 - ((wcode >> bit) & 1)
            values[f"hcode_n[{bit}]"] = 1 - ((hcode >> bit) & 1)
        if evaluate(cells, drivers, values, "illegal_buffered") != rule(x8, y8, wcode, hcode):
            misses += 1
            if misses <= 5:
                print(f"FAIL detection: x8 {x8} y8 {y8} wcode {wcode} hcode {hcode} gives "
                      f"{values['illegal_buffered']}, the rule {rule(x8, y8, wcode, hcode)}")
    return misses


def check_next_states(cells, drivers):
    # Each flop's D against the RTL's next state, over every value of its
    # inputs and of the flops it reads (QN is the inverted state).
    cases = [
        ("desc_error", "error_d",
         ["accepted", "illegal_buffered", "error", "copy", "clear_hold", "core_reset"],
         lambda v: 0 if v["core_reset"] else 1 if (v["accepted"] and v["illegal_buffered"])
         else 0 if (v["copy"] and v["clear_hold"]) else v["error"]),
        ("status_hold[10]", "hold_d", ["snapshot_load", "error", "hold"],
         lambda v: v["error"] if v["snapshot_load"] else v["hold"]),
        ("status_q[10]", "status_d", ["status_load", "ring_reset", "hold", "status"],
         lambda v: 0 if v["ring_reset"] else v["hold"] if v["status_load"] else v["status"]),
        ("cfg_hold[4]", "clear_hold_d", ["hold_load", "pending", "clear_hold"],
         lambda v: v["pending"] if v["hold_load"] else v["clear_hold"]),
        ("clear_pending[2]", "pending_d", ["ring_reset", "hold_load", "status_write", "write", "pending"],
         lambda v: 0 if v["ring_reset"] else (v["status_write"] and v["write"]) if v["hold_load"]
         else (v["pending"] or (v["status_write"] and v["write"]))),
        ("write_low_q[2]", "write_d", ["write_load", "ring_data_2", "write"],
         lambda v: v["ring_data_2"] if v["write_load"] else v["write"]),
    ]
    misses = 0
    for register, net, names, model in cases:
        for bits in itertools.product((0, 1), repeat=len(names)):
            state = dict(zip(names, bits))
            if register == "status_q[10]" and state["ring_reset"] and not state["status_load"]:
                continue                        # the load term holds the ring reset
            values = dict(state)
            values.update({
                "error_n": 1 - state.get("error", 0), "hold_n": 1 - state.get("hold", 0),
                "status_n": 1 - state.get("status", 0), "clear_hold_n": 1 - state.get("clear_hold", 0),
                "pending_n": 1 - state.get("pending", 0), "write_n": 1 - state.get("write", 0),
                "copy_n": 1 - state.get("copy", 0), "ring_reset_n": 1 - state.get("ring_reset", 0),
                "status_write_n": 1 - state.get("status_write", 0),
                "snapshot_load": state.get("snapshot_load", 0),
            })
            if register == "status_q[10]":
                values["status_load"] = state["status_load"]
            got = evaluate(cells, drivers, values, net)
            want = int(bool(model(state)))
            if got != want:
                misses += 1
                print(f"FAIL next state of {register}: {state} gives {got}, the RTL {want}")
    # Read bit 2: the old bit where the status term is zero, one where it is
    # one; the old bit is zero whenever the term is one.
    for bits in itertools.product((0, 1), repeat=6):
        old, index_1, index_0, address, local, status = bits
        term = address and local and index_1 and not index_0 and status
        if term and old:
            continue
        values = {"read_old_2": old, "byte_index_1": index_1, "byte_index_0_n": 1 - index_0,
                  "address_status": address, "local_read": local, "status_n": 1 - status}
        if evaluate(cells, drivers, values, "read_new_2") != int(old or term):
            misses += 1
            print(f"FAIL read bit 2: {bits}")
    return misses


def write_plan(path, cells, mapped, assigns):
    with open(path, "w") as stream:
        stream.write("# Generated by eco/eco4/plan.py from eco/eco4/spares.v and eco/eco4/layout_nets.txt.\n")
        for name in sorted(cells):
            master, pins = cells[name]
            for pin, net in sorted(pins.items()):
                if net == "1'b0":
                    stream.write(f"pin {name} {pin} tie -\n")
                    continue
                net = assigns.get(net, net)
                kind, target = mapped.get(net, ("new", f"eco4_{net}"))
                if kind == "move":
                    kind, target = "new", f"eco4_{net}"
                stream.write(f"pin {name} {pin} {kind} {{{target}}}\n")
        for port, (kind, target) in sorted(mapped.items()):
            if kind == "move":
                source = assigns.get(port, port)
                stream.write(f"move {{{target}}} eco4_{source}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("layout_nets")
    parser.add_argument("--plan")
    args = parser.parse_args()
    try:
        ports, cells, assigns = read_netlist(args.netlist)
        entries = read_layout_nets(args.layout_nets)
        drivers, mapped = check_structure(ports, cells, assigns, entries)
        misses = check_detection(cells, drivers) + check_next_states(cells, drivers)
        if misses:
            raise Failure(f"{misses} cases differ from the rules")
    except Failure as failure:
        print(f"FAIL spare netlist: {failure}")
        return 1
    groups = sorted({name[6:9] for name in cells})
    taps = sum(1 for kind, _ in mapped.values() if kind == "tap")
    moves = sum(1 for kind, _ in mapped.values() if kind == "move")
    print(f"PASS spare netlist: {len(cells)} cells in groups {' '.join(groups)}, {taps} nets tapped, "
          f"{moves} pins moved; detection equal to the rules over all 2^20 fields; every next state "
          f"equal to the RTL's")
    if args.plan:
        write_plan(args.plan, cells, mapped, assigns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
