#!/usr/bin/env python3
# Pin and strap comparison with a reference outline

import argparse
import os
import re
import sys

STRAP_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def new_view(path):
    return {"path": path, "units": None, "die": None, "pins": {}, "straps": []}


def to_units(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise InputError(f"{where}: {text} um is not a whole database unit")
    return int(round(value))


def complete(view):
    if view["units"] is None or view["die"] is None:
        raise InputError(f"{view['path']} gives no units or no die")
    for net in SUPPLY_NETS:
        if not any(strap[1] == net for strap in view["straps"]):
            raise InputError(f"{view['path']} has no M8 or M9 strap of {net}")
    if not any(pin["use"] not in ("POWER", "GROUND") for pin in view["pins"].values()):
        raise InputError(f"{view['path']} has no signal pins")
    return view


# Read a macro abstract
# M9 straps are the supply pins. The abstract gives M8 only as obstructions,
# so their nets come from the special wires of the layout that it was written
# from, and every M8 obstruction must match one of them exactly.
def read_lef(path, nets_def=None):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    view = new_view(path)
    macros = 0
    pin = None
    in_port = in_obs = False
    layer = None
    obstructions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path} line {number}"
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                view["units"] = int(words[2])
            elif keyword == "MACRO":
                macros += 1
                if macros > 1:
                    raise InputError(f"{where}: a second macro, {words[1]}")
            elif keyword == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise InputError(f"{where}: origin {words[1]} {words[2]}, which the comparison does not read")
            elif keyword == "SIZE" and macros == 1 and pin is None and not in_obs:
                if view["units"] is None:
                    raise InputError(f"{where}: SIZE before DATABASE MICRONS")
                width = to_units(words[1], view["units"], where)
                height = to_units(words[3], view["units"], where)
                view["die"] = (0, 0, width, height)
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                view["pins"][words[1]] = pin
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "USE" and pin is not None and not in_port:
                pin["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif keyword == "RECT" and (in_port or in_obs):
                numbers = [word for word in words[1:] if word != ";"]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                if len(numbers) != 4 or layer is None:
                    raise InputError(f"{where}: cannot read '{line.strip()}'")
                x0, y0, x1, y1 = (to_units(value, view["units"], where) for value in numbers)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_port:
                    pin["shapes"].append((layer,) + box)
                elif layer in STRAP_LAYERS:
                    obstructions.setdefault(layer, []).append(box)
            elif keyword in ("POLYGON", "VIA") and (in_port or in_obs):
                raise InputError(f"{where}: {keyword} shapes are not read")
            elif keyword == "END":
                if in_port:
                    in_port = False
                    layer = None
                elif in_obs and len(words) == 1:
                    in_obs = False
                    layer = None
                elif pin is not None and len(words) > 1:
                    pin = None
    if macros != 1:
        raise InputError(f"{path} holds no macro")

    # Take the supply pins as straps
    for name, pin in view["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if name not in SUPPLY_NETS:
            raise InputError(f"{path}: supply pin {name} is neither VDD nor VSS")
        for shape in pin["shapes"]:
            if shape[0] not in STRAP_LAYERS:
                raise InputError(f"{path}: {name} has a shape on {shape[0]}, not on M8 or M9")
            view["straps"].append((shape[0], name) + shape[1:])
        pin["shapes"] = []

    # Name the M8 and M9 obstructions
    pinned = {strap[:1] + strap[2:]: strap[1] for strap in view["straps"]}
    unnamed = []
    for layer, boxes in sorted(obstructions.items()):
        for box in boxes:
            if (layer,) + box not in pinned:
                unnamed.append((layer,) + box)
    if unnamed and nets_def is None:
        raise InputError(f"{path}: {len(unnamed)} M8 or M9 obstructions carry no net, and no DEF names them")
    if unnamed:
        wires = {strap[:1] + strap[2:]: strap[1] for strap in read_def(nets_def, pins=False)["straps"]}
        for shape in unnamed:
            if shape not in wires:
                raise InputError(f"{path}: {shape[0]} obstruction {shape[1:]} is no special wire of {nets_def}")
            view["straps"].append((shape[0], wires[shape]) + shape[1:])
    view["straps"].sort()
    return complete(view)


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
BOX = re.compile(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def wire_boxes(text, width, where):
    points = POINT.findall(text)
    if len(points) < 2:
        raise InputError(f"{where}: a wire without two points")
    boxes = []
    half = width // 2
    previous = None
    for x, y in points:
        if previous is None:
            x, y = int(x), int(y)
        else:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous[1] == y:
                boxes.append((min(previous[0], x), y - half, max(previous[0], x), y + width - half))
            elif previous[0] == x:
                boxes.append((x - half, min(previous[1], y), x + width - half, max(previous[1], y)))
            else:
                raise InputError(f"{where}: a diagonal wire")
        previous = (x, y)
    return boxes


# Read a layout
# Pins with their placed shapes, and the M8 and M9 special wires as straps.
# Special wires have no end extension.
def read_def(path, pins=True):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    view = new_view(path)
    section = None
    statement = []
    net = None
    on_strap_layer = False
    ended = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path} line {number}"
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    view["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{where}: the die is not a rectangle")
                    view["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "SPECIALNETS", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{where}: a statement in {section} has no end")
                ended.add(section)
                section = None
                continue
            if section == "PINS" and pins:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    read_pin(view, " ".join(statement), where)
                    statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if words[0].startswith("(") and on_strap_layer:
                    raise InputError(f"{where}: a strap's points continue on another line")
                on_strap_layer = "M8" in words or "M9" in words
                if on_strap_layer:
                    read_special_wire(view, net, line, where)
    for name in (("PINS", "SPECIALNETS") if pins else ("SPECIALNETS",)):
        if name not in ended:
            raise InputError(f"{path} has no complete {name} section")
    view["straps"].sort()
    return complete(view) if pins else view


def read_pin(view, text, where):
    words = text.split()
    if words[0] != "-" or len(words) < 2:
        raise InputError(f"{where}: cannot read the pin statement")
    name = words[1].replace("\\", "")
    pin = {"use": "SIGNAL", "shapes": []}
    if "USE" in words:
        pin["use"] = words[words.index("USE") + 1]
    if "POLYGON" in words or "VIA" in words:
        raise InputError(f"{where}: pin {name} has POLYGON or VIA shapes, which are not read")
    # A pin may have several ports, each with its own shapes and location
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        shapes = []
        for layer, rest in re.findall(r"\+\s+LAYER\s+(\w+)([^+;]*)", port):
            match = BOX.search(re.sub(r"^\s*(MASK|SPACING|DESIGNRULEWIDTH)\s+\d+", "", rest).strip())
            if not match:
                raise InputError(f"{where}: cannot read a shape of pin {name}")
            shapes.append((layer,) + tuple(int(value) for value in match.groups()))
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if shapes and not place:
            pin["shapes"] = None
            break
        if place and place.group(3) != "N":
            raise InputError(f"{where}: pin {name} is placed {place.group(3)}, which the comparison does not read")
        for layer, x0, y0, x1, y1 in shapes:
            x, y = int(place.group(1)), int(place.group(2))
            pin["shapes"].append((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
    if pin["shapes"] is not None:
        pin["shapes"].sort()
    if pin["use"] in ("POWER", "GROUND"):
        pin["shapes"] = []
    view["pins"][name] = pin


def read_special_wire(view, net, line, where):
    if net is None:
        raise InputError(f"{where}: a wire before any net")
    rect = re.search(r"\+\s+RECT\s+(M[89])\s+(.*)$", line)
    if rect:
        match = BOX.search(rect.group(2).strip())
        if not match:
            raise InputError(f"{where}: cannot read '{line.strip()}'")
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        view["straps"].append((rect.group(1), net, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return
    wire = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M[89])\s+(\d+)\s+(.*)$", line)
    if not wire:
        raise InputError(f"{where}: cannot read '{line.strip()}'")
    layer, width, rest = wire.group(1), int(wire.group(2)), wire.group(3)
    rest = re.sub(r"\+\s+(SHAPE\s+\w+|MASK\s+\d+|STYLE\s+\d+)", "", rest).strip()

    # Skip the vias, which join the straps where they cross
    if width == 0 and len(POINT.findall(rest)) == 1 and re.search(r"\)\s+\w+\s*;?\s*$", rest):
        return
    if width == 0 or re.search(r"\(\s*-?\d+\s+-?\d+\s+-?\d+\s*\)", rest):
        raise InputError(f"{where}: cannot read '{line.strip()}'")
    for box in wire_boxes(rest, width, where):
        view["straps"].append((layer, net) + box)


def read_layout(path, nets_def=None):
    if path.endswith(".lef"):
        return read_lef(path, nets_def)
    if path.endswith(".def"):
        return read_def(path)
    raise InputError(f"{path} is neither a .lef nor a .def file")


# Reference table
def write_table(view, path, command):
    lines = [
        f"# Pins, straps and die of {os.path.basename(view['path'])}, in database units",
        f"# Generated by {command}",
        "# Do not edit it, but regenerate it from the abstract.",
        "# Lines: pin NAME USE [LAYER X0 Y0 X1 Y1], strap LAYER NET X0 Y0 X1 Y1",
        f"units {view['units']}",
        "die " + " ".join(str(value) for value in view["die"]),
    ]
    for name, pin in sorted(view["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            lines.append(f"pin {name} {pin['use']}")
        for shape in pin["shapes"]:
            lines.append(f"pin {name} {pin['use']} " + " ".join(str(value) for value in shape))
    for strap in view["straps"]:
        lines.append("strap " + " ".join(str(value) for value in strap))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}")
    view = new_view(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "units" and len(words) == 2:
                    view["units"] = int(words[1])
                elif words[0] == "die" and len(words) == 5:
                    view["die"] = tuple(int(word) for word in words[1:])
                elif words[0] == "pin" and len(words) in (3, 8):
                    pin = view["pins"].setdefault(words[1], {"use": words[2], "shapes": []})
                    if len(words) == 8:
                        pin["shapes"].append((words[3],) + tuple(int(word) for word in words[4:]))
                elif words[0] == "strap" and len(words) == 7 and words[1] in STRAP_LAYERS:
                    view["straps"].append((words[1], words[2]) + tuple(int(word) for word in words[3:]))
                else:
                    raise ValueError(line.strip())
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}'")
    return complete(view)


def microns(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return f"({microns(box[0], units)} {microns(box[1], units)}) ({microns(box[2], units)} {microns(box[3], units)})"


def shape_text(shape, units):
    return f"{shape[0]} {box_text(shape[1:], units)}"


# Supply tracks of the reference
# A layer's straps run along its longer side. The array continues each net's
# straps at their pitch over the whole die, so the tracks are extended to it.
def supply_tracks(reference):
    die = reference["die"]
    tracks = {}
    for layer in STRAP_LAYERS:
        boxes = [strap for strap in reference["straps"] if strap[0] == layer]
        if not boxes:
            raise InputError(f"the reference has no {layer} straps")
        vertical = all(box[5] - box[3] > box[4] - box[2] for box in boxes)
        if not vertical and not all(box[4] - box[2] > box[5] - box[3] for box in boxes):
            raise InputError(f"the reference's {layer} straps do not all run one way")
        span = (die[0], die[2]) if vertical else (die[1], die[3])
        for net in SUPPLY_NETS:
            bands = sorted({(box[2], box[4]) if vertical else (box[3], box[5])
                            for box in boxes if box[1] == net})
            if len(bands) < 2:
                raise InputError(f"the reference has fewer than two {layer} straps of {net}")
            steps = {second[0] - first[0] for first, second in zip(bands, bands[1:])}
            widths = {band[1] - band[0] for band in bands}
            if len(steps) != 1 or len(widths) != 1:
                raise InputError(f"the reference's {layer} straps of {net} are not evenly spaced and sized")
            pitch = steps.pop()
            array = []
            low = bands[0][0]
            while low + (bands[0][1] - bands[0][0]) > span[0]:
                low -= pitch
            low += pitch
            while low < span[1]:
                array.append((low, low + bands[0][1] - bands[0][0]))
                low += pitch
            tracks[(layer, net)] = {"vertical": vertical, "bands": bands, "array": array}
    return tracks


def compare(reference, layout, report=print):
    units = reference["units"]
    if layout["units"] != units:
        raise InputError(f"{layout['path']} has {layout['units']} units a micron, the reference {units}")
    results = {"die": [0, 0], "pin": [0, 0], "strap": [0, 0], "track": [0, 0]}
    faults = []

    def note(kind, good, text):
        results[kind][0 if good else 1] += 1
        report(f"  {'pass' if good else 'FAIL'}  {kind} {text}")
        if not good:
            faults.append(f"{kind} {text}")

    # Die
    die = " ".join(microns(value, units) for value in layout["die"])
    wanted = " ".join(microns(value, units) for value in reference["die"])
    note("die", layout["die"] == reference["die"],
         f"({die}) um" + ("" if layout["die"] == reference["die"] else f", the reference ({wanted}) um"))

    # Pins
    for name in sorted(set(reference["pins"]) | set(layout["pins"])):
        wanted, found = reference["pins"].get(name), layout["pins"].get(name)
        if found is None:
            note("pin", False, f"{name}: missing, the reference has it")
            continue
        if wanted is None:
            note("pin", False, f"{name}: not in the reference")
            continue
        if found["use"] != wanted["use"]:
            note("pin", False, f"{name}: {found['use']}, the reference {wanted['use']}")
            continue
        if found["shapes"] is None:
            note("pin", False, f"{name}: not placed")
            continue
        if wanted["use"] in ("POWER", "GROUND"):
            note("pin", True, f"{name}: {found['use']}, shapes compared as straps")
            continue
        text = ", ".join(shape_text(shape, units) for shape in found["shapes"])
        if found["shapes"] == wanted["shapes"]:
            note("pin", True, f"{name}: {text}")
        else:
            expected = ", ".join(shape_text(shape, units) for shape in wanted["shapes"])
            note("pin", False, f"{name}: {text}, the reference {expected}")

    # Straps
    tracks = supply_tracks(reference)
    covered = set()
    for layer, net, x0, y0, x1, y1 in layout["straps"]:
        if net not in SUPPLY_NETS:
            note("strap", False, f"{net} {layer} {box_text((x0, y0, x1, y1), units)}: a special wire of neither VDD nor VSS")
            continue
        other = "VSS" if net == "VDD" else "VDD"
        own, theirs = tracks[(layer, net)], tracks[(layer, other)]
        band = (x0, x1) if own["vertical"] else (y0, y1)
        axis = "x" if own["vertical"] else "y"
        where = f"{net} {layer} at {axis} = {microns((band[0] + band[1]) / 2, units)} um"
        clash = [track for track in theirs["array"] if band[0] <= track[1] and track[0] <= band[1]]
        if clash:
            centre = microns((clash[0][0] + clash[0][1]) / 2, units)
            landing = "on" if band in theirs["array"] else "over"
            note("strap", False, f"{where}: lies {landing} the {other} track at {axis} = {centre} um")
        elif band in own["bands"]:
            covered.add((layer, net, band))
            note("strap", True, f"{where}: on the reference {net} track")
        elif band in own["array"]:
            note("strap", True, f"{where}: on the array's {net} track, beyond the reference straps")
        elif any(band[0] <= track[1] and track[0] <= band[1] for track in own["array"]):
            note("strap", False, f"{where}: off the reference {net} track that it overlaps")
        else:
            note("strap", True, f"{where}: added between the tracks, clear of every {other} track")

    # Reference tracks
    for (layer, net), track in sorted(tracks.items()):
        axis = "x" if track["vertical"] else "y"
        for band in track["bands"]:
            where = f"{net} {layer} at {axis} = {microns((band[0] + band[1]) / 2, units)} um"
            note("track", (layer, net, band) in covered, f"{where}: " +
                 ("has its strap" if (layer, net, band) in covered else "no strap of the layout on it"))
    return results, faults


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's pins, die and supply straps with a reference.")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the reference table of an abstract or layout")
    table.add_argument("layout", help="LEF abstract or DEF")
    table.add_argument("--nets-def", help="DEF whose special wires name the abstract's M8 obstructions")
    table.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="compare a layout with a reference table")
    check.add_argument("layout", help="LEF abstract or DEF")
    check.add_argument("--nets-def", help="DEF whose special wires name the abstract's M8 obstructions")
    check.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "table":
            print(f"reading {arguments.layout}")
            view = read_layout(arguments.layout, arguments.nets_def)
            command = f"flow/compare_outline.py table {arguments.layout}"
            if arguments.nets_def:
                command += f" --nets-def {arguments.nets_def}"
            write_table(view, arguments.output, command)
            print(f"wrote {arguments.output}: {len(view['pins'])} pins and {len(view['straps'])} straps")
            return 0
        print(f"reading {arguments.reference}")
        reference = read_table(arguments.reference)
        print(f"reading {arguments.layout}")
        layout = read_layout(arguments.layout, arguments.nets_def)
        results, _ = compare(reference, layout)
    except InputError as error:
        print(f"FAIL  {error}")
        return 1
    passed = sum(counts[0] for counts in results.values())
    failed = sum(counts[1] for counts in results.values())
    print(", ".join(f"{kind} {counts[0]} passed {counts[1]} failed" for kind, counts in results.items()))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
