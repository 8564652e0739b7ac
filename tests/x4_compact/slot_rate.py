#!/usr/bin/env python3
# Rate at fixed texture latencies

import argparse
import re
import shutil
import sys
from pathlib import Path

NUMBER = r"\d+(?:\.\d+)?"
FULL_RATE = {2: 32.0, 4: 16.0}
DRAIN_CYCLES = 20
RATE_GOAL = "16.00"


class Refused(Exception):
    pass


def level_argument(text):
    name, _, lanes = text.partition(":")
    if not name or lanes not in ("2", "4"):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME:LANES with 2 or 4 lanes")
    return name, int(lanes)


def log_path(folder, level, latency, seed):
    return Path(folder) / level / f"latency{latency}_seed{seed}.log"


def figure(lines, name, path):
    values = [line.split()[2:] for line in lines if line.startswith(f"FIGURE {name} ") or line == f"FIGURE {name}"]
    if len(values) != 1:
        raise Refused(f"{path}: {len(values)} lines of FIGURE {name}, expected one")
    if len(values[0]) != 1 or not re.fullmatch(NUMBER, values[0][0]):
        raise Refused(f"{path}: FIGURE {name} has no number: {' '.join(values[0]) or 'empty'}")
    return values[0][0]


# Judge one run
# A run completes with BENCH PASS and exit 0. At four lanes the bench fails
# its own rate check beyond the latency that it hides, so a run whose one
# failure is that check, on the figure that it printed, also completes.
def judge(path, latency, lanes):
    exit_path = path.with_suffix(".exit")
    if not path.is_file():
        raise Refused(f"{path}: no log")
    if not exit_path.is_file():
        raise Refused(f"{exit_path}: no exit status")
    status_text = exit_path.read_text().strip()
    if not status_text.isdigit():
        raise Refused(f"{exit_path}: exit status '{status_text}' is not a number")
    status = int(status_text)
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]

    # Check the latency that the texels saw
    if f"slot latency: every texel after {latency} cycles" not in lines:
        raise Refused(f"{path}: the run was not held at {latency} cycles")
    texels = int(figure(lines, "slot_texels", path))
    shortest = int(figure(lines, "slot_shortest_texel", path))
    if texels == 0:
        raise Refused(f"{path}: no texel returned")
    if shortest < latency + 1:
        raise Refused(f"{path}: a texel came {shortest} cycles after its request, sooner than {latency} + 1")

    # Read the rate
    rate = figure(lines, "cycles_per_quad", path)
    lanes_read = figure(lines, "lanes", path)
    if lanes_read != str(lanes):
        raise Refused(f"{path}: the bench ran {lanes_read} lanes, expected {lanes}")

    # Decide whether the run completed
    passes = lines.count("BENCH PASS")
    fails = lines.count("BENCH FAIL")
    if status == 0 and passes == 1 and fails == 0:
        return float(rate), "pass"
    message = f"the workload takes {rate} cycles a quad, more than {RATE_GOAL}"
    if lanes == 4 and status == 1 and passes == 0 and fails == 1:
        above = lines[lines.index("BENCH FAIL") - 1]
        others = [line for line in lines if "error" in line.lower() and message not in line]
        if re.fullmatch(rf"{NUMBER} ns, cycle \d+: " + re.escape(message), above) and not others:
            return float(rate), "rate check"
    failures = [line for line in lines if re.match(rf"{NUMBER} ns, cycle \d+: ", line)]
    errors = [line for line in lines if "error" in line.lower() and message not in line]
    if errors:
        reason = errors[0]
    elif failures:
        reason = failures[0].split(": ", 1)[1]
    else:
        reason = f"exit {status} with {passes} BENCH PASS and {fails} BENCH FAIL lines"
    raise Refused(f"{path}: the run did not complete: {reason}")


def model(latency, lanes):
    return max(FULL_RATE[lanes], (latency + DRAIN_CYCLES) / 8.0)


def table(folder, levels, latencies, seeds, out=sys.stdout):
    refused = []
    rates = {}
    for name, lanes in levels:
        for latency in latencies:
            for seed in seeds:
                path = log_path(folder, name, latency, seed)
                try:
                    rate, verdict = judge(path, latency, lanes)
                    rates.setdefault((name, latency), []).append(rate)
                    print(f"read  {name}, {latency} cycles, seed {seed}: {rate:.2f} cycles a quad ({verdict})", file=out)
                except Refused as error:
                    refused.append(str(error))
                    print(f"FAIL  {error}", file=out)

    # Print the table
    print(file=out)
    header = ["latency"]
    for name, lanes in levels:
        header += [f"{name} mean", "min", "max"]
    if len(levels) == 2:
        header.append("ratio")
    header.append(f"model at {levels[-1][1]} lanes")
    rows = [header]
    for latency in latencies:
        row = [str(latency)]
        means = []
        for name, lanes in levels:
            values = rates.get((name, latency))
            if values and len(values) == len(seeds):
                means.append(sum(values) / len(values))
                row += [f"{means[-1]:.2f}", f"{min(values):.2f}", f"{max(values):.2f}"]
            else:
                means.append(None)
                row += ["-", "-", "-"]
        if len(levels) == 2:
            row.append(f"{means[0] / means[1]:.2f}" if None not in means else "-")
        row.append(f"{model(latency, levels[-1][1]):.2f}")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)), file=out)
    print(file=out)
    print(f"Cycles a quad over seeds {' '.join(map(str, seeds))}. The model is the full rate or "
          f"(L + {DRAIN_CYCLES}) / 8, whichever is slower.", file=out)
    runs = len(levels) * len(latencies) * len(seeds)
    print(f"{runs - len(refused)} runs read, {len(refused)} refused", file=out)
    return 1 if refused else 0


