#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import cell_models  # noqa: E402
from scan_chains import Netlist, is_scan_flop, trace  # noqa: E402


def chain_flops(netlist, cells, loads, index):
    """Scan flops of one chain in shift order, through buffers and inverters."""
    flops = []
    net = netlist.resolve(f"scan_in[{index}]")
    while True:
        pending = [net]
        found = []
        while pending:
            for instance, pin in loads.get(pending.pop(), []):
                cell_name, pins = netlist.instances[instance]
                cell = cells.get(cell_name)
                if is_scan_flop(cell) and pin == "SI":
                    found.append(instance)
                elif cell is not None and (cell.is_buffer() or cell.is_inverter()):
                    pending.append(netlist.resolve(pins[list(cell.outputs)[0]]))
        if len(found) != 1:
            return flops
        flops.append(found[0])
        net = netlist.resolve(netlist.instances[found[0]][1]["QN"])


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    for written in ("\\" + instance + " ", " " + instance + " "):
        start = text.find(written)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit(f"{instance} not found in the netlist text")


def main():
    parser = argparse.ArgumentParser(description="stitch one scan input of a chain past the flop before it")
    parser.add_argument("netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    cells = cell_models.read_libraries(args.platform)
    netlist = Netlist(args.netlist)
    loads, _, _ = trace(netlist, cells)
    flops = chain_flops(netlist, cells, loads, args.chain)
    if len(flops) < 8:
        sys.exit(f"chain {args.chain} of {args.netlist} has {len(flops)} flops")

    # The middle flop's scan input moves to the output of the flop two places
    # before it, so the chain forks there and the flop between drops out.
    middle = len(flops) // 2
    target, source, skipped = flops[middle], flops[middle - 2], flops[middle - 1]
    text = open(args.netlist).read()
    start, end = statement_span(text, source)
    output = re.search(r"\.QN\(([^()]*)\)", text[start:end])
    start, end = statement_span(text, target)
    scan_input = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not output or not scan_input:
        sys.exit(f"no QN of {source} or SI of {target} in the netlist text")
    text = text[:start + scan_input.start(1)] + output.group(1) + text[start + scan_input.end(1):]

    temporary = args.netlist + ".new"
    with open(temporary, "w") as target_file:
        target_file.write(text)
    os.replace(temporary, args.netlist)
    print(f"chain {args.chain} of {len(flops)} flops: SI of flop {middle + 1} ({target}) now on the QN of "
          f"{source}, past {skipped}")


if __name__ == "__main__":
    main()
