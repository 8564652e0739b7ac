#!/usr/bin/env python3
"""Power split by group, from the power tool's report or the sign-off report.

  power_split.py report RPT [--min-annotated 95] [--limits TOML] [--title T]
      reads the report that flow/power_split.tcl wrote (its header, the
      tool's activity annotation and report_power's table) and prints the
      split: memories, clock network, registers, combinational, leakage,
      total, logic (total less memories), in mW, with the share of pins
      annotated. Exit 1 on a line it can't parse, a missing group, a cell
      with signal pins and no Liberty, or an annotated share under the bar.

  power_split.py signoff REPORT_JSON [--title T]
      prints the same split from the sign-off command's report.json.

Memory power: the kit's fakeram/fakeregfile Liberty gives each memory a
fixed energy on every edge of each clock pin (1.345 pJ, so 2.15 mW a clock
pin at 800 MHz) and 128.9 uW of leakage, and next to nothing on the other
pins: it follows the memories' clocks, not their reads and writes. The
sign-off command adds to each copy the specification's figure
(power.macro_mw in signoff/shader_slice.limits.toml), so the "memories as
sign-off counts them" line adds those figures to the Liberty figure.
"""

import argparse
import json
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%$")
SHARES = re.compile(rf"^\s+({NUMBER})%\s+({NUMBER})%\s+({NUMBER})%$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")


class Unparsed(Exception):
    pass


def read_report(path):
    """The header, annotation counts and group rows of a power_split.tcl report."""
    header = {"used": {}, "annotation": {}, "memory": {}, "no_liberty": {}}
    rows = {}
    section = "header"
    for number, raw in enumerate(open(path).read().splitlines(), 1):
        line = raw.rstrip()
        where = f"{path}:{number}: "
        if not line.strip():
            continue
        if section == "header":
            words = line.split()
            if line.startswith("# power_split.tcl"):
                continue
            if words[0] in ("layout", "parasitics") and len(words) == 2:
                header[words[0]] = words[1]
                continue
            if words[0] == "activity" and len(words) == 4 and words[2] == "scope":
                header["activity"], header["scope"] = words[1], words[3]
                continue
            if words[0] == "corner" and len(words) == 4 and words[2] == "mode":
                header["corner"], header["mode"] = words[1], words[3]
                continue
            if words[0] == "cell_pins" and len(words) == 2 and words[1].isdigit():
                header["cell_pins"] = int(words[1])
                continue
            if words[0] in ("used", "memory", "no_liberty") and len(words) == 3 and words[2].isdigit():
                header[words[0]][words[1]] = int(words[2])
                continue
            if line == "section activity_annotation":
                section = "annotation"
                continue
            raise Unparsed(where + f"unparsed line: {line!r}")
        if section == "annotation":
            words = line.split()
            # report_activity_annotation: a source and its pin count
            if len(words) == 2 and words[1].isdigit() and re.fullmatch(r"[a-z_]+", words[0]):
                header["annotation"][words[0]] = int(words[1])
                continue
            if line == "section report_power":
                section = "power"
                continue
            raise Unparsed(where + f"unparsed line: {line!r}")
        if section == "power":
            if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line):
                section = "table"
                continue
            raise Unparsed(where + f"unparsed line: {line!r}")
        if section == "table":
            if re.fullmatch(r"\s+Power\s+Power\s+Power\s+Power \(Watts\)", line) or re.fullmatch(r"-+", line):
                continue
            if match := ROW.match(line):
                name = match[1]
                if name not in GROUPS + ("Total",) or name in rows:
                    raise Unparsed(where + f"unexpected group row: {line!r}")
                rows[name] = tuple(float(match[i]) for i in range(2, 6))
                continue
            if SHARES.match(line) and "Total" in rows:
                section = "end"
                continue
            raise Unparsed(where + f"unparsed line: {line!r}")
        raise Unparsed(where + f"unparsed line after the table: {line!r}")
    return header, rows


