#!/usr/bin/env python3
"""Release 1.3's SRAM gate and advance check on the ECO 4 layout. ECO 4
changes no clock net (the map's check and its stage refuse a clock pin that
moves, and sign-off's frozen clock tree compares it), so its changed nets are
data nets, judged against the library's 320 ps limit rather than the 60 ps
that ECO 2 set for the clock nets it changed."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco2"))
import macro_table  # noqa: E402

DATA_SLEW_LIMIT_PS = 320.0


def main():
    before_path, slow_path, fast_path = sys.argv[1:4]
    before = macro_table.read_sections(before_path)
    after_slow = macro_table.read_sections(slow_path)
    after_fast = macro_table.read_sections(fast_path)
    old_slow, old_fast = macro_table.macros(before, "slow"), macro_table.macros(before, "fast")
    new_slow, new_fast = macro_table.macros(after_slow, "slow"), macro_table.macros(after_fast, "fast")
    if any(len(table) != 14 for table in (old_slow, new_slow, old_fast, new_fast)):
        print("FAIL macro table: not 14 macros in every measurement")
        return 1
    failed = 0
    print(f"{'macro':40} {'advance SS (ps)':>18} {'input hold FF (ps)':>20}")
    for name in sorted(old_slow):
        advance = (float(old_slow[name]["advance"]), float(new_slow[name]["advance"]))
        hold = float(new_fast[name]["input_hold"])
        print(f"{name.replace(chr(92), ''):40} {advance[0]:8.1f} {advance[1]:8.1f} {hold:19.1f}")
        if abs(advance[1] - advance[0]) > 10.0:
            print(f"FAIL advance of {name} moved {advance[1] - advance[0]:+.1f} ps, more than 10 ps")
            failed += 1
        if hold < 0:
            print(f"FAIL input hold of {name} at FF {hold:.1f} ps")
            failed += 1
    changed = [words for words in after_slow.get(("changed", "slow", "func"), []) if words[0] == "changed"]
    if not changed:
        print("FAIL no changed nets measured")
        return 1
    for words in changed:
        if float(words[3]) > DATA_SLEW_LIMIT_PS:
            print(f"FAIL changed net {words[1]}: {words[3]} ps at {words[5]}, over {DATA_SLEW_LIMIT_PS:g} ps")
            failed += 1
    if failed:
        return 1
    worst = max(changed, key=lambda words: float(words[3]))
    print(f"PASS every macro's advance within 10 ps of release 1.1, and each of the {len(changed)} changed "
          f"data nets at most {DATA_SLEW_LIMIT_PS:g} ps at SS (worst {worst[3]} ps on {worst[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