# Show the check refusing bad runs
# Each case copies a good run and breaks it in one way, and the table of that
# one run must fail. The real run given on the command line was made with no
# latency, so it must fail too.
def selftest(folder, bad_log):
    folder = Path(folder)
    shutil.rmtree(folder / "cases", ignore_errors=True)
    two_lane = [
        "slot latency: every texel after 236 cycles",
        "FIGURE cycles_per_quad 37.31",
        "FIGURE lanes 2",
        "BENCH PASS",
        "FIGURE slot_texels 1024",
        "FIGURE slot_shortest_texel 237",
    ]
    four_lane = [
        "slot latency: every texel after 236 cycles",
        "FIGURE cycles_per_quad 34.06",
        "FIGURE lanes 4",
        "23429.375 ns, cycle 18743: the workload takes 34.06 cycles a quad, more than 16.00",
        "BENCH FAIL",
        "FIGURE slot_texels 4096",
        "FIGURE slot_shortest_texel 237",
    ]

    def edit(lines, old, new):
        return [new if line == old else line for line in lines if not (line == old and new is None)]

    cases = [
        ("two-lane pass", 2, two_lane, 0, True),
        ("four-lane rate check alone", 4, four_lane, 1, True),
        ("no cycles_per_quad", 2, edit(two_lane, "FIGURE cycles_per_quad 37.31", None), 0, False),
        ("cycles_per_quad not a number", 2, edit(two_lane, "FIGURE cycles_per_quad 37.31", "FIGURE cycles_per_quad 3x.31"), 0, False),
        ("cut off by a time-out", 2, two_lane[:3], 124, False),
        ("another failure at four lanes", 4,
         edit(four_lane, four_lane[3], "23429.375 ns, cycle 18743: the workload writes 68 words a wave into one bank, more than 64"), 1, False),
        ("rate check on another figure", 4,
         edit(four_lane, four_lane[3], "23429.375 ns, cycle 18743: the workload takes 30.00 cycles a quad, more than 16.00"), 1, False),
        ("rate check and an error besides", 4, ["Error: texture request to quad slot 3 while 2 of its texels are still out"] + four_lane, 1, False),
        ("rate check at two lanes", 2,
         edit(two_lane, "BENCH PASS", "1.0 ns, cycle 1: the workload takes 37.31 cycles a quad, more than 16.00") + ["BENCH FAIL"], 1, False),
        ("responder not held", 2, edit(two_lane, "FIGURE slot_shortest_texel 237", "FIGURE slot_shortest_texel 25"), 0, False),
        ("pass with a nonzero exit", 2, two_lane, 139, False),
        ("lanes other than the level's", 4, edit(four_lane, "FIGURE lanes 4", "FIGURE lanes 2"), 1, False),
        ("no log", 2, None, 0, False),
        ("real run with no latency", 4, "real", 0, False),
    ]
    failed = 0
    for index, (name, lanes, lines, status, good) in enumerate(cases):
        case = folder / "cases" / f"case{index}"
        path = log_path(case, "level", 236, 1)
        path.parent.mkdir(parents=True)
        if lines == "real":
            shutil.copy(bad_log, path)
            shutil.copy(Path(bad_log).with_suffix(".exit"), path.with_suffix(".exit"))
        elif lines is not None:
            path.write_text("\n".join(lines) + "\n")
            path.with_suffix(".exit").write_text(f"{status}\n")
        with open(case / "table.txt", "w") as out:
            result = table(case, [("level", lanes)], [236], [1], out)
        reason = [line for line in (case / "table.txt").read_text().splitlines() if line.startswith("FAIL")]
        if (result == 0) == good:
            shown = reason[0].split(": ", 1)[1] if reason else "accepted"
            print(f"pass  {name}: {shown}")
        else:
            print(f"FAIL  {name}: {'accepted' if result == 0 else reason[0]}")
            failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("folder")
    table_parser.add_argument("--level", action="append", type=level_argument, required=True)
    table_parser.add_argument("--latencies", type=int, nargs="+", required=True)
    table_parser.add_argument("--seeds", type=int, nargs="+", required=True)
    selftest_parser = commands.add_parser("selftest")
    selftest_parser.add_argument("folder")
    selftest_parser.add_argument("bad_log")
    arguments = parser.parse_args()
    if arguments.command == "table":
        return table(arguments.folder, arguments.level, arguments.latencies, arguments.seeds)
    return selftest(arguments.folder, arguments.bad_log)


if __name__ == "__main__":
    sys.exit(main())
