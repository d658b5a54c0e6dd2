#!/usr/bin/env python3

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="move the LVT cells of some lanes to their SLVT twins in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lanes", default="0 1", help="lane numbers, space separated")
    args = parser.parse_args()

    lanes = "|".join(args.lanes.split())
    component = re.compile(rf"^(\s*- g_lane\\\[(?:{lanes})\\\]\.\S+ \w+_ASAP7_75t_)L(\s)")
    inside = False
    swapped = 0
    temporary = args.def_file + ".new"
    with open(args.def_file) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                line, count = component.subn(r"\1SL\2", line)
                swapped += count
            target.write(line)
    if swapped == 0:
        os.remove(temporary)
        sys.exit(f"no LVT cell of lanes {args.lanes} found in {args.def_file}")
    os.replace(temporary, args.def_file)
    print(f"{swapped} cells of lanes {args.lanes} moved from LVT to SLVT in {args.def_file}")


if __name__ == "__main__":
    main()
