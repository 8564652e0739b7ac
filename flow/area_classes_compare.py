#!/usr/bin/env python3
# Area classes of two layouts side by side

import argparse
import re
import sys

TITLE = "Standard-cell area by class of "
SECTIONS = ("Class", "Other", "Estimate", "Figure")
ROW = {
    "Class": re.compile(r"^(?P<name>\S.*?)\s+(?P<cells>\d+)\s+(?P<area>-?\d+\.\d)\s+\d+\.\d%$"),
    "Other": re.compile(r"^(?P<name>\S.*?)\s+(?P<cells>\d+)\s+(?P<area>-?\d+\.\d)$"),
    "Estimate": re.compile(r"^(?P<name>\S.*?)\s+(?P<cells>\d+)\s+(?P<area>-?\d+\.\d)$"),
    "Figure": re.compile(r"^(?P<name>\S.*?)\s+(?P<value>-?\d+\.\d)$"),
}
TOTAL = "standard cells"


class ReportError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith(TITLE):
        raise ReportError(f"{path}: not an area class report")
    report = {"layout": lines[0][len(TITLE):], "sections": {name: {} for name in SECTIONS}}

    # Read the tables up to the notes
    section = None
    for number, line in enumerate(lines[1:], start=2):
        if line == "Notes":
            break
        if not line.strip():
            continue
        first = line.split()[0]
        if first in SECTIONS:
            section = first
            continue
        match = ROW[section].match(line) if section else None
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        fields = match.groupdict()
        name = fields.pop("name")
        report["sections"][section][name] = {key: float(value) for key, value in fields.items()}

    # Check that the classes add up to the total
    classes = report["sections"]["Class"]
    if TOTAL not in classes:
        raise ReportError(f"{path}: no '{TOTAL}' row")
    for section in SECTIONS:
        if not report["sections"][section]:
            raise ReportError(f"{path}: no rows under '{section}'")
    rows = [row for name, row in classes.items() if name != TOTAL]
    cells = sum(row["cells"] for row in rows)
    area = sum(row["area"] for row in rows)
    if cells != classes[TOTAL]["cells"] or abs(area - classes[TOTAL]["area"]) > 0.05 * len(rows):
        raise ReportError(f"{path}: the classes come to {cells:.0f} cells and {area:.1f} um2, "
                          f"the total to {classes[TOTAL]['cells']:.0f} and {classes[TOTAL]['area']:.1f}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Compare two area class reports.")
    parser.add_argument("first", help="area class report of the first layout")
    parser.add_argument("second", help="area class report of the second layout")
    args = parser.parse_args()

    try:
        first = read_report(args.first)
        second = read_report(args.second)
        for section in SECTIONS:
            if list(first["sections"][section]) != list(second["sections"][section]):
                raise ReportError(f"the reports have different rows under '{section}'")
    except ReportError as error:
        print(f"area-classes-compare: {error}", file=sys.stderr)
        return 1

    print("Standard-cell area by class")
    print(f"  1: {first['layout']}")
    print(f"  2: {second['layout']}")
    for section in SECTIONS[:3]:
        print()
        print(f"{section:<32} {'Cells 1':>8} {'Cells 2':>8} {'Change':>8} {'um2 1':>10} {'um2 2':>10} {'Change':>9}")
        for name, row in first["sections"][section].items():
            other = second["sections"][section][name]
            print(f"{name:<32} {row['cells']:8.0f} {other['cells']:8.0f} {other['cells'] - row['cells']:+8.0f} "
                  f"{row['area']:10.1f} {other['area']:10.1f} {other['area'] - row['area']:+9.1f}")
    print()
    print(f"{'Figure':<32} {'1':>10} {'2':>10} {'Change':>9}")
    for name, row in first["sections"]["Figure"].items():
        other = second["sections"]["Figure"][name]
        print(f"{name:<32} {row['value']:10.1f} {other['value']:10.1f} {other['value'] - row['value']:+9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
