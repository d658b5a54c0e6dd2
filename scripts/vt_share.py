#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 28.0                  # percent of placed cells, the product's leakage budget
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIXES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def find_def(stage, results):
    if stage.endswith(".def"):
        path = Path(stage)
    else:
        matches = sorted(Path(results).glob(f"*_{stage}.def"))
        if len(matches) != 1:
            sys.exit(f"FAIL no single DEF of stage {stage} in {results}: {[str(m) for m in matches]}")
        path = matches[0]
    if not path.is_file():
        sys.exit(f"FAIL no DEF {path}")
    return path


def read_components(path):
    """Master and placement status of every component."""
    components = []
    declared = None
    inside = False
    statement = ""
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not inside:
            match = re.match(r"COMPONENTS (\d+) ;", stripped)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if stripped == "END COMPONENTS":
            break
        statement = f"{statement} {stripped}".strip()
        if not statement.endswith(";"):
            continue
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            sys.exit(f"FAIL {path}:{number}: unread component line: {statement[:120]}")
        status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\b", match.group(3))
        components.append((match.group(2), status.group(1) if status else "UNPLACED"))
        statement = ""
    else:
        sys.exit(f"FAIL {path}: no complete COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"FAIL {path}: {len(components)} components read, {declared} declared")
    return components


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells")
    parser.add_argument("stage", help="flow stage (place, cts, route, final) or a DEF file")
    parser.add_argument("--results", default="build/flow/results/asap7/fassaite_armc/base")
    args = parser.parse_args()

    path = find_def(args.stage, args.results)
    components = read_components(path)

    # CLASSIFY
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0, "other": 0}
    left_out = {"physical": 0, "macro": 0}
    unplaced = []
    others = set()
    for master, status in components:
        if master.startswith(PHYSICAL_PREFIXES):
            left_out["physical"] += 1
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R|SRAM)", master)
        if not match and master.startswith("fakeram"):
            left_out["macro"] += 1
            continue
        if status not in ("PLACED", "FIXED"):
            unplaced.append(master)
        if match:
            counts[VT_SUFFIXES[match.group(1)]] += 1
        else:
            counts["other"] += 1
            others.add(master)

    # REPORT
    cells = sum(counts.values())
    print(f"vt_share {path}")
    print(f"cells {cells} (left out: {left_out['physical']} tap, fill and decap, {left_out['macro']} macros)")
    if cells == 0:
        print("FAIL no standard cells found")
        return 1
    for name in ("SLVT", "LVT", "RVT", "SRAM", "other"):
        print(f"{name} {counts[name]} {100.0 * counts[name] / cells:.2f}%")
    if others:
        print(f"other masters: {' '.join(sorted(others)[:10])}")

    share = 100.0 * counts["SLVT"] / cells
    failed = False
    if unplaced:
        print(f"FAIL {len(unplaced)} cells not placed")
        failed = True
    if share > SLVT_LIMIT:
        print(f"FAIL SLVT share {share:.2f}% over {SLVT_LIMIT:g}%")
        failed = True
    else:
        print(f"PASS SLVT share {share:.2f}% within {SLVT_LIMIT:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
