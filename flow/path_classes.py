#!/usr/bin/env python3
# Path classes of a placed trial

import argparse
import collections
import re
import sys


# Name a register or pin by its unit and register, without bit, lane or slot
def register_class(name):
    name = re.sub(r"\$_[A-Z_]+_?/[A-Z]+$", "", name)
    name = re.sub(r"/[A-Za-z_]+(\[\d+\])?$", "", name) if "u_macro" in name else name
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"^u_slice\.", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description="Group the failing ends of a trial by start and end register.")
    parser.add_argument("paths", help="failing path list written by flow/path_classes.tcl")
    parser.add_argument("--period", type=float, default=1000.0, help="clock period in ps")
    args = parser.parse_args()

    classes = collections.OrderedDict()
    count = 0
    with open(args.paths) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"path classes: {args.paths}:{number}: {len(fields)} fields, not 6")
            slack, start, end, stages, slowest, delay = fields
            key = (register_class(start), register_class(end))
            entry = classes.setdefault(key, {"ends": 0, "slack": float(slack), "stages": int(stages),
                                             "slowest": slowest, "delay": float(delay)})
            entry["ends"] += 1
            count += 1

    print(f"{count} ends in {len(classes)} classes, worst first")
    print(f"{'slack ps':>9} {'ends':>5} {'cells':>5}  {'slowest cell':<22} start -> end")
    for (start, end), entry in classes.items():
        print(f"{entry['slack']:9.1f} {entry['ends']:5d} {entry['stages']:5d}  "
              f"{entry['slowest'] + ' ' + format(entry['delay'], '.0f'):<22} {start} -> {end}")
    if count:
        worst = min(entry["slack"] for entry in classes.values())
        print(f"worst slack {worst:.1f} ps, {100 * worst / args.period:+.1f}% of the period")


if __name__ == "__main__":
    main()
