#!/usr/bin/env python3
"""Copies a SPEF without the named nets, whose parasitics the session then
estimates from their new pins."""

import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    wanted = {line.strip() for line in open(names_file) if line.strip()}
    indices = set()
    found = set()
    with open(source) as stream, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                name = unescape(name.strip())
                if name in wanted:
                    indices.add(index)
                    found.add(name)
            elif in_map and line.strip() == "":
                pass
            elif in_map:
                in_map = False
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in indices
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - found
    # New nets have no parasitics yet; every other name must be found.
    missing = {name for name in missing if not name.startswith("eco4_")}
    if missing:
        print(f"FAIL nets not in {source}: {' '.join(sorted(missing))}")
        return 1
    print(f"{len(indices)} nets left out of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
