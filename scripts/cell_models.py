#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = ("LVT", "SLVT")

# SEQUENTIAL TEMPLATES
# Each family gives its pins and a body. The pins are checked against Liberty.
SEQUENTIAL = [
    (r"DFFHQNx\d", ["QN", "D", "CLK"], """
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;"""),
    (r"SDFHx\d", ["QN", "D", "SE", "SI", "CLK"], """
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;"""),
    (r"DFFASRHQNx\d", ["QN", "D", "RESETN", "SETN", "CLK"], """
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  assign QN = ~state;"""),
    (r"ICGx\d\w*", ["GCLK", "ENA", "SE", "CLK"], """
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;"""),
]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}                   # pin: Liberty function or None

    def is_buffer(self):
        return len(self.inputs) == 1 and list(self.outputs.values()) == [self.inputs[0]]

    def is_inverter(self):
        return len(self.inputs) == 1 and list(self.outputs.values()) == ["!" + self.inputs[0]]


def library_files(platform, corner="SS"):
    files = []
    for vt in VTS:
        for group in GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")
            if len(found) != 1:
                raise SystemExit(f"no single {group} {vt} {corner} library in {platform}: {found}")
            files += found
    return files


def read_liberty(path):
    """Cells with their signal pins and output functions."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    cells = {}
    stack = []
    cell = None
    pin = None
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif kind == "pin" and len(stack) == 3 and cell:
                pin = name
        elif match.group(0) == "}":
            if not stack:
                raise SystemExit(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin" and len(stack) == 2:
                pin = None
        elif cell and pin and len(stack) == 3:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if key == "direction" and value == "input":
                cell.inputs.append(pin)
            elif key == "direction" and value == "output":
                cell.outputs.setdefault(pin, None)
            elif key == "function":
                cell.outputs[pin] = value.replace(" ", "")
    if stack:
        raise SystemExit(f"{path}: unbalanced braces")
    return cells


def read_libraries(platform, corner="SS"):
    cells = {}
    for path in library_files(platform, corner):
        cells.update(read_liberty(path))
    return cells


def verilog_expression(function, cell):
    """A Liberty function of !, *, +, ^ and parentheses as a Verilog expression."""
    words = re.findall(r"\w+|[!*+^()&|']", function)
    if "".join(words) != function:
        raise ValueError(f"{cell.name}: unread function {function}")
    text = []
    previous = None
    for word in words:
        operand = re.fullmatch(r"\w+", word) or word == "("
        if operand and previous is not None and (re.fullmatch(r"\w+", previous) or previous in ")'"):
            raise ValueError(f"{cell.name}: implied AND in {function}")
        if word in ("0", "1"):
            text.append(f"1'b{word}")
        elif re.fullmatch(r"\w+", word):
            if word not in cell.inputs:
                raise ValueError(f"{cell.name}: {word} is no input")
            text.append(word)
        elif word == "'":
            raise ValueError(f"{cell.name}: postfix inversion in {function}")
        else:
            text.append({"!": "~", "*": " & ", "&": " & ", "+": " | ", "|": " | ", "^": " ^ "}.get(word, word))
        previous = word
    return "".join(text)


def model(cell):
    for pattern, pins, body in SEQUENTIAL:
        if re.fullmatch(pattern + r"_ASAP7_75t_\w+", cell.name):
            if sorted(pins) != sorted(cell.inputs + list(cell.outputs)):
                raise ValueError(f"{cell.name}: pins {cell.inputs} {list(cell.outputs)} differ from the template")
            outputs = [pin for pin in pins if pin in cell.outputs]
            declarations = [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in cell.inputs]
            return f"module {cell.name} ({', '.join(pins)});\n" + "\n".join(declarations) + body + "\nendmodule\n"
    if not cell.outputs or None in cell.outputs.values():
        return None
    names = set(re.findall(r"[A-Za-z_]\w*", "".join(cell.outputs.values())))
    if not names <= set(cell.inputs):
        return None                         # a register or latch of internal state
    pins = list(cell.outputs) + cell.inputs
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  output {pin};" for pin in cell.outputs] + [f"  input {pin};" for pin in cell.inputs]
    lines += [f"  assign {pin} = {verilog_expression(function, cell)};" for pin, function in cell.outputs.items()]
    return "\n".join(lines) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description="write cell models from the kit's Liberty files")
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--skip", nargs="*", default=[], help="cells that the simulation models elsewhere")
    args = parser.parse_args()

    cells = read_libraries(args.platform)
    written = 0
    left = []
    with open(args.output, "w") as out:
        out.write("// Generated by scripts/cell_models.py from the kit's Liberty files.\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            if name in args.skip:
                continue
            text = model(cells[name])
            if text is None:
                left.append(name)
                continue
            out.write(text)
            written += 1
    print(f"cell models: {written} written to {args.output}, {len(left)} without a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
