#!/usr/bin/env python3
# 1 GHz grade testbench derivation

import argparse
import pathlib
import sys

HEADER = "// Renamed for the 1 GHz grade by tests/x4_1ghz/rename_bench.py, do not edit\n"

# Each rename must match exactly once in the four-lane bench.
RENAMES = [
    ("module shader_slice_x4_tb;", "module shader_slice_x4_1ghz_tb;"),
    ("    shader_slice_x4 dut (", "    shader_slice_x4_1ghz dut ("),
]


def main():
    parser = argparse.ArgumentParser(description="Give the four-lane bench the grade's module and design names.")
    parser.add_argument("--source", required=True, help="four-lane bench as ECO 1's patch makes it")
    parser.add_argument("--target", required=True, help="grade bench to write")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    for old, new in RENAMES:
        count = text.count(old)
        if count != 1:
            sys.exit(f"rename_bench: '{old}' stands {count} times in {args.source}, not once")
        text = text.replace(old, new)

    # Keep the derivation's own header lines first
    lines = text.splitlines(keepends=True)
    at = 0
    while at < len(lines) and lines[at].startswith("//"):
        at += 1
    text = "".join(lines[:at]) + HEADER + "".join(lines[at:])

    pathlib.Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.target).write_text(text)
    print(f"rename_bench: wrote {args.target}")


if __name__ == "__main__":
    main()
