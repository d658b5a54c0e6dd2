#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    """Die size and the shapes of each signal pin of the block's LEF, in um."""
    size = None
    pins = {}
    name = None
    layer = None
    use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, layer, use = words[1], None, "SIGNAL"
            pins[name] = []
        elif words[0] == "USE" and name:
            use = words[1]
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins[name].append((layer, x0, y0, x1, y1))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if use != "SIGNAL":
                del pins[name]
            name = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins


def interface(name):
    """Interface group of a port: its first word, so desc_data[3] is desc."""
    return re.sub(r"\[\d+\]$", "", name).split("_")[0]


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Edge, layers, span and pitch of each interface's pins")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    (width, height), pins = read_pins(args.lef)
    groups = defaultdict(list)
    for name, shapes in pins.items():
        if len(shapes) != 1:
            sys.exit(f"{name}: {len(shapes)} shapes, one expected")
        edge, place = edge_of(shapes[0], width, height)
        if edge is None:
            sys.exit(f"{name}: not on an edge of the {width} x {height} um die")
        groups[interface(name)].append((place, edge, shapes[0][0], name))

    rows = []
    for group, members in groups.items():
        members.sort()
        edges = sorted({edge for _, edge, _, _ in members})
        layers = " ".join(sorted({layer for _, _, layer, _ in members}))
        places = [place for place, _, _, _ in members]
        pitch = gaps = "-"
        if len(members) > 1:
            steps = [b - a for a, b in zip(places, places[1:])]
            pitch = f"{(places[-1] - places[0]) / len(steps):.3f}"
            gaps = f"{min(steps):.3f} to {max(steps):.3f}"
        order = -places[-1] if edges in (["west"], ["east"]) else places[0]
        rows.append((" ".join(edges), order, group, len(members), layers,
                     f"{places[0]:.3f} to {places[-1]:.3f}", pitch, gaps))
    rows.sort()

    header = ("group", "pins", "edge", "layers", "span (um)", "pitch (um)", "gaps (um)")
    table = [header] + [(group, str(count), edge, layers, span, pitch, gaps)
                        for edge, _, group, count, layers, span, pitch, gaps in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    with open(args.output, "w") as output:
        output.write(f"Signal pins of {args.lef}, die {width} x {height} um. Spans on the west and\n"
                     "east edges are in y, on the north and south edges in x. The pitch is the span\n"
                     "divided by the number of gaps between neighbouring pins of the group, whatever\n"
                     "their layer. Single gaps vary because each pin stands on its layer's track.\n\n")
        for row in table:
            output.write("  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() + "\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
