#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import glob
import os
import re
import sys

import compare_outline

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Outlines fixed at each level's RTL freeze, die and core in um
FROZEN_OUTLINES = {
    "shader_slice": ((186.57, 125.82), (182.25, 121.5)),
    "shader_slice_x4": ((196.29, 132.3), (191.97, 127.98)),
    "shader_slice_x4_1ghz": ((196.29, 132.3), (191.97, 127.98)),
    "shader_slice_x4_compact": ((186.57, 125.82), (182.25, 121.5)),
}
ASPECT_RATIO = 1.5
TARGET_UTIL = 54.0
UTIL_TOLERANCE = 2.0
MIN_CHANNEL = 15.0
TOP_SIGNAL_LAYER = 7
CHAIN_COUNT = 8
RING_CHAIN = 7
CHAIN_BALANCE = 0.01
SLVT_LIMIT = 25.0

# Utilization targets of levels whose outline was not sized for 54%
# The compact fills the two-lane core at about 60%, so it is held to its own
# start. The denser start is the level's choice for area, and the 54% rule
# fixed only the outlines that were sized from their netlist.
LEVEL_TARGET_UTIL = {"shader_slice_x4_compact": 60.0}

# Reference tables of the levels that take another level's place in the array
TWO_LANE_REFERENCE = {"shader_slice_x4_compact": "tests/x4_compact/two_lane_outline.txt"}

PIN_SIDES = [
    ("tex_req_", "north"),
    ("tex_rsp_", "north"),
    ("clk", "north"),
    ("attr_", "west"),
    ("ring_", "west"),
    ("exp_", "east"),
    ("rst_n", "south"),
    ("scan_", "south"),
]

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Settings that a level reads after the common ones
LEVEL_SETTINGS = {
    "shader_slice_x4": ["flow/settings_x4.tcl"],
    "shader_slice_x4_1ghz": ["flow/settings_x4.tcl", "flow/settings_x4_1ghz.tcl"],
    "shader_slice_x4_compact": ["flow/settings_x4.tcl", "flow/settings_x4_compact.tcl"],
}

MIRRORED = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class CheckError(Exception):
    pass


def read_text(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        return handle.read()


# Read the layout settings
# A later file overrides an earlier one, and may unset a setting.
def read_settings(paths):
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        unset = re.match(r"unset\s+(.*)$", lines[index])
        if unset:
            for name in unset.group(1).split():
                settings.pop(name, None)
        match = re.match(r"set\s+(\w+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        name, value = match.group(1), match.group(2).strip()
        while value.count("{") > value.count("}") and index < len(lines):
            value += " " + lines[index].strip()
            index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].strip()
        settings[name] = value


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"flow settings have no '{name}'")
    try:
        return kind(settings[name])
    except ValueError:
        raise CheckError(f"setting '{name}' is '{settings[name]}', not a {kind.__name__}")


