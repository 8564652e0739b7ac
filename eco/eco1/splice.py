#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from upper import upper_lines  # noqa: E402


def net_entries(path):
    """Return the lines of a DEF and the line spans of its NETS entries by name."""
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS") or line.startswith("    - "):
            if start is not None:
                entries[name] = (start, number)
            if line.startswith("END NETS"):
                return lines, entries
            start = number
            name = line.split()[1]
    raise SystemExit(f"splice: {path} has no complete NETS section")


def joined(entry, kept):
    """Drop the routing session's anchor pins and add the kept wiring."""
    entry = [re.sub(r" \( PIN eco1_anchor_\d+ \)", "", line) for line in entry]
    if any("eco1_anchor" in line for line in entry):
        sys.exit(f"splice: an anchor pin is left in {entry[0].split()[1]}")
    if not kept:
        return entry
    last = entry[-1].rstrip()
    if not last.endswith(";"):
        sys.exit(f"splice: the entry of {entry[0].split()[1]} does not end with ';'")
    entry = entry[:-1] + [last[:-1].rstrip() + "\n"]
    entry += [f"      {line}\n" for line in kept]
    entry[-1] = entry[-1].rstrip("\n") + " ;\n"
    return entry


def main():
    parser = argparse.ArgumentParser(description="Replace the entries of some nets in a DEF with those of another DEF.")
    parser.add_argument("--base", required=True, help="DEF whose other nets stay as they are")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring of the nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--upper-from", required=True, help="the base's final DEF, whose wiring on M5 and above is kept")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    base_lines, base_entries = net_entries(arguments.base)
    routed_lines, routed_entries = net_entries(arguments.routed)

    kept = upper_lines(arguments.upper_from, names)
    replacements = {}
    for name in names:
        if name not in base_entries:
            sys.exit(f"splice: {name} is not a net of {arguments.base}")
        if name not in routed_entries:
            sys.exit(f"splice: {name} is not a routed net of {arguments.routed}")
        start, end = routed_entries[name]
        entry = routed_lines[start:end]
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"splice: {name} has no wiring in {arguments.routed}")
        replacements[base_entries[name][0]] = (base_entries[name][1], joined(entry, kept[name]))

    output = []
    number = 0
    while number < len(base_lines):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end
        else:
            output.append(base_lines[number])
            number += 1
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacements)} nets from {arguments.routed} into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
