#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_port.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"{source}: more than one module, a flat netlist is expected")

    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
        names.remove(port)

    port_list = ", ".join(names)
    text = text[:header.start(2)] + port_list + text[header.end(2):]
    with open(copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
