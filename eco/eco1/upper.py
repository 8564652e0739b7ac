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


VIA_LAYERS = {"VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"),
              "VIA89": ("M8", "M9")}


def components(lines):
    """Group a net's kept wiring into pieces that touch, by shared points on a layer."""
    elements = []
    for line in lines:
        words = line.split()
        layer = words[1]
        path = points(line)
        if words[-1].startswith(UPPER_VIAS):
            x, y, _ = path[0]
            layers = VIA_LAYERS[words[-1][:5]]
            elements.append(("via", words[-1], [(x, y, layers[0]), (x, y, layers[1])]))
        elif "RECT" in words:
            x, y, _ = path[0]
            elements.append(("rect", None, [(x, y, layer)]))
        else:
            elements.append(("wire", None, [(x, y, layer) for x, y, _ in path]))

    def touches(first, second):
        for x, y, layer in first[2]:
            if second[0] == "wire":
                (x1, y1, wire_layer), (x2, y2, _) = second[2][0], second[2][-1]
                if wire_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                    return True
            elif (x, y, layer) in second[2]:
                return True
        return False

    parent = list(range(len(elements)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if touches(elements[first], elements[second]) or touches(elements[second], elements[first]):
                parent[root(first)] = root(second)
    groups = {}
    for index, element in enumerate(elements):
        groups.setdefault(root(index), []).append(element)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser(description="List the base's upper-layer wiring of the changed nets.")
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--tcl", required=True, help="anchors for the routing session")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    kept = upper_lines(arguments.base, names)

    # Anchor each piece of kept wiring at one of its V4 vias
    # The via's M4 pad becomes a pin of the net in the routing session, so
    # that the new wiring below M5 reaches the piece. One anchor a piece keeps
    # the net free of loops.
    anchors = 0
    with open(arguments.tcl, "w") as handle:
        handle.write("# Anchors of the kept upper-layer wiring, written by eco/eco1/upper.py\n")
        for name, lines in kept.items():
            for piece in components(lines):
                vias = [element for element in piece if element[0] == "via" and element[1].startswith("VIA45")]
                if not vias:
                    sys.exit(f"upper: a piece of {name}'s wiring on M5 and above has no V4 via")
                x, y, _ = vias[0][2][0]
                handle.write(f"lappend ::eco1_anchors [list {{{name}}} {vias[0][1]} {x} {y}]\n")
                anchors += 1
    nets = sum(1 for lines in kept.values() if lines)
    shapes = sum(len(lines) for lines in kept.values())
    print(f"upper: {nets} changed nets keep {shapes} wires and vias on M5 and above, {anchors} V4 anchors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
