import sys


def read_sections(path):
    sections = {}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "section":
                section = tuple(words[1:])
                sections.setdefault(section, [])
            elif section is not None:
                sections[section].append(words)
    return sections


def macros(sections, corner):
    table = {}
    for words in sections.get(("macros", corner, "func"), []):
        if words[0] != "macro":
            continue
        fields = {key: words[words.index(key) + 1] for key in ("advance", "input_hold", "write", "read")}
        fields["gate"] = " ".join(words[3:5]) if words[3] == "port" else words[3]
        table[words[1]] = fields
    return table


def main():
    before_path, slow_path, fast_path, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    before = read_sections(before_path)
    after_slow = read_sections(slow_path)
    after_fast = read_sections(fast_path)
    old_slow, old_fast = macros(before, "slow"), macros(before, "fast")
    new_slow, new_fast = macros(after_slow, "slow"), macros(after_fast, "fast")
    if len(old_slow) != 14 or len(new_slow) != 14 or len(old_fast) != 14 or len(new_fast) != 14:
        print("FAIL macro table: not 14 macros in every measurement")
        return 1
    failed = 0
    print(f"{'macro':40} {'gate':40} {'advance SS (ps)':>18} {'input hold FF (ps)':>20}")
    for name in sorted(old_slow):
        advance = (float(old_slow[name]["advance"]), float(new_slow[name]["advance"]))
        hold = (float(old_fast[name]["input_hold"]), float(new_fast[name]["input_hold"]))
        print(f"{name.replace(chr(92), ''):40} {new_slow[name]['gate'].replace(chr(92), ''):40} "
              f"{advance[0]:8.1f} {advance[1]:8.1f} {hold[0]:9.1f} {hold[1]:9.1f}")
        if abs(advance[1] - advance[0]) > 10.0:
            print(f"FAIL advance of {name} moved {advance[1] - advance[0]:+.1f} ps, more than 10 ps")
            failed += 1
        if hold[1] < 0:
            print(f"FAIL input hold of {name} at FF {hold[1]:.1f} ps")
            failed += 1
    changed = [words for words in after_slow.get(("changed", "slow", "func"), []) if words[0] == "changed"]
    if not changed:
        print("FAIL no changed nets measured")
        return 1
    worst = max(changed, key=lambda words: float(words[3]))
    print(f"changed nets {len(changed)}, worst slew at SS {worst[3]} ps on {worst[1]} at {worst[5]}")
    for words in changed:
        if float(words[3]) > limit:
            print(f"FAIL changed net {words[1]}: {words[3]} ps at {words[5]}, over {limit:g} ps")
            failed += 1
    if failed:
        return 1
    print(f"PASS every macro's advance within 10 ps of release 1.1, and every changed net at most {limit:g} ps at SS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
