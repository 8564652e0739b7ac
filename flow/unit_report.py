#!/usr/bin/env python3
# Placement by unit

import argparse
import collections
import glob
import os
import re
import sys

# Units by the first level of the instance name, as in the pictures
UNITS = [
    ("scheduler", ["u_scheduler"]),
    ("scalar unit", ["u_scalar"]),
    ("texture unit", ["u_texture"]),
    ("attribute loader", ["u_loader"]),
    ("exporter", ["u_exporter"]),
    ("ring and configuration", ["u_ring_node", "u_word_sync", "u_config_regs", "u_ring_reset", "u_core_reset"]),
]
WRAPPER = "u_slice"
BAND_UNITS = ["texture unit", "attribute loader"]
BANK_MASTER = "fakeregfile_128x64"
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Cells that the layout adds outside every unit, by name
ADDED = [
    ("clock tree", re.compile(r"clkbuf_")),
    ("hold buffers", re.compile(r"(hold|porthold)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew)\d+$")),
]

SHOWN_GROUPS = 12


class DefError(Exception):
    pass


def log(message):
    print(f"unit_report: {message}", flush=True)


def read_macro_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# Read the placed components
# Reading stops at the end of the components, so the nets of a routed DEF
# are never parsed.
def read_def(path):
    design = {"units": None, "die": None, "components": []}
    declared = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise DefError(f"{path}:{number}: the die area is not a rectangle")
                design["die"] = numbers
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                read_components(lines, design["components"], path)
                break
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA statement")
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if len(design["components"]) != declared:
        raise DefError(f"{path}: {declared} components declared, {len(design['components'])} read")
    return design


def read_components(lines, components, path):
    statement = []
    for line in lines:
        if line.startswith("END COMPONENTS"):
            if statement:
                raise DefError(f"{path}: unterminated component {' '.join(statement[:3])}")
            return
        statement.extend(line.split())
        if not statement or statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise DefError(f"{path}: cannot read component statement {' '.join(statement[:6])}")
        placed = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
        if not placed or statement[placed[0] + 1] != "(":
            raise DefError(f"{path}: component {statement[1]} is not placed")
        at = placed[0]
        name = statement[1].replace("\\", "")
        components.append((name, statement[2], int(statement[at + 2]), int(statement[at + 3])))
        statement = []
    raise DefError(f"{path}: no END COMPONENTS")


# Split a name below the wrapper
# The four-lane top wraps the slice as u_slice, so that level is skipped.
def levels(name):
    parts = name.split(".")
    if parts[0] == WRAPPER and len(parts) > 1:
        parts = parts[1:]
    return parts


def unit_of(name):
    parts = levels(name)
    first = parts[0]
    lane = re.fullmatch(r"g_lane\[(\d+)\]", first)
    if lane and len(parts) > 1:
        return f"lane {lane.group(1)}"
    for unit, prefixes in UNITS:
        if len(parts) > 1 and first in prefixes:
            return unit

    # Name the copies of split clock gates by the gate's own unit
    # Their names are flattened with underscores (u_slice_u_texture_..._clone).
    flat = re.sub(rf"^{WRAPPER}_", "", name)
    lane = re.match(r"g_lane_(\d+)_", flat)
    if lane:
        return f"lane {lane.group(1)}"
    for unit, prefixes in UNITS:
        if any(flat.startswith(prefix + "_") for prefix in prefixes):
            return unit

    for group, pattern in ADDED:
        if pattern.match(name):
            return group
    if len(parts) == 1 or re.fullmatch(r"_\d+_", parts[-1]):
        return "top-level logic"
    return "other"


# Name the register group or submodule of a unit's cell
# A register of a two-dimensional array keeps its first index, which for the
# write queues is the bank.
def group_of(name):
    parts = levels(name)[1:]
    if not parts:
        return "(clock gate copies)"
    if len(parts) > 1:
        return parts[0]
    leaf = parts[0].split("$")[0]
    if re.fullmatch(r"_\d+_", leaf):
        return "(logic)"
    if leaf == "clockgate":
        return "(clock gates)"
    match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[\d+\])*)", leaf)
    if not match:
        return leaf
    indices = re.findall(r"\[\d+\]", match.group(2))
    return match.group(1) + (indices[0] if len(indices) > 1 else "")


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def sort_key(unit):
    order = [unit for unit, _ in UNITS]
    if unit.startswith("lane "):
        return (1, int(unit.split()[1]))
    if unit in order:
        return (0, order.index(unit))
    return (2, unit)


