#!/usr/bin/env python3
# Testbench of a level built over the four-lane slice
# The 1 GHz grade and the compact run the four-lane bench as ECO 1's patch
# makes it, with only its module and design names changed to the level's.

import argparse
import pathlib
import sys

HEADER = "// Renamed for {top} by tests/x4/rename_bench.py, do not edit\n"

# Each rename must match exactly once in the four-lane bench.
RENAMES = [
    ("module shader_slice_x4_tb;", "module {top}_tb;"),
    ("    shader_slice_x4 dut (", "    {top} dut ("),
]
LEVELS = ("shader_slice_x4_1ghz", "shader_slice_x4_compact")


def main():
    parser = argparse.ArgumentParser(description="Give the four-lane bench a level's module and design names.")
    parser.add_argument("--top", required=True, choices=LEVELS, help="level whose names the bench takes")
    parser.add_argument("--source", required=True, help="four-lane bench as ECO 1's patch makes it")
    parser.add_argument("--target", required=True, help="bench to write")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    for old, new in RENAMES:
        new = new.format(top=args.top)
        count = text.count(old)
        if count != 1:
            sys.exit(f"rename_bench: '{old}' stands {count} times in {args.source}, not once")
        text = text.replace(old, new)

    # Keep the derivation's own header lines first
    lines = text.splitlines(keepends=True)
    at = 0
    while at < len(lines) and lines[at].startswith("//"):
        at += 1
    text = "".join(lines[:at]) + HEADER.format(top=args.top) + "".join(lines[at:])

    pathlib.Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.target).write_text(text)
    print(f"rename_bench: wrote {args.target}")


if __name__ == "__main__":
    main()
