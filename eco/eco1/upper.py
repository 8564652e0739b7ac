#!/usr/bin/env python3
# Upper-layer wiring of the changed nets

import argparse
import re
import sys

UPPER_LAYERS = ("M5", "M6", "M7", "M8", "M9")
UPPER_VIAS = ("VIA45", "VIA56", "VIA67", "VIA78", "VIA89")


def upper_lines(path, names):
    """Return, by net, the base's wiring lines on M5 and above, V4 vias included."""
    wanted = set(names)
    kept = {name: [] for name in names}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"NETS \d+ ;", line):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = line.split()[1]
                continue
            if name not in wanted:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*?)\s*;?\s*$", line)
            if not match:
                continue
            layer, rest = match.groups()
            via = rest.split()[-1] if rest.split() else ""
            if layer in UPPER_LAYERS or via.startswith(UPPER_VIAS):
                kept[name].append(f"NEW {layer} {rest}")
    return kept


def points(text):
    """Read the points of a path, with '*' taking the last coordinate."""
    result = []
    last_x = last_y = None
    for group in re.findall(r"\(([^)]*)\)", text):
        values = group.split()
        x = last_x if values[0] == "*" else int(values[0])
        y = last_y if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        result.append((x, y, extension))
        last_x, last_y = x, y
    return result


def main():
    parser = argparse.ArgumentParser(description="List the base's upper-layer wiring of the changed nets.")
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--tcl", required=True, help="anchors for the routing session")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    kept = upper_lines(arguments.base, names)

    # Anchor each V4 via
    # Its M4 pad becomes a pin of the net in the routing session, so that the
    # new wiring below M5 reaches the kept wires and no other net's new wiring
    # runs over the pad. A piece with two V4 vias then closes a loop.
    anchors = 0
    with open(arguments.tcl, "w") as handle:
        handle.write("# Anchors of the kept upper-layer wiring, written by eco/eco1/upper.py\n")
        for name, lines in kept.items():
            for line in lines:
                words = line.split()
                if words[-1].startswith("VIA45"):
                    (x, y, _), = points(line)
                    handle.write(f"lappend ::eco1_anchors [list {{{name}}} {words[-1]} {x} {y}]\n")
                    anchors += 1
    nets = sum(1 for lines in kept.values() if lines)
    shapes = sum(len(lines) for lines in kept.values())
    print(f"upper: {nets} changed nets keep {shapes} wires and vias on M5 and above, {anchors} V4 anchors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