# Read cell sizes and macro pin sides from the LEF files
def read_lefs(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir or "", "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    masters = {}
    for path in files:
        name = None
        pin = None
        signal = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters.setdefault(name, {"size": None, "class": "", "pin_x": []})
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                signal = True
            elif words[0] == "USE" and pin is not None:
                signal = words[1] not in ("POWER", "GROUND")
            elif words[0] == "RECT" and pin is not None and signal:
                masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


# Read the parts of a DEF that the checks use
def read_def(path):
    layout = {
        "path": path, "units": None, "die": None, "rows": [], "components": [],
        "pins": {}, "blockages": [], "net_layers": {}, "routed_nets": 0,
    }
    section = None
    pin = None
    blockage = False
    with_wire = False
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                section = None
                continue
            if section is None:
                if keyword in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = keyword
                elif keyword == "UNITS":
                    layout["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif keyword == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11])
                    layout["rows"].append((x, y, x + count_x * max(step_x, 1), count_y))
                continue
            if section == "COMPONENTS" and keyword == "-":
                match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                placed = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                layout["components"].append((unescape(words[1]), words[2], placed))
            elif section == "PINS":
                if keyword == "-":
                    pin = {"name": unescape(words[1]), "use": "SIGNAL", "location": None}
                    if "USE" in words:
                        pin["use"] = words[words.index("USE") + 1]
                    layout["pins"][pin["name"]] = pin
                if pin is None:
                    continue
                match = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match and pin["location"] is None:
                    pin["location"] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "BLOCKAGES":
                if "PLACEMENT" in words:
                    blockage = True
                elif keyword == "-":
                    blockage = False
                match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and blockage:
                    layout["blockages"].append(tuple(int(value) for value in match.groups()))
            elif section == "NETS":
                if keyword == "-":
                    with_wire = False
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|RECT|VIRTUAL)\s+(\w+)", line):
                    layout["net_layers"][layer] = layout["net_layers"].get(layer, 0) + 1
                    if not with_wire:
                        layout["routed_nets"] += 1
                        with_wire = True
    if layout["units"] is None or layout["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not layout["components"]:
        raise CheckError(f"{path} has no components")
    return layout


class Design:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cache = {}

    def get(self, name, loader):
        if name not in self.cache:
            print(f"reading {name}")
            try:
                self.cache[name] = (loader(), None)
            except CheckError as error:
                self.cache[name] = (None, str(error))
            except (ValueError, IndexError) as error:
                self.cache[name] = (None, f"cannot parse {name}: {error}")
        value, error = self.cache[name]
        if error:
            raise CheckError(error)
        return value

    @property
    def settings(self):
        return self.get(" and ".join(self.arguments.settings), lambda: read_settings(self.arguments.settings))

    @property
    def lefs(self):
        return self.get(self.arguments.lef_dir or "the LEF folder", lambda: read_lefs(self.arguments.lef_dir))

    @property
    def layout(self):
        return self.get(self.arguments.def_file, lambda: read_def(self.arguments.def_file))

    @property
    def floorplan(self):
        return self.get(self.arguments.floorplan_def, lambda: read_def(self.arguments.floorplan_def))

    @property
    def chains(self):
        return self.get(self.arguments.chains, lambda: read_chains(self.arguments.chains))


def core_box(design, layout):
    margin = round(setting(design.settings, "core_margin", float) * layout["units"])
    x0, y0, x1, y1 = layout["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def master_size(design, master):
    lef = design.lefs.get(master)
    if lef is None or lef["size"] is None:
        raise CheckError(f"no LEF size for {master}")
    return lef["size"]


def box_of(design, layout, component):
    name, master, placed = component
    if placed is None:
        raise CheckError(f"{name} is not placed")
    width, height = master_size(design, master)
    units = layout["units"]
    width, height = round(width * units), round(height * units)
    if placed[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (placed[0], placed[1], placed[0] + width, placed[1] + height)


def row_height(design, layout):
    return round(master_size(design, setting(design.settings, "tap_cell"))[1] * layout["units"])


def utilization(design, layout):
    x0, y0, x1, y1 = core_box(design, layout)
    core_area = (x1 - x0) * (y1 - y0) / layout["units"] ** 2
    used = 0.0
    for _, master, _ in layout["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = master_size(design, master)
        used += width * height
    return 100.0 * used / core_area


def um(value, layout):
    return value / layout["units"]


def instances_of(layout, master):
    return sorted((component for component in layout["components"] if component[1] == master),
                  key=lambda component: (component[2] or (0, 0))[0])


# Outline
def check_outline(design):
    layout = design.layout
    if "die_width" not in design.settings:
        return check_sized_outline(design)
    if design.arguments.top not in FROZEN_OUTLINES:
        raise CheckError(f"settings give a die for {design.arguments.top}, which has no frozen outline")
    die_size, core_size = FROZEN_OUTLINES[design.arguments.top]
    pinned = (setting(design.settings, "die_width", float), setting(design.settings, "die_height", float))
    if pinned != die_size:
        raise CheckError(f"settings give a die of {pinned[0]} x {pinned[1]} um, the specification "
                         f"{die_size[0]} x {die_size[1]} um")
    die = tuple(um(value, layout) for value in layout["die"])
    x0, y0, x1, y1 = core_box(design, layout)
    width, height = um(x1 - x0, layout), um(y1 - y0, layout)
    detail = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um")
    if die[0] != 0 or die[1] != 0 or abs(die[2] - die_size[0]) > 5e-4 or abs(die[3] - die_size[1]) > 5e-4:
        raise CheckError(detail + f", not the frozen die of {die_size[0]} x {die_size[1]} um")
    if abs(width - core_size[0]) > 5e-4 or abs(height - core_size[1]) > 5e-4:
        raise CheckError(detail + f", not the frozen core of {core_size[0]} x {core_size[1]} um")
    for row_x0, row_y0, row_x1, _ in layout["rows"]:
        if row_x0 < x0 or row_x1 > x1 or row_y0 < y0 or row_y0 >= y1:
            raise CheckError(f"a row at ({um(row_x0, layout)}, {um(row_y0, layout)}) lies outside the core")
    return detail


# Outline before the RTL freeze
# The core is a 3:2 rectangle sized from the netlist: its height in whole rows
# and its width the nearest site to 1.5 times that.
def check_sized_outline(design):
    layout = design.layout
    ratio = setting(design.settings, "aspect_ratio", float)
    if abs(ratio - ASPECT_RATIO) > 1e-6:
        raise CheckError(f"settings give aspect_ratio {ratio}, the specification 3:2")
    step_x = setting(design.settings, "size_step_x", float)
    step_y = setting(design.settings, "size_step_y", float)
    die = tuple(um(value, layout) for value in layout["die"])
    x0, y0, x1, y1 = core_box(design, layout)
    width, height = um(x1 - x0, layout), um(y1 - y0, layout)
    detail = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um "
              f"({width / height:.3f} wide to high), sized from the netlist")
    if die[0] != 0 or die[1] != 0:
        raise CheckError(detail + ", not at the origin")
    if abs(height / step_y - round(height / step_y)) > 1e-3:
        raise CheckError(detail + f", the height is not a multiple of {step_y} um")
    wanted = round(height * ratio / step_x) * step_x
    if abs(width - wanted) > 5e-4:
        raise CheckError(detail + f", not the 3:2 width of {wanted:.3f} um")
    for row_x0, row_y0, row_x1, _ in layout["rows"]:
        if row_x0 < x0 or row_x1 > x1 or row_y0 < y0 or row_y0 >= y1:
            raise CheckError(f"a row at ({um(row_x0, layout)}, {um(row_y0, layout)}) lies outside the core")
    return detail


# Utilization at the floorplan
# A frozen outline only reports the utilization. Before the freeze the core
# is sized for the target, which bounds it.
def check_utilization(design):
    at_floorplan = utilization(design, design.floorplan)
    taps = sum(1 for component in design.floorplan["components"] if component[1].startswith("TAPCELL"))
    stage = os.path.basename(design.layout["path"])
    if design.arguments.top in LEVEL_TARGET_UTIL:
        target = LEVEL_TARGET_UTIL[design.arguments.top]
        detail = (f"{at_floorplan:.1f}% at the floorplan with {taps} taps, the level's own target {target:.0f} +/- "
                  f"{UTIL_TOLERANCE:.0f} points; {utilization(design, design.layout):.1f}% in {stage}")
        if abs(at_floorplan - target) > UTIL_TOLERANCE:
            raise CheckError(detail)
        return detail
    if "die_width" in design.settings:
        return (f"{at_floorplan:.1f}% at the floorplan with {taps} taps; "
                f"{utilization(design, design.layout):.1f}% in {stage}")
    target = 100.0 * setting(design.settings, "target_util", float)
    if abs(target - TARGET_UTIL) > 1e-6:
        raise CheckError(f"settings give target_util {target:.1f}%, the specification {TARGET_UTIL:.0f}%")
    detail = (f"{at_floorplan:.1f}% at the floorplan with {taps} taps, target {TARGET_UTIL:.0f} +/- "
              f"{UTIL_TOLERANCE:.0f} points; {utilization(design, design.layout):.1f}% in {stage}")
    if abs(at_floorplan - TARGET_UTIL) > UTIL_TOLERANCE:
        raise CheckError(detail)
    return detail


def bank_pairs(design):
    layout = design.layout
    master = setting(design.settings, "bank_master")
    banks = instances_of(layout, master)
    if len(banks) != 8:
        raise CheckError(f"{len(banks)} instances of {master}, expected 8")
    return [(banks[index], banks[index + 1]) for index in range(0, 8, 2)]


def pin_side(design, component):
    _, master, placed = component
    width, _ = master_size(design, master)
    pins = design.lefs[master]["pin_x"]
    if not pins:
        raise CheckError(f"{master} has no signal pins in its LEF")
    west = sum(pins) / len(pins) < width / 2
    if placed[2] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


# Banks along the south edge
# A macro counts as flush with an edge when no row fits between them, because
# the flow moves each macro by up to a track to put its pins on the tracks.
def check_banks_south(design):
    layout = design.layout
    _, y0, _, _ = core_box(design, layout)
    away = []
    for pair in bank_pairs(design):
        for bank in pair:
            gap = box_of(design, layout, bank)[1] - y0
            if gap < 0 or gap >= row_height(design, layout):
                away.append(f"{bank[0]} at y = {um(bank[2][1], layout):.3f} um")
    if away:
        raise CheckError("not flush with the south core edge: " + "; ".join(away))
    return f"8 banks flush with the south core edge at y = {um(y0, layout):.3f} um"


# Bank orientation
def check_bank_orientation(design):
    faults = []
    for pair in bank_pairs(design):
        for bank, orient, side in ((pair[0], "MY", "east"), (pair[1], "R0", "west")):
            placed = MIRRORED.get(bank[2][2], bank[2][2])
            facing = pin_side(design, bank)
            if placed != orient or facing != side:
                faults.append(f"{bank[0]} is {placed} with its pins {facing}, expected {orient} with pins {side}")
    if faults:
        raise CheckError("; ".join(faults))
    return "each pair's left bank MY and right bank R0, pins facing the channel"


# Bank channels
def check_bank_channels(design):
    layout = design.layout
    channels = []
    for left, right in bank_pairs(design):
        channels.append(um(box_of(design, layout, right)[0] - box_of(design, layout, left)[2], layout))
    detail = "channels " + ", ".join(f"{channel:.3f}" for channel in channels) + f" um, at least {MIN_CHANNEL:.0f}"
    if min(channels) < MIN_CHANNEL:
        raise CheckError(detail)
    return detail


# Bank pairs back to back
def check_bank_pairs(design):
    layout = design.layout
    halo = setting(design.settings, "macro_halo", float)
    pairs = bank_pairs(design)
    gaps = []
    for (_, right), (left, _) in zip(pairs, pairs[1:]):
        gap = um(box_of(design, layout, left)[0] - box_of(design, layout, right)[2], layout)
        gaps.append(gap)
        if pin_side(design, right) != "west" or pin_side(design, left) != "east":
            raise CheckError(f"pins face the gap between {right[0]} and {left[0]}")
    detail = "gaps between pairs " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {2 * halo:.2f}"
    if min(gaps) < 0 or max(gaps) > 2 * halo:
        raise CheckError(detail)
    return detail


# Staging memory and program store
def check_north_memories(design):
    layout = design.layout
    _, y0, _, y1 = core_box(design, layout)
    middle = (y0 + y1) / 2
    staging_master = setting(design.settings, "staging_master")
    program_master = setting(design.settings, "program_master")
    staging = instances_of(layout, staging_master)
    program = instances_of(layout, program_master)
    if len(staging) != 1 or len(program) != 1:
        raise CheckError(f"{len(staging)} {staging_master} and {len(program)} {program_master}, expected one each")
    faults = []
    channel = round(setting(design.settings, "north_macro_channel", float) * layout["units"])
    staging_box = box_of(design, layout, staging[0])
    # The memory may stand up to one pin track above the channel's edge,
    # where placing its pins on track rounded it up.
    track = round(float(setting(design.settings, "pin_tracks").strip("{}").split()[1]) * layout["units"])
    if not -track <= y1 - channel - staging_box[3] < row_height(design, layout):
        faults.append(f"staging memory top at {um(staging_box[3], layout):.3f} um, core top at {um(y1, layout):.3f} um "
                      f"less a channel of {um(channel, layout):.3f} um")
    program_box = box_of(design, layout, program[0])
    if program_box[1] < middle:
        faults.append(f"program store bottom at {um(program_box[1], layout):.3f} um, below the middle "
                      f"{um(middle, layout):.3f} um")
    if faults:
        raise CheckError("; ".join(faults))
    return (f"staging memory top {um(y1 - staging_box[3], layout):.3f} um from the north edge "
            f"(channel {um(channel, layout):.3f} um), "
            f"program store from y = {um(program_box[1], layout):.3f} um in the north half")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered(box, blockages):
    return any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in blockages)


# Placement keep-outs around the macros
def check_keepouts(design):
    layout = design.layout
    halo = round(setting(design.settings, "macro_halo", float) * layout["units"])
    height = row_height(design, layout)
    zones = []
    for component in layout["components"]:
        if design.lefs.get(component[1], {}).get("class", "").startswith("BLOCK"):
            x0, y0, x1, y1 = box_of(design, layout, component)
            zones.append((component[0], (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    if not zones:
        raise CheckError("no macros found")
    rows = 0
    for x0, y0, x1, count_y in layout["rows"]:
        row = (x0, y0, x1, y0 + count_y * height)
        for _, zone in zones:
            if overlap(row, zone):
                clipped = (max(row[0], zone[0]), max(row[1], zone[1]), min(row[2], zone[2]), min(row[3], zone[3]))
                if not covered(clipped, layout["blockages"]):
                    rows += 1
    cells = []
    for component in layout["components"]:
        if component[2] is None or design.lefs.get(component[1], {}).get("class", "").startswith("BLOCK"):
            continue
        box = box_of(design, layout, component)
        for name, zone in zones:
            if overlap(box, zone):
                cells.append(f"{component[0]} near {name}")
    detail = f"{rows} row segments and {len(cells)} cells within {um(halo, layout):.2f} um of {len(zones)} macros"
    if rows or cells:
        raise CheckError(detail + ("; " + "; ".join(cells[:3]) if cells else ""))
    return detail


def wanted_side(name):
    for prefix, side in PIN_SIDES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return side
    return None


# Pin sides by prefix
def check_pin_sides(design):
    layout = design.layout
    x0, y0, x1, y1 = layout["die"]
    tolerance = layout["units"] // 2
    faults = []
    counts = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = wanted_side(name)
        if wanted is None:
            faults.append(f"{name} has no side")
            continue
        if pin["location"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, _ = pin["location"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > tolerance:
            faults.append(f"{name} is not on an edge")
        elif side != wanted:
            faults.append(f"{name} is on the {side} edge, expected {wanted}")
        else:
            counts[side] = counts.get(side, 0) + 1
    if faults:
        raise CheckError(f"{len(faults)} misplaced: " + "; ".join(faults[:5]))
    return ", ".join(f"{counts.get(side, 0)} {side}" for side in ("north", "west", "east", "south"))


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


# Routing layers
def check_routing_layers(design):
    faults = []
    for name in ("signal_layers", "clock_layers"):
        value = setting(design.settings, name)
        match = re.fullmatch(r"(M\d+)-(M\d+)", value)
        if not match:
            raise CheckError(f"setting {name} is '{value}', not a range such as M2-M7")
        low, high = layer_number(match.group(1)), layer_number(match.group(2))
        if low < 1 or high > TOP_SIGNAL_LAYER or low > high:
            faults.append(f"{name} {value} leaves M1 to M{TOP_SIGNAL_LAYER}")
    layout = design.layout
    high_layers = {}
    for layer, count in layout["net_layers"].items():
        number = layer_number(layer)
        if number > TOP_SIGNAL_LAYER or (layer.startswith("V") and number == TOP_SIGNAL_LAYER):
            high_layers[layer] = count
    if high_layers:
        faults.append("signal wires on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(high_layers.items())))
    if faults:
        raise CheckError("; ".join(faults))
    if layout["routed_nets"] == 0:
        return f"settings within M1 to M{TOP_SIGNAL_LAYER}; {os.path.basename(layout['path'])} has no signal wires yet"
    return f"settings and {layout['routed_nets']} routed nets within M1 to M{TOP_SIGNAL_LAYER}"


# Read the chain report of the scan stitching
def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckError(f"{path} line {number} is not 'chain clock position instance'")
        chain = chains.setdefault(int(words[0]), {"clocks": set(), "flops": []})
        chain["clocks"].add(words[1])
        if int(words[2]) != len(chain["flops"]):
            raise CheckError(f"{path} line {number}: chain {words[0]} position {words[2]} out of order")
        chain["flops"].append(words[3])
    return chains


# Chain count and clocks
def check_chain_clocks(design):
    chains = design.chains
    core_chains = setting(design.settings, "core_chains", int)
    if core_chains != CHAIN_COUNT - 1:
        raise CheckError(f"settings give {core_chains} core chains, expected {CHAIN_COUNT - 1}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    faults = []
    for number, chain in sorted(chains.items()):
        clock = "ring_clk" if number == RING_CHAIN else "clk"
        if chain["clocks"] != {clock}:
            faults.append(f"chain {number} on {', '.join(sorted(chain['clocks']))}, expected {clock}")
    if faults:
        raise CheckError("; ".join(faults))
    return f"{CHAIN_COUNT} chains, 0 to {RING_CHAIN - 1} on clk and {RING_CHAIN} on ring_clk"


# Every scan flip-flop in exactly one chain
def check_chain_members(design):
    scan_flops = {name for name, master, _ in design.layout["components"] if master.startswith("SDF")}
    plain_flops = [name for name, master, _ in design.layout["components"] if master.startswith(("DFF", "DHL", "DLL"))]
    seen = {}
    for chain in design.chains.values():
        for flop in chain["flops"]:
            seen[flop] = seen.get(flop, 0) + 1
    twice = sorted(flop for flop, count in seen.items() if count > 1)
    missing = sorted(scan_flops - set(seen))
    unknown = sorted(set(seen) - scan_flops)
    faults = []
    for label, names in (("in several chains", twice), ("in no chain", missing),
                         ("not a scan flip-flop of the layout", unknown), ("without scan", plain_flops)):
        if names:
            faults.append(f"{len(names)} {label} ({', '.join(names[:3])})")
    if faults:
        raise CheckError("; ".join(faults))
    return f"{len(scan_flops)} scan flip-flops, each in one chain, none left without scan"


# No chain ends on a synchronizer's first stage
def check_chain_ends(design):
    pattern = setting(design.settings, "sync_first_stage")
    faults = []
    for number, chain in sorted(design.chains.items()):
        if not chain["flops"]:
            faults.append(f"chain {number} is empty")
        elif fnmatch.fnmatchcase(chain["flops"][-1], pattern):
            faults.append(f"chain {number} ends on {chain['flops'][-1]}")
    if faults:
        raise CheckError("; ".join(faults))
    return f"no chain ends on a flop matching {pattern}"


# Chain balance
def check_chain_balance(design):
    lengths = [len(design.chains[number]["flops"]) for number in range(RING_CHAIN) if number in design.chains]
    if len(lengths) != RING_CHAIN or min(lengths) == 0:
        raise CheckError("core chains missing or empty")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    detail = f"core chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}%"
    if spread > CHAIN_BALANCE:
        raise CheckError(detail + f", over {100 * CHAIN_BALANCE:.0f}%")
    return detail


# SLVT share of the cells
def check_slvt(design):
    layout = design.layout
    logic = []
    for _, master, _ in layout["components"]:
        if not master.startswith(PHYSICAL_ONLY) and not design.lefs.get(master, {}).get("class", "").startswith("BLOCK"):
            logic.append(master)
    if not logic:
        raise CheckError("no standard cells")
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    detail = f"{slvt} of {len(logic)} cells SLVT ({share:.1f}%), at most {SLVT_LIMIT:.0f}%"
    if share > SLVT_LIMIT:
        raise CheckError(detail)
    return detail


# Utilization of the given DEF
def check_def_utilization(design):
    layout = design.layout
    return f"{utilization(design, layout):.1f}% of the core in {os.path.basename(layout['path'])}"


# Spare cells
SPARE_SHARE = (0.8, 1.5)
SPARE_NEAR = 10.0


def spare_islands(design):
    islands = {}
    for name, master, placed in design.layout["components"]:
        match = re.match(r"(spare_\d+)_\d+_", name)
        if match:
            islands.setdefault(match.group(1), []).append((name, master, placed))
    return islands


def logic_cells(design):
    cells = []
    for component in design.layout["components"]:
        name, master = component[0], component[1]
        if master.startswith(PHYSICAL_ONLY) or name.startswith("spare_"):
            continue
        if design.lefs.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        cells.append(component)
    return cells


# Spare share of the standard cells
def check_spare_share(design):
    spares = sum(len(cells) for cells in spare_islands(design).values())
    total = spares + len(logic_cells(design))
    share = 100.0 * spares / total if total else 0.0
    low, high = SPARE_SHARE
    detail = f"{spares} spare cells of {total} standard cells ({share:.2f}%), {low} to {high}%"
    if not low <= share <= high:
        raise CheckError(detail)
    return detail


# Reach of the complete spare islands
def check_spare_reach(design):
    layout = design.layout
    # Timing repair may resize a spare flip-flop, which stays the island's.
    def kind(master):
        return re.sub(r"^(SDFH)x\d+", r"\1", master)

    wanted = sorted(kind(master) for master in setting(design.settings, "spare_cells").strip("{}").split())
    reach = setting(design.settings, "spare_reach", float)
    boxes = []
    incomplete = []
    for prefix, cells in sorted(spare_islands(design).items()):
        if sorted(kind(master) for _, master, _ in cells) != wanted:
            incomplete.append(prefix)
            continue
        corners = [box_of(design, layout, cell) for cell in cells]
        boxes.append((prefix, min(box[0] for box in corners), min(box[1] for box in corners),
                      max(box[2] for box in corners), max(box[3] for box in corners)))
    if not boxes:
        raise CheckError("no complete spare island")

    def nearest(x, y):
        best = None
        for prefix, x0, y0, x1, y1 in boxes:
            distance = ((max(x0 - x, 0, x - x1)) ** 2 + (max(y0 - y, 0, y - y1)) ** 2) ** 0.5
            if best is None or distance < best[0]:
                best = (distance, prefix)
        return best

    worst = (0.0, None, None)
    groups = {}
    for cell in logic_cells(design):
        x0, y0, x1, y1 = box_of(design, layout, cell)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, prefix = nearest(x, y)
        if distance > worst[0]:
            worst = (distance, cell[0], prefix)
        group = re.match(r"(?:u_slice\.)?(u_ring_node|g_lane\[\d+\])\.", cell[0])
        if group:
            total = groups.setdefault(group.group(1), [0.0, 0.0, 0])
            total[0] += x
            total[1] += y
            total[2] += 1
    faults = []
    if incomplete:
        faults.append(f"{len(incomplete)} incomplete islands ({', '.join(incomplete[:3])})")
    far = um(worst[0], layout)
    if far > reach:
        faults.append(f"{worst[1]} is {far:.1f} um from {worst[2]}, over {reach:.0f} um")
    if "u_ring_node" not in groups:
        faults.append("no ring node cells")
    beside = []
    for group, (sum_x, sum_y, count) in sorted(groups.items()):
        distance, prefix = nearest(sum_x / count, sum_y / count)
        beside.append(f"{group} {um(distance, layout):.1f} um")
        if um(distance, layout) > SPARE_NEAR:
            faults.append(f"no island within {SPARE_NEAR:.0f} um of the middle of {group} ({prefix} at {um(distance, layout):.1f} um)")
    detail = (f"{len(boxes)} complete islands, farthest logic cell {far:.1f} um from one (at most {reach:.0f} um), "
              f"nearest to {', '.join(beside)}")
    if faults:
        raise CheckError("; ".join(faults) + "; " + detail)
    return detail


# Pins, die and supply straps against the two-lane slice
# The floorplan sets them, and every later stage keeps them fixed.
def check_two_lane(design):
    path = os.path.join(REPOSITORY, TWO_LANE_REFERENCE[design.arguments.top])
    try:
        reference = compare_outline.read_table(path)
        print(f"reading {design.arguments.floorplan_def} for its pins and straps")
        layout = compare_outline.read_layout(design.arguments.floorplan_def)
        results, faults = compare_outline.compare(reference, layout)
    except compare_outline.InputError as error:
        raise CheckError(str(error))
    passed = sum(result[0] for result in results.values())
    print(f"  two-lane comparison: {passed} passed, {len(faults)} failed")
    counts = ", ".join(f"{kind} {sum(result)}" for kind, result in results.items())
    if faults:
        raise CheckError(f"{len(faults)} differences ({counts}): " + "; ".join(faults[:3]))
    return (f"{os.path.basename(design.arguments.floorplan_def)} matches {os.path.basename(path)} "
            f"({counts} compared)")


FLOORPLAN_CHECKS = [
    ("outline", check_outline),
    ("utilization", check_utilization),
    ("banks on the south edge", check_banks_south),
    ("bank orientation", check_bank_orientation),
    ("bank channels", check_bank_channels),
    ("bank pairs back to back", check_bank_pairs),
    ("north memories", check_north_memories),
    ("macro keep-outs", check_keepouts),
    ("pin sides", check_pin_sides),
    ("routing layers", check_routing_layers),
    ("scan chain clocks", check_chain_clocks),
    ("scan chain members", check_chain_members),
    ("scan chain ends", check_chain_ends),
    ("scan chain balance", check_chain_balance),
    ("spare share", check_spare_share),
    ("spare islands", check_spare_reach),
]

CELL_CHECKS = [
    ("slvt share", check_slvt),
    ("utilization", check_def_utilization),
]


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/flow/3_place.def")
    parser.add_argument("--floorplan-def", default="build/flow/2_floorplan.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--top", default=os.environ.get("TOP", "shader_slice"),
                        help="level whose settings are read, by default $TOP")
    parser.add_argument("--settings", nargs="+", help="settings files, by default those of the level")
    default_lefs = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef") if "FLOW_HOME" in os.environ else None
    parser.add_argument("--lef-dir", default=default_lefs)
    parser.add_argument("--cells", action="store_true", help="check only the SLVT share and utilization of --def")
    arguments = parser.parse_args()
    if not arguments.settings:
        arguments.settings = ["flow/settings.tcl"]
        if arguments.top in LEVEL_SETTINGS:
            arguments.settings.extend(LEVEL_SETTINGS[arguments.top])

    design = Design(arguments)
    checks = CELL_CHECKS if arguments.cells else FLOORPLAN_CHECKS
    if not arguments.cells and arguments.top in TWO_LANE_REFERENCE:
        checks = checks + [("two-lane pins and straps", check_two_lane)]
    print(f"checking {arguments.def_file}")
    passed = failed = 0
    for name, check in checks:
        try:
            detail = check(design)
            passed += 1
            print(f"PASS  {name}: {detail}")
        except CheckError as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