def main():
    parser = argparse.ArgumentParser(description="Report where each unit is placed in a DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files of the memories (default: the platform's fake*.lef)")
    arguments = parser.parse_args()

    # Find the memory LEFs
    lef_paths = arguments.lef
    if not lef_paths:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                   "platforms", "asap7")
        lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
    if not lef_paths:
        sys.exit("unit_report: no memory LEF found; give --lef")
    sizes = read_macro_sizes(lef_paths)

    # Read the layout
    log(f"reading {arguments.def_path}")
    try:
        design = read_def(arguments.def_path)
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"unit_report: {error}")
    scale = design["units"]
    die = [value / scale for value in design["die"]]
    log(f"design {design.get('name', '?')}, die {die[2] - die[0]:.2f} um by {die[3] - die[1]:.2f} um, "
        f"{len(design['components'])} components")

    # Separate memories, physical cells and logic cells
    memories = []
    cells = collections.defaultdict(list)
    physical = 0
    for name, master, x, y in design["components"]:
        if master in sizes:
            width, height = sizes[master]
            memories.append((name, master, x / scale, y / scale, width, height))
        elif PHYSICAL_ONLY.search(master):
            physical += 1
        else:
            cells[unit_of(name)].append((name, x / scale, y / scale))
    unknown = sorted({master for _, master, _, _ in design["components"]
                      if master.startswith("fake") and master not in sizes})
    if unknown:
        sys.exit(f"unit_report: no LEF size for {', '.join(unknown)}")
    log(f"{sum(len(members) for members in cells.values())} logic cells, {physical} taps and fill, "
        f"{len(memories)} memories")

    # Report the memories
    print()
    print(f"{'memory':<48} {'master':<20} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}")
    for name, master, x, y, width, height in sorted(memories, key=lambda memory: (memory[3], memory[2])):
        print(f"{name:<48} {master:<20} {x:8.2f} {y:8.2f} {x + width:8.2f} {y + height:8.2f}")

    # Find the band of the bank pairs
    banks = sorted((memory for memory in memories if memory[1] == BANK_MASTER), key=lambda memory: memory[2])
    if not banks:
        sys.exit(f"unit_report: no {BANK_MASTER} in the layout")
    band_top = max(y + height for _, _, _, y, _, height in banks)
    band_west = banks[0][2]
    band_east = max(x + width for _, _, x, _, width, _ in banks)
    log(f"bank band: {len(banks)} banks, y below {band_top:.2f} um, x {band_west:.2f} to {band_east:.2f} um")

    # Report each unit
    # The box holds the middle 80% of the cell origins on each axis.
    print()
    print(f"{'unit':<24} {'cells':>7} {'centroid x':>11} {'y':>7}   {'middle 80% x':>17} {'y':>15}")
    for unit in sorted(cells, key=sort_key):
        members = cells[unit]
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        print(f"{unit:<24} {len(members):>7} {sum(xs) / len(xs):11.1f} {sum(ys) / len(ys):7.1f}   "
              f"{percentile(xs, 0.1):7.1f} to {percentile(xs, 0.9):5.1f} {percentile(ys, 0.1):5.1f} to "
              f"{percentile(ys, 0.9):5.1f}")

    # Report the parts of each lane
    parts = collections.defaultdict(list)
    for unit in cells:
        if unit.startswith("lane "):
            for name, x, y in cells[unit]:
                levels_below = levels(name)
                part = levels_below[2] if len(levels_below) > 3 and levels_below[1] == "u_lane" else "(other)"
                parts[(unit, re.sub(r"\[\d+\]", "", part))].append((x, y))
    # Fold parts of a few cells, such as the lane's own clock gate, into the rest
    for (unit, part) in [key for key, points in parts.items() if len(points) < 10 and key[1] != "(other)"]:
        parts[(unit, "(other)")].extend(parts.pop((unit, part)))
    print()
    print(f"{'lane part':<24} {'cells':>7} {'centroid x':>11} {'y':>7}   {'middle 80% x':>17} {'y':>15}"
          f"   {'in band':>7}")
    for (unit, part), points in sorted(parts.items(), key=lambda item: (sort_key(item[0][0]), item[0][1])):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        print(f"{unit + ' ' + part:<24} {len(points):>7} {sum(xs) / len(xs):11.1f} {sum(ys) / len(ys):7.1f}   "
              f"{percentile(xs, 0.1):7.1f} to {percentile(xs, 0.9):5.1f} {percentile(ys, 0.1):5.1f} to "
              f"{percentile(ys, 0.9):5.1f}   {sum(1 for y in ys if y < band_top):>7}")

    # Name the stretches of the band
    # A stretch lies between two neighboring banks, and a pair's channel is the
    # stretch between its two banks.
    def bank_label(name):
        match = re.search(r"g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]", name)
        return f"L{match.group(1)}B{match.group(2)}" if match else name

    stretches = [(band_west - 1e9, band_west, "west of the banks")]
    for left, right in zip(banks, banks[1:]):
        stretches.append((left[2] + left[4], right[2], f"{bank_label(left[0])}-{bank_label(right[0])}"))
    stretches.append((band_east, band_east + 1e9, "east of the banks"))

    def stretch_of(x):
        for low, high, label in stretches:
            if low <= x < high:
                return label
        return "over a bank"

    # Report the band cells of the texture unit and the loader
    for unit in BAND_UNITS:
        members = cells.get(unit, [])
        inside = [(name, x) for name, x, y in members if y < band_top]
        print()
        print(f"{unit}: {len(inside)} of {len(members)} cells below y = {band_top:.2f} um")
        if not inside:
            continue
        by_stretch = collections.Counter(stretch_of(x) for _, x in inside)
        print("  by stretch: " + ", ".join(f"{label} {count}" for label, count in
                                            sorted(by_stretch.items(), key=lambda item: -item[1])))
        by_group = collections.Counter(group_of(name) for name, _ in inside)
        totals = collections.Counter(group_of(name) for name, _, _ in members)
        places = collections.defaultdict(collections.Counter)
        for name, x in inside:
            places[group_of(name)][stretch_of(x)] += 1
        shown = by_group.most_common(SHOWN_GROUPS)
        print(f"  {'group':<36} {'in band':>7} {'of':>6}   mostly in")
        for group, count in shown:
            label, most = places[group].most_common(1)[0]
            print(f"  {group:<36} {count:>7} {totals[group]:>6}   {label} ({most})")
        rest = sum(by_group.values()) - sum(count for _, count in shown)
        if rest:
            print(f"  {'(' + str(len(by_group) - len(shown)) + ' other groups)':<36} {rest:>7}")

    log("done")


if __name__ == "__main__":
    main()