def macro_mw(limits):
    """power.macro_mw of the limits file: {memory: mW}."""
    with open(limits, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


def table(title, split, notes):
    """The split as an aligned table."""
    lines = [title, "", f"{'group':<40} {'mW':>9}", f"{'-' * 40} {'-' * 9}"]
    for name, value in split:
        lines.append(f"{name:<40} {value:9.3f}")
    lines += [""] + notes
    return "\n".join(lines)


def command_report(args):
    failures = []
    try:
        header, rows = read_report(args.report)
    except Unparsed as error:
        print(f"FAIL  {error}")
        return 1
    except OSError as error:
        print(f"FAIL  {args.report}: {error}")
        return 1
    for name in GROUPS + ("Total",):
        if name not in rows:
            failures.append(f"missing group {name} in {args.report}")
    for key in ("layout", "parasitics", "activity", "corner", "cell_pins"):
        if key not in header:
            failures.append(f"missing header line {key} in {args.report}")
    for master, count in header["no_liberty"].items():
        if not PHYSICAL.match(master):
            failures.append(f"{count} cells of {master} have signal pins and no Liberty, so no power")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    mw = {name: value[3] * 1e3 for name, value in rows.items()}
    leakage = rows["Total"][2] * 1e3
    groups_sum = sum(mw[name] for name in GROUPS)
    if abs(groups_sum - mw["Total"]) > 1e-3 * max(1.0, mw["Total"]):
        failures.append(f"the groups add up to {groups_sum:.4f} mW, the total row says {mw['Total']:.4f} mW")

    # Shares of pins annotated
    annotation = header["annotation"]
    read = annotation.get("vcd", 0) + annotation.get("user", 0) + annotation.get("saif", 0)
    listed = sum(annotation.values())
    read_pct = 100.0 * read / listed if listed else 0.0
    used = header["used"]
    pins = header["cell_pins"]
    from_run = used.get("vcd", 0) + used.get("user", 0) + used.get("saif", 0)
    from_clock = used.get("clock", 0)
    used_pct = 100.0 * (from_run + from_clock) / pins if pins else 0.0
    if read_pct < args.min_annotated:
        failures.append(f"the activity file annotates {read_pct:.2f}% of the pins, under {args.min_annotated:g}% "
                        f"({read} of {listed})")
    if used_pct < args.min_annotated:
        failures.append(f"the power used an activity of the run or its clock on {used_pct:.2f}% of the cell pins, "
                        f"under {args.min_annotated:g}%")

    # Memories as the sign-off command counts them
    memory_notes = []
    added = 0.0
    if args.limits:
        figures = macro_mw(args.limits)
        for master, count in sorted(header["memory"].items()):
            if master in figures:
                added += count * figures[master]
                memory_notes.append(f"{count} x {master} at {figures[master]:g} mW")
            else:
                failures.append(f"{master} has no power.macro_mw in {args.limits}")

    split = [
        ("memories (kit Liberty)", mw["Macro"]),
        ("clock network", mw["Clock"]),
        ("registers", mw["Sequential"]),
        ("combinational", mw["Combinational"]),
        ("pads", mw["Pad"]),
        ("total", mw["Total"]),
        ("logic (total less memories)", mw["Total"] - mw["Macro"]),
        ("leakage (inside the groups)", leakage),
        ("leakage of the logic", leakage - rows["Macro"][2] * 1e3),
    ]
    if args.limits:
        split += [
            ("memories as sign-off counts them", mw["Macro"] + added),
            ("total as sign-off counts it", mw["Total"] + added),
        ]
    notes = [
        f"layout {header['layout']}",
        f"parasitics {header['parasitics']}, corner {header['corner']}, mode {header['mode']}",
        f"activity {header['activity']} (scope {header['scope']})",
        f"pins annotated by the activity file: {read_pct:.2f}% ({read} of {listed}, the tool's count, ports included)",
        f"activity the power used, of {pins} cell pins: " + ", ".join(f"{name} {count}" for name, count in sorted(used.items()))
        + f" ({used_pct:.2f}% from the run or its clock; 'clock' is the SDC clock on the network ahead of any gate, at the bench's periods)",
        "memories: the kit's Liberty, a fixed energy on each edge of each memory clock pin and a fixed leakage; "
        "reads and writes cost nothing more, so this figure follows the memory clocks, not the work",
    ]
    if args.limits:
        notes.append("memories as sign-off counts them: the Liberty figure plus power.macro_mw, "
                     + ", ".join(memory_notes) + f", {added:g} mW in all; only this line compares with "
                     "the sign-off command's macro_power_mw, and only if both ran the memory clocks alike")
    print(table(args.title or f"Power split, {args.report}", split, notes))
    if failures:
        print()
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1
    print()
    print("PASS  power split read, every group present, annotation at or above "
          f"{args.min_annotated:g}%")
    return 0


def command_signoff(args):
    try:
        report = json.load(open(args.report))
        figures = report["figures"]
        needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                  "combinational_power_mw", "leakage_power_mw", "pad_power_mw")
        missing = [name for name in needed if name not in figures]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  {args.report}: {error}")
        return 1
    if missing:
        print(f"FAIL  {args.report}: no {', '.join(missing)}")
        return 1
    groups = sum(figures[name] for name in needed[1:5]) + figures["pad_power_mw"]
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])}
    split = [
        ("memories (Liberty + power.macro_mw)", figures["macro_power_mw"]),
        ("clock network", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("pads", figures["pad_power_mw"]),
        ("total", figures["power_mw"]),
        ("logic (total less memories)", figures["power_mw"] - figures["macro_power_mw"]),
        ("leakage (inside the groups)", figures["leakage_power_mw"]),
    ]
    notes = [
        f"sign-off report {args.report}: verdict {report.get('verdict')}, release {report.get('release')}",
        f"run: {items.get('total', '?')}; annotated: {items.get('annotated', '?')}",
        f"workload {figures.get('workload_ns', 0):.1f} ns, {figures.get('workload_energy_nj', 0):.1f} nJ",
    ]
    if abs(groups - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        print(table(args.title or "Sign-off power split", split, notes))
        print(f"FAIL  the groups add up to {groups:.4f} mW, the total is {figures['power_mw']:.4f} mW")
        return 1
    print(table(args.title or "Sign-off power split", split, notes))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report", help="read a flow/power_split.tcl report")
    report.add_argument("report")
    report.add_argument("--min-annotated", type=float, default=95.0)
    report.add_argument("--limits", help="the limits file with power.macro_mw")
    report.add_argument("--title")
    signoff = commands.add_parser("signoff", help="read the sign-off command's report.json")
    signoff.add_argument("report")
    signoff.add_argument("--title")
    args = parser.parse_args()
    return command_report(args) if args.command == "report" else command_signoff(args)


if __name__ == "__main__":
    sys.exit(main())
