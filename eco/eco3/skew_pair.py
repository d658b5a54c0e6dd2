import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="a sign-off run's timing folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    path = os.path.join(args.timing, args.mode, args.corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit(f"FAIL skew pair: no timing facts {path}")
    arrival, ends = {}, []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4 and fields[1] == args.clock:
                arrival[fields[2]] = float(fields[3]) * 1000.0
            elif fields[0] == "slack" and len(fields) >= 7:
                ends.append((fields[2], fields[5], fields[6], float(fields[4]) * 1000.0))
    if not arrival:
        sys.exit(f"FAIL skew pair: no {args.clock} sinks in {path}")
    ordered = sorted(arrival, key=arrival.get)
    early, late = ordered[0], ordered[-1]
    print(f"{args.clock} sinks at {args.mode} {args.corner}: {len(arrival)}, "
          f"spread {arrival[late] - arrival[early]:.1f} ps")
    for name in ordered[:3]:
        print(f"  early {arrival[name]:6.1f} ps {name}")
    for name in ordered[-3:]:
        print(f"  late  {arrival[name]:6.1f} ps {name}")

    # Worst paths (one an endpoint in the facts) that start or end at the two
    # sinks' registers, and whether one joins them.
    def register(pin):
        return pin.rsplit("/", 1)[0]
    pair = {register(early), register(late)}
    joined = False
    for kind, end, start, slack in ends:
        touched = {register(end), register(start)} & pair
        if not touched:
            continue
        print(f"  {kind} {slack:7.1f} ps from {start} to {end}")
        if {register(end), register(start)} == pair:
            joined = True
    print(f"a worst path joins the pair: {'yes' if joined else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
