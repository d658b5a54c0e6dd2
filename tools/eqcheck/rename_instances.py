#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_instances.py NETLIST NAMES")
    netlist, names_file = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    for number, line in enumerate(open(names_file), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 2:
            sys.exit(f"{names_file}:{number}: expected an instance and its new name")
        old, new = line
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"{netlist}: instance {old} found {count} times")
    open(netlist, "w").write(text)


if __name__ == "__main__":
    main()
