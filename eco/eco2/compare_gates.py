import sys


def measured_gates(path):
    gates = {}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "section":
                section = tuple(words[1:])
            elif words[0] == "macro" and section == ("macros", "slow", "func"):
                gates[words[1]] = words[words.index("gate") + 1]
    return gates


def reported_gates(path):
    gates = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["sram"]:
                name = words[1].rsplit("/", 1)[0]
                gates[name.replace("[", "\\[").replace("]", "\\]")] = words[words.index("gate") + 1]
    return gates


def main():
    before = measured_gates(sys.argv[1])
    after = reported_gates(sys.argv[2])
    if len(before) != 14 or len(after) != 14:
        print(f"FAIL gate: {len(before)} macros measured on release 1.1 and {len(after)} reported, not 14 each")
        return 1
    failed = 0
    for name in sorted(before):
        gate = after.get(name, "missing")
        if gate != before[name]:
            print(f"FAIL gate of {name}: {gate}, release 1.1 {before[name]}")
            failed += 1
        else:
            print(f"ok {name} gate {gate}")
    if failed:
        return 1
    print("PASS every SRAM clock pin keeps its release 1.1 gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
