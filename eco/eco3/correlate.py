import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = {"slow": ("SS", "max", "setup"), "fast": ("FF", "min", "hold")}
COUNT = 20
LIMIT_PS = 1.0


def signoff_slacks(timing, mode, corner):
    name, kind, check = CORNERS[corner]
    path = os.path.join(timing, mode, name, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"FAIL correlation: no sign-off timing facts {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == kind and fields[2] == check:
                slacks[fields[5]] = float(fields[4]) * 1000.0
    if not slacks:
        sys.exit(f"FAIL correlation: no {check} slacks in {path}")
    return slacks


def endpoints(args):
    for mode in MODES:
        for corner, (_, kind, _) in CORNERS.items():
            slacks = signoff_slacks(args.timing, mode, corner)
            worst = sorted(slacks, key=lambda pin: slacks[pin])[:COUNT]
            with open(os.path.join(args.folder, f"{mode}_{corner}.endpoints"), "w") as out:
                for pin in worst:
                    out.write(f"{kind} {{{pin}}}\n")


def compare(args):
    failed = False
    print(f"{'mode':6} {'corner':6} {'endpoint':64} {'sign-off':>9} {'ECO':>9} {'diff':>7}")
    for mode in MODES:
        for corner, (name, kind, check) in CORNERS.items():
            slacks = signoff_slacks(args.timing, mode, corner)
            path = os.path.join(args.folder, f"{mode}_{corner}.txt")
            rows = 0
            worst = 0.0
            with open(path) as stream:
                for line in stream:
                    if not line.startswith("end "):
                        continue
                    rest = line[4:].strip()
                    kind_read, rest = rest.split(" ", 1)
                    pin, value = rest.rsplit(" ", 1)
                    pin = pin.strip("{}")
                    if value == "missing" or pin not in slacks:
                        print(f"FAIL {mode} {name}: {pin} not timed in both")
                        failed = True
                        continue
                    diff = float(value) - slacks[pin]
                    worst = max(worst, abs(diff))
                    rows += 1
                    print(f"{mode:6} {name:6} {pin:64} {slacks[pin]:9.2f} {float(value):9.2f} {diff:+7.2f}")
            if rows != COUNT:
                print(f"FAIL {mode} {name}: {rows} of {COUNT} endpoints compared")
                failed = True
            state = "FAIL" if worst > LIMIT_PS else "PASS"
            failed |= state == "FAIL"
            print(f"{state} {mode} {name} {check}: worst difference {worst:.2f} ps over {rows} endpoints "
                  f"(limit {LIMIT_PS} ps)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("endpoints", "compare"))
    parser.add_argument("timing")
    parser.add_argument("folder")
    args = parser.parse_args()
    if args.action == "endpoints":
        endpoints(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
