#!/usr/bin/env python3
import filecmp
import re
import shutil
import sys
from pathlib import Path

LANES_LINE = re.compile(r"^(\s*localparam\s+int\s+LANES\s*=\s*)(\d+)(\s*;.*)$")


def main():
    if len(sys.argv) != 4 or not sys.argv[3].isdigit():
        sys.exit("usage: tests/lanes/set_lanes.py RTL_DIR COPY_DIR LANES")
    source, copy, lanes = Path(sys.argv[1]), Path(sys.argv[2]), int(sys.argv[3])
    package = source / "armc_pkg.sv"
    if not package.is_file():
        sys.exit(f"FAIL {package} does not exist")
    lines = package.read_text().splitlines(keepends=True)
    found = [n for n, line in enumerate(lines) if LANES_LINE.match(line)]
    if len(found) != 1:
        sys.exit(f"FAIL {package}: {len(found)} lines set LANES, the copy needs exactly one")

    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    match = LANES_LINE.match(lines[found[0]])
    lines[found[0]] = f"{match.group(1)}{lanes}{match.group(3)}\n"
    (copy / "armc_pkg.sv").write_text("".join(lines))

    # The copy must differ from its source in that line alone.
    compared = filecmp.dircmp(source, copy)
    others = [name for name in compared.diff_files if name != "armc_pkg.sv"]
    others += compared.left_only + compared.right_only + compared.funny_files
    changed = [n for n, (old, new) in enumerate(zip(package.read_text().splitlines(),
                                                     (copy / "armc_pkg.sv").read_text().splitlines()))
               if old != new]
    if others or len(changed) > 1 or changed not in ([], found):
        sys.exit(f"FAIL {copy} differs from {source} beyond the LANES line: {others or changed}")
    print(f"{copy}: LANES {match.group(2)} made {lanes}")


if __name__ == "__main__":
    main()
