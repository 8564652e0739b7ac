#!/usr/bin/env python3
# Hand-off views in the shader array

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
import tomllib

# Array placement rule, lengths in um
COLUMNS = 8
ROWS = 4
ORIGIN_GRID = 43.2
ALLOWED_ORIENTATIONS = {"R0"}
STRAP_LAYERS = ("M8", "M9")

# Bump pitch of each rail in the array's M9 grid
# The 1 GHz grade and the compact need a bump every 21.6 um, which keeps the
# points of the 43.2 um grid and adds those between them. The compact's points
# stand on the two-lane tracks, where the grade's ground points would fall on
# VDD straps of a two-lane slot.
BUMP_PITCHES = {"shader_slice_x4_1ghz": 21.6, "shader_slice_x4_compact": 21.6}
BUMP_PITCH = 43.2

# Copy pitches of each level
# The first pitch of a level is the recommended one. The last field counts
# the other copies whose export buses pass along a column channel, or is None
# where the level has no channel rule. At the recommended four-lane pitch the
# buses of a column gather in the channel east of it on their way to the
# array's edge. The compact takes a two-lane slot, so it is placed at the
# two-lane pitch first and at 259.2 um where the export buses gather.
PITCHES = {
    "shader_slice": [("smallest", (216.0, 172.8), None)],
    "shader_slice_x4": [("recommended", (259.2, 172.8), ROWS - 1), ("smallest", (216.0, 172.8), 0)],
    "shader_slice_x4_1ghz": [("recommended", (259.2, 172.8), ROWS - 1), ("smallest", (216.0, 172.8), 0)],
    "shader_slice_x4_compact": [("smallest", (216.0, 172.8), 0), ("export", (259.2, 172.8), ROWS - 1)],
}

# Supply tracks of the array
# Every level keeps its M8 and M9 straps at these offsets from the origin,
# each at the pitch of its own mesh (mesh_pitch in the layout settings).
STRAP_OFFSETS = {"VDD": 9.6, "VSS": 6.0}

# Timing models of each level, SS and FF unless listed
MODEL_CORNERS = {"shader_slice_x4_1ghz": ("ss", "tt", "ff"), "shader_slice_x4_compact": ("ss", "tt", "ff")}
CORNERS = ("ss", "ff")

# Settings that a level reads after the common ones, in order
LEVEL_SETTINGS = {
    "shader_slice_x4": ["flow/settings_x4.tcl"],
    "shader_slice_x4_1ghz": ["flow/settings_x4.tcl", "flow/settings_x4_1ghz.tcl"],
    "shader_slice_x4_compact": ["flow/settings_x4.tcl", "flow/settings_x4_compact.tcl"],
}

# Port-group insertion delay against the level whose slot a level takes
# The array clocks a copy's neighbours at the mean insertion delay of the port
# group that each faces, as balanced for the slot's own level. The ring is
# left out, since its neighbours are the other copies.
INSERTION_REFERENCE = {"shader_slice_x4_compact": "shader_slice"}
INSERTION_WINDOWS = {"ss": 10.0, "ff": 6.0}
INSERTION_GROUPS = ("North texture", "West attributes", "East export")

# Array routing in the channels
# Wires take half of the tracks of the signal layers that run along a
# channel. A clock takes three tracks, for a shield on either side, and the
# resets are rst_n and ring_rst_n.
TRACK_SHARE = 0.5
CLOCK_TRACKS = 3
RESET_WIRES = 2

# Copies whose ports meet the export and texture neighbours
EXPORT_COPY = (7, 0)
TEXTURE_COPY = (0, 3)

# Timing of the model pins
# Inputs on ring_clk are the ring's and chain 7's, all others on clk. The
# resets are bounded by a maximum delay and have no hold check. scan_en is
# held low in the functional mode, the only mode that the models carry.
RING_CLOCK_PINS = re.compile(r"ring_(in|out|rst)_|scan_(in|out)\[7\]")
SETUP_ONLY_PINS = {"rst_n", "ring_rst_n"}
UNTIMED_PINS = {"scan_en"}
CLOCK_PINS = {"clk", "ring_clk"}

# Scan chain cells
# Buffers, inverters and lockup latches may sit between two scan flops, and
# buffers, inverters and clock gates between a clock port and a flop.
PASS_CELLS = (("BUF", "A"), ("HB", "A"), ("INV", "A"), ("CKINV", "A"), ("DHL", "D"), ("DLL", "D"))
CLOCK_GATES = (("ICG", "CLK"),)
SCAN_FLOP = re.compile(r"SDF")
SCAN_INPUT = "SI"

ORIENTATIONS = ("R0", "MX", "MY", "R180")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class CheckError(Exception):
    pass


def read_text(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def nm(value):
    return int(round(float(value) * 1000))


def um(value):
    return f"{value / 1000:.3f}"


# LEF reading
def read_tech_lef(path):
    text = read_text(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units or int(units.group(1)) != 1000:
        raise CheckError(f"{path}: expected DATABASE MICRONS 1000")
    directions = dict(re.findall(r"\nLAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;\s*DIRECTION\s+(\w+)", text))
    for layer in STRAP_LAYERS + ("M4", "M5"):
        if layer not in directions:
            raise CheckError(f"{path}: no routing direction for {layer}")
    return directions


def read_track_pitches(path):
    """Return {layer: (direction, track pitch across it in um)} of the routing layers."""
    text = re.sub(r'"[^"]*"', '""', read_text(path))
    layers = {}
    for block in re.split(r"\nLAYER\s+", text)[1:]:
        direction = re.search(r"\n\s*DIRECTION\s+(\w+)", block)
        pitch = re.search(r"\n\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", block)
        if not re.search(r"TYPE\s+ROUTING", block) or not direction or not pitch:
            continue
        # A pair of pitches gives x first, and a horizontal layer stacks its tracks in y.
        across = pitch.group(2) if direction.group(1) == "HORIZONTAL" and pitch.group(2) else pitch.group(1)
        layers[block.split(None, 1)[0]] = (direction.group(1), float(across))
    return layers


def read_macro_lef(path, macro=None):
    """Return {macro: {"size": (w, h), "symmetry": str, "pins": {name: pin}}}, lengths in nm."""
    macros = {}
    current = pin = layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            current = {"size": None, "origin": (0, 0), "symmetry": "", "pins": {}}
            macros[words[1]] = current
        elif current is None:
            continue
        elif key == "SIZE":
            current["size"] = (nm(words[1]), nm(words[3]))
        elif key == "ORIGIN":
            current["origin"] = (nm(words[1]), nm(words[2]))
        elif key == "SYMMETRY":
            current["symmetry"] = " ".join(words[1:]).rstrip(" ;")
        elif key == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            current["pins"][words[1]] = pin
        elif key == "OBS":
            pin = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            x1, y1, x2, y2 = (nm(value) for value in words[1:5])
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if macro is not None and macro not in macros:
        raise CheckError(f"{path}: no MACRO {macro}")
    return macros


# DEF special wires
def read_def_straps(path, layer):
    """Return {net: [(x1, y1, x2, y2)]} of the special wires on one layer, in nm."""
    straps = {}
    scale = None
    net = None
    inside = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)")
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000 / int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            match = wire.search(line)
            if not match or match.group(1) != layer or int(match.group(2)) == 0:
                continue
            points = point.findall(match.group(3))
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(match.group(2)) / 2
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            straps.setdefault(net, []).append(tuple(int(round(value * scale)) for value in box))
    if scale is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    return straps


# Liberty reading
def read_liberty(path):
    """Return the cell name, units and {pin: {"direction", "groups": [{"related", "type", "rise"}]}}."""
    text = read_text(path)
    cell = re.search(r"\n\s*cell\s*\(\s*\"?([^\")\s]+)", text)
    if not cell:
        raise CheckError(f"{path}: no cell")
    library = re.search(r"library\s*\(\s*\"?([^\")\s]+)", text)
    time_unit = re.search(r"time_unit\s*:\s*\"?([^\";]+)", text)
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*([^)]+)\)", text)
    pins = {}
    pin = group = table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", stripped)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": "", "groups": []})
            group = None
            continue
        if pin is None:
            continue
        if stripped.startswith("timing()") or stripped.startswith("timing ()"):
            group = {"related": None, "type": None, "rise": None}
            pin["groups"].append(group)
        elif stripped.startswith("direction") and group is None:
            pin["direction"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and stripped.startswith("related_pin"):
            group["related"] = stripped.split(":")[1].strip(' ";')
        elif group is not None and stripped.startswith("timing_type"):
            group["type"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and stripped.startswith("values("):
            if table == "cell_rise" and group["rise"] is None:
                group["rise"] = float(stripped.split('"')[1].split(",")[0])
        elif group is not None and re.match(r"\w+\s*\(", stripped):
            table = stripped.split("(")[0].strip()
    units = (time_unit.group(1).strip() if time_unit else "", load_unit.group(1).replace(" ", "") if load_unit else "")
    return {"library": library.group(1) if library else "", "cell": cell.group(1), "units": units, "pins": pins}


# Verilog netlist reading
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return the module's ports {name: (direction, msb, lsb)} and instances [(cell, name, {pin: net})]."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = []
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instance = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        first = statement.split(None, 1)[0] if statement else "endmodule"
        if first in ("module", "endmodule", "wire"):
            continue
        if first in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(4).split(","):
                msb = int(match.group(2)) if match.group(2) else None
                lsb = int(match.group(3)) if match.group(3) else None
                ports[unescape(name)] = (match.group(1), msb, lsb)
            continue
        if first == "assign":
            raise CheckError(f"{path}: assign statements are not read ({statement[:60]})")
        match = instance.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot read '{statement[:80]}'")
        pins = {pin: unescape(net) for pin, net in connection.findall(match.group(3))}
        instances.append((match.group(1), unescape(match.group(2)), pins))
    return ports, instances


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def bus_table(bits):
    """Group bit names into {base: (direction, width, contiguous from 0)}."""
    buses = {}
    for name, direction in bits.items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append((direction, index))
    table = {}
    for base, members in buses.items():
        directions = sorted({direction for direction, _ in members})
        indices = sorted(index for _, index in members if index is not None)
        whole = indices == list(range(len(indices)))
        table[base] = ("/".join(directions), len(members), whole)
    return table


class Views:
    """The views of one level as placed at one pitch.

    The views themselves are read once for every pitch, the placement and the
    array netlist once a pitch.
    """

    def __init__(self, arguments, pitch, shared, work):
        self.arguments = arguments
        self.pitch_name, self.step, self.passing_exports = pitch
        self.cache = shared
        self.own = {}
        self.work = work

    def get(self, name, loader, own=False):
        cache = self.own if own else self.cache
        if name not in cache:
            print(f"reading {name}", flush=True)
            cache[name] = loader()
        return cache[name]

    def path(self, name):
        return os.path.join(self.arguments.views, name)

    def settings(self):
        def load():
            files = ["flow/settings.tcl"] + LEVEL_SETTINGS.get(self.arguments.top, [])
            settings = {}
            for name in files:
                text = read_text(os.path.join(REPOSITORY, name))
                settings.update(re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M))
            return settings
        return self.get("layout settings", load)

    def figure(self, name):
        settings = self.settings()
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            raise CheckError(f"layout settings of {self.arguments.top} give no figure {name}")

    def tech_path(self):
        match = re.fullmatch(r"\$platform_dir/(\S+)", self.settings().get("tech_lef", ""))
        if not match:
            raise CheckError("flow/settings.tcl names no tech_lef")
        return os.path.join(self.arguments.platform, match.group(1))

    def tech(self):
        return self.get("technology LEF", lambda: read_tech_lef(self.tech_path()))

    def channel_density(self):
        """Return the wires a um along a column channel and along a row channel, and their layers."""
        def load():
            match = re.fullmatch(r"M(\d+)-M(\d+)", self.settings().get("signal_layers", ""))
            if not match:
                raise CheckError("flow/settings.tcl gives no signal_layers range")
            layers = [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]
            pitches = read_track_pitches(self.tech_path())
            density = {}
            for channel, direction in (("column", "VERTICAL"), ("row", "HORIZONTAL")):
                running = [layer for layer in layers if pitches.get(layer, ("",))[0] == direction]
                if not running:
                    raise CheckError(f"no {direction.lower()} layer among the signal layers {', '.join(layers)}")
                density[channel] = (TRACK_SHARE * sum(1 / pitches[layer][1] for layer in running), running)
            return density
        return self.get("track pitches", load)

    def abstract(self):
        path = self.path(f"{self.arguments.top}.lef")
        return self.get("abstract", lambda: read_macro_lef(path, self.arguments.top)[self.arguments.top])

    def m8_straps(self):
        path = os.path.join(self.arguments.flow, "6_final.def")
        return self.get("final DEF special nets", lambda: read_def_straps(path, "M8"))

    def feeds(self):
        path = self.arguments.feeds or os.path.join(REPOSITORY, "signoff", f"{self.arguments.top}.toml")
        return self.get("IR-drop feed points", lambda: read_feeds(path))

    def limits(self):
        path = os.path.join(REPOSITORY, "signoff", f"{self.arguments.top}.limits.toml")
        return self.get("limits", lambda: tomllib.loads(read_text(path)))

    def model(self, corner):
        path = self.path(f"{self.arguments.top}_{corner}.lib")
        return self.get(f"{corner.upper()} Liberty model", lambda: read_liberty(path))

    def netlist(self):
        return self.get("netlist", lambda: read_netlist(self.path(f"{self.arguments.top}.v")))

    def chains(self):
        return self.get("chain order", lambda: read_chains(self.arguments.chains or self.path("scan_chains.txt")))

    def cell_pins(self):
        def load():
            pins = {}
            lef_dir = os.path.join(self.arguments.platform, "lef")
            for name in sorted(os.listdir(lef_dir)):
                if name.startswith(("asap7sc7p5t_28_", "fake")) and name.endswith(".lef"):
                    for macro, data in read_macro_lef(os.path.join(lef_dir, name)).items():
                        pins[macro] = {pin: value["direction"] for pin, value in data["pins"].items()}
            if not pins:
                raise CheckError(f"no cell LEF in {lef_dir}")
            return pins
        return self.get("cell LEFs", load)

    def placement(self):
        return self.get("placement", lambda: make_placement(self), own=True)


def read_feeds(path):
    try:
        sources = tomllib.loads(read_text(path))["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise CheckError(f"{path}: no [power] sources ({error})")
    empty = [net for net in STRAP_OFFSETS if not sources.get(net)]
    if empty:
        raise CheckError(f"{path}: no feed points of {', '.join(empty)}")
    return sources


# Placement
def ring_order():
    """A closed ring in which each hop goes to a neighbouring copy.

    Row 0 runs east, the rows above it are walked up and down column by
    column from the east edge back to column 1, and column 0 returns south
    to the first copy.
    """
    order = [(column, 0) for column in range(COLUMNS)]
    for step, column in enumerate(range(COLUMNS - 1, 0, -1)):
        rows = range(1, ROWS) if step % 2 == 0 else reversed(range(1, ROWS))
        order.extend((column, row) for row in rows)
    order.extend((0, row) for row in reversed(range(1, ROWS)))
    if len(order) != COLUMNS * ROWS or len(set(order)) != len(order) or (COLUMNS - 1) % 2 == 0:
        raise CheckError("the ring order needs an even number of columns")
    return order


def rule_copies(step, orientation="R0"):
    return {(column, row): (f"u_slice_{column}_{row}", nm(column * step[0]), nm(row * step[1]), orientation)
            for column, row in ring_order()}


def make_placement(views):
    """Return {(column, row): (name, x, y, orientation)} in nm, from the rule or from --placement."""
    os.makedirs(views.work, exist_ok=True)
    written = os.path.join(views.work, "placement.txt")
    with open(written, "w") as handle:
        handle.write("# copy column row x_um y_um orientation\n")
        for (column, row), (name, x, y, orientation) in rule_copies(views.step).items():
            handle.write(f"{name} {column} {row} {um(x)} {um(y)} {orientation}\n")
    source = views.arguments.placement or written
    copies = {}
    for line in read_text(source).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6:
            raise CheckError(f"{source}: cannot read '{line}'")
        key = (int(words[1]), int(words[2]))
        if key in copies:
            raise CheckError(f"{source}: column {key[0]} row {key[1]} placed twice")
        copies[key] = (words[0], nm(words[3]), nm(words[4]), words[5])
    print(f"placement: {len(copies)} copies from {source}")
    return copies


def orient(orientation, size, x, y):
    width, height = size
    return {
        "R0": (x, y),
        "MX": (x, height - y),
        "MY": (width - x, y),
        "R180": (width - x, height - y),
    }[orientation]


def strap_centers(abstract, views, layer):
    """Return {net: [center]} of the straps, across their direction, in slice coordinates."""
    vertical = views.tech()[layer] == "VERTICAL"
    if layer == "M9":
        source = {net: [rect[1:] for rect in abstract["pins"][net]["rects"] if rect[0] == layer]
                  for net in STRAP_OFFSETS if net in abstract["pins"]}
    else:
        source = views.m8_straps()
    centers = {}
    for net in STRAP_OFFSETS:
        boxes = source.get(net, [])
        if not boxes:
            raise CheckError(f"no {layer} strap of {net}")
        if vertical:
            centers[net] = [(box[0] + box[2]) // 2 for box in boxes]
        else:
            centers[net] = [(box[1] + box[3]) // 2 for box in boxes]
    return vertical, centers


def strap_faults(views, layer, copies):
    """List the straps of every copy that are off their own net's tracks."""
    abstract = views.abstract()
    size = abstract["size"]
    vertical, centers = strap_centers(abstract, views, layer)
    pitch = nm(views.figure("mesh_pitch"))
    faults = []
    checked = 0
    for (column, row), (name, x, y, orientation) in sorted(copies.items()):
        for net, positions in centers.items():
            other = [key for key in STRAP_OFFSETS if key != net][0]
            for position in positions:
                local = orient(orientation, size, position, 0)[0] if vertical else orient(orientation, size, 0, position)[1]
                array = local + (x if vertical else y)
                checked += 1
                if (array - nm(STRAP_OFFSETS[net])) % pitch == 0:
                    continue
                where = "on a track of " + other if (array - nm(STRAP_OFFSETS[other])) % pitch == 0 else "off every track"
                faults.append(f"{name} {net} {layer} at {um(array)} {where}")
    return checked, faults


# Scan chain reading
def read_chains(path):
    chains = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"{path}: cannot read '{line}'")
        chain, clock, position, instance = int(words[0]), words[1], int(words[2]), words[3]
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock or position != len(entry["flops"]):
            raise CheckError(f"{path}: chain {chain} position {position} out of order or on two clocks")
        entry["flops"].append(instance)
    return chains


class Netlist:
    def __init__(self, views):
        ports, instances = views.netlist()
        cell_pins = views.cell_pins()
        self.ports = ports
        self.port_bits = port_bits(ports)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, pins in instances:
            if cell not in cell_pins:
                raise CheckError(f"no LEF for cell {cell} of {name}")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = cell_pins[cell].get(pin)
                if direction is None:
                    raise CheckError(f"{cell} has no pin {pin} ({name})")
                if direction == "OUTPUT" and net:
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.clock_of = {}

    def driver_of(self, net):
        if self.port_bits.get(net) == "input":
            return None
        if net not in self.driver:
            raise CheckError(f"net {net} has no driver")
        return self.driver[net]

    def through(self, name, table):
        for prefix, pin in table:
            if self.cells[name].startswith(prefix):
                return self.pins[name].get(pin)
        return None

    def clock_root(self, net):
        seen = []
        while net not in self.clock_of:
            driver = self.driver_of(net)
            if driver is None:
                self.clock_of[net] = net
                break
            seen.append(net)
            source = self.through(driver[0], PASS_CELLS + CLOCK_GATES)
            if source is None:
                raise CheckError(f"clock net {net} is driven by {self.cells[driver[0]]} {driver[0]}")
            net = source
        root = self.clock_of[net]
        for passed in seen:
            self.clock_of[passed] = root
        return root

    def trace_chain(self, index):
        """Walk back from scan_out[index] to scan_in[index] and return the flops from scan_in."""
        net = f"scan_out[{index}]"
        start = f"scan_in[{index}]"
        flops = []
        passed = 0
        while net != start:
            driver = self.driver_of(net)
            if driver is None:
                raise CheckError(f"chain {index} reaches input {net}, not {start}")
            name, pin = driver
            if SCAN_FLOP.match(self.cells[name]):
                flops.append(name)
                net = self.pins[name].get(SCAN_INPUT)
            else:
                net = self.through(name, PASS_CELLS)
                passed += 1
            if not net:
                raise CheckError(f"chain {index} stops at {self.cells[name]} {name}")
            if len(flops) + passed > len(self.cells):
                raise CheckError(f"chain {index} loops")
        flops.reverse()
        return flops, passed


# Placement checks
def check_outline(views):
    abstract = views.abstract()
    size = abstract["size"]
    die = (views.figure("die_width"), views.figure("die_height"))
    if size != (nm(die[0]), nm(die[1])):
        raise CheckError(f"abstract is {um(size[0])} x {um(size[1])} um, the rule {die[0]:g} x {die[1]:g} um")
    if abstract["origin"] != (0, 0):
        raise CheckError(f"abstract origin at {um(abstract['origin'][0])}, {um(abstract['origin'][1])}")
    symmetry = abstract["symmetry"] or "none"
    return f"{um(size[0])} x {um(size[1])} um, origin 0 0, symmetry {symmetry}"


def check_copies(views):
    copies = views.placement()
    wanted = {(column, row) for column in range(COLUMNS) for row in range(ROWS)}
    faults = []
    if set(copies) != wanted:
        faults.append(f"{len(copies)} copies, not the {COLUMNS} x {ROWS} of the rule")
    grid = nm(ORIGIN_GRID)
    for (column, row), (name, x, y, orientation) in sorted(copies.items()):
        if orientation not in ALLOWED_ORIENTATIONS:
            faults.append(f"{name} in {orientation}")
        if x % grid or y % grid:
            faults.append(f"{name} at {um(x)}, {um(y)} off the {ORIGIN_GRID} um grid")
        elif (x, y) != (nm(column * views.step[0]), nm(row * views.step[1])):
            faults.append(f"{name} at {um(x)}, {um(y)}, not at its column and row")
    if faults:
        raise CheckError(f"{len(faults)} faults: " + "; ".join(faults[:6]))
    return f"{len(copies)} copies in {'/'.join(sorted(ALLOWED_ORIENTATIONS))} on the {ORIGIN_GRID} um grid"


def check_overlap(views):
    width, height = views.abstract()["size"]
    copies = sorted(views.placement().values())
    faults = []
    for index, (name, x, y, _) in enumerate(copies):
        for other, ox, oy, _ in copies[index + 1:]:
            if x < ox + width and ox < x + width and y < oy + height and oy < y + height:
                faults.append(f"{name} and {other}")
    if faults:
        raise CheckError(f"{len(faults)} overlaps: " + "; ".join(faults[:6]))
    step_x = min((abs(a[1] - b[1]) for a in copies for b in copies if a[1] != b[1]), default=0)
    step_y = min((abs(a[2] - b[2]) for a in copies for b in copies if a[2] != b[2]), default=0)
    return f"no overlap, gaps {um(step_x - width)} um between columns and {um(step_y - height)} um between rows"


def edge_groups(abstract):
    """Count the signal pins on each edge of the abstract."""
    width, height = abstract["size"]
    groups = {"north": [], "south": [], "east": [], "west": []}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            raise CheckError(f"abstract pin {name} has no shape")
        _, x1, y1, x2, y2 = pin["rects"][0]
        distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        groups[min(distances, key=distances.get)].append(name)
    return groups


def channel_needs(views):
    """Return the width in um that a column and a row channel must hold, with the wires counted."""
    groups = edge_groups(views.abstract())
    pins = [name for names in groups.values() for name in names]
    ring = sum(1 for name in pins if name.startswith("ring_out_"))
    chains = sum(1 for name in pins if name.startswith("scan_in"))
    clocks = sum(1 for name in pins if name in CLOCK_PINS)
    if not ring or not chains or clocks != len(CLOCK_PINS) or "scan_en" not in pins:
        raise CheckError(f"abstract has {ring} ring outputs, {chains} scan inputs, {clocks} clocks")
    routing = [("ring", ring), ("scan", chains + 1), ("resets", RESET_WIRES), ("clocks", clocks * CLOCK_TRACKS)]
    exports = views.passing_exports * len(groups["east"])
    column = [("east group", len(groups["east"])), ("west group", len(groups["west"]))] + routing
    if views.passing_exports:
        column.append((f"export buses of {views.passing_exports} other copies", exports))
    row = [("north group", len(groups["north"])), ("south group", len(groups["south"]))] + routing
    needs = {}
    for channel, items in (("column", column), ("row", row)):
        density, layers = views.channel_density()[channel]
        wires = sum(count for _, count in items)
        needs[channel] = wires / density
        print(f"  {channel} channel must hold " + ", ".join(f"{label} {count}" for label, count in items)
              + f", {wires} wires at {density:.1f} a um on {'/'.join(layers)}: {needs[channel]:.2f} um")
    return needs


def check_channels(views):
    width, height = views.abstract()["size"]
    needs = channel_needs(views)
    copies = views.placement()
    gaps = {"column": [], "row": []}
    for (column, row), (name, x, y, _) in sorted(copies.items()):
        if (column + 1, row) in copies:
            right, right_x, _, _ = copies[(column + 1, row)]
            gaps["column"].append((right_x - x - width, name, right))
        if (column, row + 1) in copies:
            above, _, above_y, _ = copies[(column, row + 1)]
            gaps["row"].append((above_y - y - height, name, above))
    faults = []
    details = []
    for channel in ("column", "row"):
        if not gaps[channel]:
            raise CheckError(f"no neighbouring copies that leave a {channel} channel")
        gap, first, second = min(gaps[channel])
        if gap < nm(needs[channel]):
            faults.append(f"{channel} channel {um(gap)} um wide between {first} and {second}, "
                          f"{needs[channel]:.2f} um needed")
        details.append(f"{channel} channel {um(gap)} um wide, {needs[channel]:.2f} um needed")
    if faults:
        raise CheckError("; ".join(faults))
    return ", ".join(details)


def check_straps(layer):
    def check(views):
        checked, faults = strap_faults(views, layer, views.placement())
        if faults:
            raise CheckError(f"{len(faults)} of {checked} straps off their net's tracks: " + "; ".join(faults[:4]))
        return f"{checked} straps of {len(views.placement())} copies on their own net's tracks"
    return check


def check_orientations(views):
    keeping = []
    for orientation in ORIENTATIONS:
        counts = []
        for layer in STRAP_LAYERS:
            checked, faults = strap_faults(views, layer, rule_copies(views.step, orientation))
            counts.append(f"{layer} {checked - len(faults)} of {checked}")
        kept = all(count.split()[1] == count.split()[3] for count in counts)
        print(f"  orientation {orientation} on the rule's origins: {'keeps' if kept else 'does not keep'} every strap "
              f"on its net's track ({', '.join(counts)} on track)")
        if kept:
            keeping.append(orientation)
    if not ALLOWED_ORIENTATIONS <= set(keeping):
        raise CheckError(f"the allowed {sorted(ALLOWED_ORIENTATIONS)} do not keep the straps on track")
    return f"straps stay on track in {', '.join(keeping)}"


def check_feeds(views):
    abstract = views.abstract()
    width, height = abstract["size"]
    straps = {net: [rect[1:] for rect in abstract["pins"][net]["rects"] if rect[0] == "M9"]
              for net in STRAP_OFFSETS if net in abstract["pins"]}
    if set(straps) != set(STRAP_OFFSETS) or not all(straps.values()):
        raise CheckError(f"abstract has M9 straps of {', '.join(net for net in straps if straps[net]) or 'no net'}")
    feeds = views.feeds()
    if set(feeds) != set(STRAP_OFFSETS):
        raise CheckError(f"analysed feed points of {sorted(feeds)}, supplies {sorted(STRAP_OFFSETS)}")

    def strap_net(point):
        for net, boxes in straps.items():
            if any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes):
                return net
        return None

    def other_net(net):
        return next(key for key in STRAP_OFFSETS if key != net)

    # Hold each analysed point to a strap of its own net
    faults = []
    analysed = {}
    for net, points in feeds.items():
        if any(layer != "M9" for layer, x, y in points):
            raise CheckError(f"analysed {net} feed points on other layers than M9")
        analysed[net] = sorted((nm(x), nm(y)) for layer, x, y in points)
        for wanted, label in ((other_net(net), f"on M9 straps of {other_net(net)}"), (None, f"on no M9 strap of {net}")):
            wrong = [point for point in analysed[net] if strap_net(point) == wanted]
            if wrong:
                faults.append(f"analysed {net} feed points {label}: {len(wrong)}, the first at "
                              f"{um(wrong[0][0])}, {um(wrong[0][1])} um")

    # Hold the array's bump columns to its M9 mesh
    # The array's mesh continues the level's straps at its mesh pitch from the
    # array's origin, over the copies and the channels, so a bump column on a
    # track of the other net joins the rails even where no copy lies under it.
    pitch = nm(BUMP_PITCHES.get(views.arguments.top, BUMP_PITCH))
    mesh = nm(views.figure("mesh_pitch"))
    copies = views.placement()
    extent = max(x for _, x, _, _ in copies.values()) + width
    bumps = {net: (points[0][0] % pitch, points[0][1] % pitch) for net, points in analysed.items()}
    columns = 0
    for net, (bump_x, _) in bumps.items():
        other = other_net(net)
        positions = range(bump_x, extent + 1, pitch)
        columns += len(positions)
        wrong = [x for x in positions if (x - nm(STRAP_OFFSETS[other])) % mesh == 0]
        off = [x for x in positions if (x - nm(STRAP_OFFSETS[net])) % mesh and x not in wrong]
        for found, label in ((wrong, f"on {other} tracks"), (off, "off every track")):
            if found:
                faults.append(f"{len(found)} of {len(positions)} {net} bump columns of the array {label} of its M9 mesh, "
                              f"the first at x {um(found[0])} um")

    # Take the array's bumps at the phase of the analysed points
    # A bump that lands on a strap of its net beyond the analysed pattern
    # only adds a feed point, which can lower the drop but never raise it, so
    # it is listed and not counted as a fault. At 21.6 um the VDD row 2.4 um
    # above the south edge is such a row, because the M8 mesh of VDD starts at
    # 9.6 um and the analysis takes only the crossings of M9 and M8.
    extra = {}
    for (column, row), (name, x, y, orientation) in sorted(copies.items()):
        for net, (bump_x, bump_y) in bumps.items():
            phase_x = (bump_x - x) % pitch
            phase_y = (bump_y - y) % pitch
            seen = []
            for local_x in range(phase_x, width + 1, pitch):
                for local_y in range(phase_y, height + 1, pitch):
                    seen.append(orient(orientation, (width, height), local_x, local_y))
            wrong = [point for point in seen if strap_net(point) == other_net(net)]
            if wrong:
                faults.append(f"{name} takes {len(wrong)} {net} bumps on M9 straps of {other_net(net)}")
            missing = sorted(set(analysed[net]) - set(seen))
            if missing:
                faults.append(f"{name} {net} phase {um(phase_x)}, {um(phase_y)}, {len(missing)} of "
                              f"{len(analysed[net])} analysed points not seen")
                continue
            added = sorted(point for point in set(seen) - set(analysed[net]) if strap_net(point) == net)
            extra.setdefault((net, tuple(added)), []).append(name)
    if faults:
        raise CheckError(f"{len(faults)} faults: " + "; ".join(faults[:6]))
    for (net, added), names in sorted(extra.items()):
        if added:
            rows = ", ".join(sorted({um(point[1]) for point in added}, key=float))
            print(f"  {len(names)} copies see {len(added)} more {net} points on their straps than analysed, at y {rows} um")
    phases = ", ".join(f"{net} {um(points[0][0] % pitch)}, {um(points[0][1] % pitch)}" for net, points in analysed.items())
    counts = ", ".join(f"{len(points)} {net}" for net, points in analysed.items())
    total = sum(len(points) * len(names) for (net, points), names in extra.items())
    more = f", {total} more on straps in all" if total else ""
    return (f"every copy sees the analysed {counts} feed points{more}, bump pitch {um(pitch)} um, phase {phases} um, "
            f"{columns} bump columns on their own net's tracks of the {um(mesh)} um mesh")


# Timing
def wire_rc(views):
    path = os.path.join(views.arguments.platform, "setRC.tcl")
    layers = {}
    for match in re.finditer(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", read_text(path)):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    tech = views.tech()
    horizontal = [layer for layer in ("M4", "M5") if tech[layer] == "HORIZONTAL"]
    vertical = [layer for layer in ("M4", "M5") if tech[layer] == "VERTICAL"]
    if len(horizontal) != 1 or len(vertical) != 1 or not all(layer in layers for layer in ("M4", "M5")):
        raise CheckError(f"{path}: no RC for one horizontal and one vertical layer of M4 and M5")
    return layers[horizontal[0]], layers[vertical[0]], horizontal[0], vertical[0]


def pin_center(abstract, name):
    pin = abstract["pins"].get(name)
    if not pin or not pin["rects"]:
        raise CheckError(f"abstract has no pin {name}")
    _, x1, y1, x2, y2 = pin["rects"][0]
    return (x1 + x2) // 2, (y1 + y2) // 2


def ring_links(ports):
    """Pair each ring output with the ring input of the next copy, by name and direction."""
    links = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if not name.startswith("ring_out_"):
            continue
        partner = "ring_in_" + name[len("ring_out_"):]
        if partner not in ports:
            raise CheckError(f"{name} has no {partner}")
        if direction != "output" or ports[partner][0] != "input" or ports[partner][1:] != (msb, lsb):
            raise CheckError(f"{name} ({direction}) cannot drive {partner} ({ports[partner][0]})")
        links.append((name[len("ring_out_"):], msb, lsb))
    if not links:
        raise CheckError("no ring ports")
    return links


def bit_names(base, msb, lsb):
    if msb is None:
        return [base]
    return [f"{base}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]


def write_array(views, work):
    """Write the array netlist and return the hops, their wire loads and the neighbour ports."""
    top = views.arguments.top
    ports, _ = views.netlist()
    abstract = views.abstract()
    copies = views.placement()
    links = ring_links(ports)
    (horizontal_r, horizontal_c), (vertical_r, vertical_c), horizontal, vertical = wire_rc(views)
    print(f"  wire model: {horizontal} {horizontal_c:.4f} fF/um horizontal, {vertical} {vertical_c:.4f} fF/um vertical "
          f"(platform setRC.tcl), wire resistance as a lumped delay beside the setup slack")

    order = ring_order()
    hops = []
    for index, key in enumerate(order):
        target = order[(index + 1) % len(order)]
        if abs(key[0] - target[0]) + abs(key[1] - target[1]) != 1:
            raise CheckError(f"ring hop {index} joins copies that are not neighbours")
        kind = "vertical" if key[0] == target[0] else "horizontal"
        hops.append((index, key, target, kind))

    # Neighbour ports
    sides = {"export": (EXPORT_COPY, "exp_"), "texture": (TEXTURE_COPY, "tex_")}
    top_ports = []
    for side, (key, prefix) in sides.items():
        for name, (direction, msb, lsb) in sorted(ports.items()):
            if name.startswith(prefix):
                top_ports.append((side, key, name, direction, msb, lsb))

    lines = [f"module {top}_array (clk, ring_clk, " + ", ".join(entry[2] for entry in top_ports) + ");"]
    lines.append(" input clk;\n input ring_clk;")
    for _, _, name, direction, msb, lsb in top_ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f" {direction} {width}{name};")
    for index, _, _, _ in hops:
        for suffix, msb, lsb in links:
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            lines.append(f" wire {width}hop{index}_{suffix};")
    hop_in = {target: index for index, _, target, _ in hops}
    hop_out = {key: index for index, key, _, _ in hops}
    for key in order:
        name = copies[key][0]
        connections = [".clk(clk)", ".ring_clk(ring_clk)"]
        for suffix, _, _ in links:
            connections.append(f".ring_out_{suffix}(hop{hop_out[key]}_{suffix})")
            connections.append(f".ring_in_{suffix}(hop{hop_in[key]}_{suffix})")
        for side, side_key, port, _, _, _ in top_ports:
            if side_key == key:
                connections.append(f".{port}({port})")
        lines.append(f" {top} {name} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    with open(os.path.join(work, "array.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Hop wire loads
    loads = []
    hop_rows = []
    for index, key, target, kind in hops:
        source_name, source_x, source_y, source_orientation = copies[key]
        target_name, target_x, target_y, target_orientation = copies[target]
        longest = None
        for suffix, msb, lsb in links:
            for out_bit, in_bit in zip(bit_names(f"ring_out_{suffix}", msb, lsb), bit_names(f"ring_in_{suffix}", msb, lsb)):
                ox, oy = orient(source_orientation, abstract["size"], *pin_center(abstract, out_bit))
                ix, iy = orient(target_orientation, abstract["size"], *pin_center(abstract, in_bit))
                dx = abs(source_x + ox - target_x - ix) / 1000
                dy = abs(source_y + oy - target_y - iy) / 1000
                # A hop along a row passes the copy between its pins in the
                # channel above or below it, since M1 to M7 are blocked over
                # a copy.
                if kind == "horizontal":
                    height = abstract["size"][1]
                    dy = min(2 * height - oy - iy, oy + iy) / 1000
                load = dx * horizontal_c + dy * vertical_c
                resistance = dx * horizontal_r + dy * vertical_r
                net = f"hop{index}_{suffix}" + (out_bit[len(f"ring_out_{suffix}"):])
                loads.append(f"set_load {load:.3f} [get_nets {{{net}}}]")
                if longest is None or dx + dy > longest[0]:
                    longest = (dx + dy, load, resistance)
        hop_rows.append((index, source_name, target_name, kind, *longest))
    return hops, hop_rows, loads, top_ports, links


def port_budget(limits, name):
    for entry in limits["timing"]["port"]:
        if "func" in entry.get("modes", []) and any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in entry["name"]):
            return entry
    raise CheckError(f"limits give no functional budget for {name}")


def clock_limits(limits, name):
    for entry in limits["timing"]["clock"]:
        if name in entry["name"] and "func" in entry.get("modes", []):
            return entry
    raise CheckError(f"limits give no functional clock {name}")


def write_constraints(views, work, corner, loads, top_ports, model):
    limits = views.limits()
    driver = next((entry for entry in limits["timing"]["port"] if "driver" in entry), None)
    if driver is None:
        raise CheckError("limits give no port driver and load")
    lines = ["# Array constraints, times in ps and loads in fF"]
    for clock in ("clk", "ring_clk"):
        entry = clock_limits(limits, clock)
        hold, setup = (value * 1000 for value in entry["uncertainty_ns"])
        lines.append(f"create_clock -name {clock} -period {entry['period_ns'] * 1000:g} [get_ports {clock}]")
        lines.append(f"set_clock_uncertainty -setup {setup:g} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {hold:g} [get_clocks {clock}]")

    # The model's arcs count from the clock pins, which sta follows only with
    # propagated clocks. With ideal ones it takes the clock tree path off the
    # launch and the capture, at the opposite extremes of min and max.
    lines.append("set_propagated_clock [get_clocks {clk ring_clk}]")

    # The port budgets count from the neighbour's registers, whose clock
    # arrives at the mean insertion delay of the slice's own, so the neighbour
    # is a virtual clock with that latency.
    tree = [group["rise"] for group in model["pins"]["clk"]["groups"] if group["type"] in ("min_clock_tree_path", "max_clock_tree_path")]
    if len(tree) != 2 or None in tree:
        raise CheckError(f"{corner.upper()} model has no clock tree path of clk")
    latency = sum(tree) / 2
    clk = clock_limits(limits, "clk")
    hold, setup = (value * 1000 for value in clk["uncertainty_ns"])
    lines.append(f"create_clock -name neighbour_clk -period {clk['period_ns'] * 1000:g}")
    lines.append(f"set_clock_latency {latency:.2f} [get_clocks neighbour_clk]")
    lines.append(f"set_clock_uncertainty -setup {setup:g} [get_clocks neighbour_clk]")
    lines.append(f"set_clock_uncertainty -hold {hold:g} [get_clocks neighbour_clk]")
    for _, _, name, direction, _, _ in top_ports:
        budget = port_budget(limits, name)
        low, high = (value * 1000 for value in budget[f"{direction}_ns"])
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append(f"{command} -clock neighbour_clk -max {high:g} [get_ports {{{name}*}}]")
        lines.append(f"{command} -clock neighbour_clk -min {low:g} [get_ports {{{name}*}}]")
        if direction == "input":
            lines.append(f"set_driving_cell -lib_cell {driver['driver']} -pin Y [get_ports {{{name}*}}]")
        else:
            lines.append(f"set_load {driver['load_ff']:g} [get_ports {{{name}*}}]")
    lines.extend(loads)
    path = os.path.join(work, f"array_{corner}.sdc")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return latency


def read_handoff_constraints(path):
    """Return the functional clock periods and the max delay of each port bit in the hand-off constraints, in ps."""
    text = read_text(path)
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock\s+-name\s+\{?(\S+?)\}?\s+-period\s+([\d.]+)", text, re.M)}
    delays = {}
    for value, port in re.findall(r"^set_(?:input|output)_delay\s+([\d.]+)\s.*-max\s.*\[get_ports\s+\{([^}]+)\}\]", text, re.M):
        delays[port] = float(value)
    return periods, delays


def budget_faults(views, top_ports):
    """Compare the limits that the array is timed with against the hand-off constraints."""
    limits = views.limits()
    periods, delays = views.get("hand-off constraints",
                                lambda: read_handoff_constraints(views.path(f"{views.arguments.top}.sdc")))
    faults = []
    for clock in ("clk", "ring_clk"):
        period = clock_limits(limits, clock)["period_ns"] * 1000
        if periods.get(clock) != period:
            faults.append(f"{clock} period {period:g} ps in the limits, {periods.get(clock, 'none')} in the hand-off constraints")
    for _, _, name, direction, msb, lsb in top_ports:
        budget = port_budget(limits, name)[f"{direction}_ns"][1] * 1000
        given = {delays.get(bit) for bit in bit_names(name, msb, lsb)}
        if given != {budget}:
            faults.append(f"{name} budget {budget:g} ps in the limits, {', '.join(str(value) for value in given)} "
                          f"in the hand-off constraints")
    return faults


def run_sta(views, work, corner, check, pins_file, driver_lib):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "array_timing.tcl")
    environment = dict(os.environ, VIEWS_MODEL=os.path.abspath(views.path(f"{views.arguments.top}_{corner}.lib")),
                       VIEWS_DRIVER_LIB=driver_lib, VIEWS_WORK=os.path.abspath(work), VIEWS_CORNER=corner,
                       VIEWS_CHECK=check, VIEWS_PINS=os.path.abspath(pins_file), VIEWS_TOP=views.arguments.top)
    log = os.path.join(work, f"sta_{corner}.log")
    print(f"  sta: {corner.upper()} session, log {log}", flush=True)
    start = time.time()
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(views.arguments.threads), "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=views.arguments.timeout)
    except FileNotFoundError:
        raise CheckError("sta is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta ran past {views.arguments.timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(f"  sta: {corner.upper()} session took {time.time() - start:.1f} s", flush=True)
    if result.returncode != 0 or "views: done" not in result.stdout:
        raise CheckError(f"sta {corner} exited {result.returncode}, see {log}")
    return result.stdout.splitlines()


def arc_faults(model, output):
    """Compare the arcs that sta read with the file, and look for pins without timing."""
    read = {}
    for line in output:
        if line.startswith("arc "):
            _, source, target, role = line.split(" ", 3)
            read.setdefault(target, []).append((source, role))
    faults = []
    for pin, data in sorted(model["pins"].items()):
        if len(read.get(pin, [])) != len(data["groups"]):
            faults.append(f"{pin}: {len(data['groups'])} timing groups in the file, {len(read.get(pin, []))} arcs read")
        if pin in CLOCK_PINS or pin in UNTIMED_PINS:
            continue
        clock = "ring_clk" if RING_CLOCK_PINS.match(pin) else "clk"
        if data["direction"] == "output":
            wanted = ["Reg Clk to Q"]
        elif pin in SETUP_ONLY_PINS:
            wanted = ["setup"]
        else:
            wanted = ["setup", "hold"]
        roles = {role for source, role in read.get(pin, []) if source == clock}
        missing = [role for role in wanted if role not in roles]
        if missing:
            faults.append(f"{pin} has no {' or '.join(missing)} arc from {clock}")
    total = sum(len(data["groups"]) for data in model["pins"].values())
    print(f"  arcs: {total} timing groups in the model, {sum(len(arcs) for arcs in read.values())} read by sta")
    for pin in sorted(UNTIMED_PINS):
        print(f"  note: {pin} is left without timing, {len(read.get(pin, []))} arcs")
    return total, faults


def check_timing(corner, check):
    def run(views):
        work = os.path.join(views.work, "timing")
        os.makedirs(work, exist_ok=True)
        model = views.model(corner)
        if model["units"] != ("1ps", "1,fF"):
            raise CheckError(f"{corner.upper()} model units {model['units']}, expected 1ps and 1 fF")
        hops, hop_rows, loads, top_ports, links = views.get("array netlist", lambda: write_array(views, work), own=True)
        faults = budget_faults(views, top_ports)
        limits = views.limits()
        budgets = sorted({(name.split("_")[0], port_budget(limits, name)[f"{direction}_ns"][1] * 1000)
                          for _, _, name, direction, _, _ in top_ports})
        print(f"  clk {clock_limits(limits, 'clk')['period_ns'] * 1000:g} ps, port budgets "
              + ", ".join(f"{prefix}_* {value:g} ps" for prefix, value in budgets)
              + (", as in the hand-off constraints" if not faults else ""))
        latency = write_constraints(views, work, corner, loads, top_ports, model)
        print(f"  neighbour registers at the mean clock tree path of clk, {latency:.1f} ps")

        # List the pins to time
        copies = views.placement()
        rows = []
        for index, key, target, kind in hops:
            for suffix, msb, lsb in links:
                rows.extend((kind, f"{copies[target][0]}/{bit}") for bit in bit_names(f"ring_in_{suffix}", msb, lsb))
        for side, key, name, direction, msb, lsb in top_ports:
            rows.extend((side, f"{copies[key][0]}/{bit}") for bit in bit_names(name, msb, lsb))
        pins_file = os.path.join(work, f"pins_{corner}.txt")
        with open(pins_file, "w") as handle:
            handle.write("".join(f"{kind} {pin}\n" for kind, pin in rows))

        # Run sta on the model and the driver's library
        library = os.path.join(views.arguments.platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner.upper()}_nldm_220122.lib.gz")
        if not os.path.isfile(library):
            raise CheckError(f"cannot read {library}")
        output = run_sta(views, work, corner, check, pins_file, library)
        faults.extend(f"sta: {line}" for line in output if re.match(r"(Warning|Error)", line))
        total, arc_list = arc_faults(model, output)
        faults.extend(arc_list)

        # Sort the slacks by class
        slacks = {}
        unconstrained = []
        for line in output:
            if line.startswith("slack "):
                _, kind, pin, value = line.split()
                if value in ("INF", "-INF") or abs(float(value)) > 1e20:
                    unconstrained.append(pin)
                else:
                    slacks.setdefault(kind, []).append((float(value), pin))
        if len(unconstrained) + sum(len(values) for values in slacks.values()) != len(rows):
            faults.append(f"sta gave slacks of {len(unconstrained) + sum(len(v) for v in slacks.values())} of {len(rows)} pins")
        if unconstrained:
            faults.append(f"{len(unconstrained)} unconstrained: " + ", ".join(unconstrained[:4]))
        label = "setup" if check == "max" else "hold"
        for kind in ("vertical", "horizontal", "export", "texture"):
            if kind not in slacks:
                faults.append(f"no timed {kind} pin")
                continue
            worst, pin = min(slacks[kind])
            print(f"  {corner.upper()} {label} worst slack {kind:16s} {worst:9.1f} ps at {pin}")
            if worst < 0:
                negative = sum(1 for value, _ in slacks[kind] if value < 0)
                faults.append(f"{negative} {kind} pins with negative {label} slack, worst {worst:.1f} ps at {pin}")

        # Report the hop wires
        # The load model leaves out the wire's resistance, so its lumped
        # delay is set beside the slack.
        if check == "max":
            # The lumped wire delay of the longest bit is taken off the
            # class's worst setup slack, which the load model alone leaves out.
            for kind in ("vertical", "horizontal"):
                members = [row for row in hop_rows if row[3] == kind]
                index, source, target, _, length, load, resistance = max(members, key=lambda row: row[4])
                elmore = 0.5 * resistance * load
                worst = min(slacks.get(kind, [(0.0, "")]))[0]
                print(f"  {len(members)} {kind} hops, longest bit {length:.1f} um from {source} to {target}, "
                      f"{load:.1f} fF, {resistance:.2f} kohm, wire delay 0.5 R C {elmore:.1f} ps, "
                      f"setup slack less wire delay {worst - elmore:.1f} ps")
                if worst - elmore < 0:
                    faults.append(f"{kind} hop setup slack {worst:.1f} ps is less than its wire delay {elmore:.1f} ps")
        for line in output:
            if line.startswith("capacitance "):
                faults.append(line[len('capacitance '):])
        if faults:
            raise CheckError(f"{len(faults)} faults: " + "; ".join(faults[:6]))
        return f"{len(rows)} pins timed, {total} arcs read, every slack positive"
    return run


# Netlist checks
def check_chain(index):
    def run(views):
        netlist = views.get("netlist connections", lambda: Netlist(views))
        chains = views.chains()
        if index not in chains:
            raise CheckError(f"chain order has no chain {index}")
        listed = chains[index]
        flops, passed = netlist.trace_chain(index)
        clocks = {}
        for flop in flops:
            clock_net = netlist.pins[flop].get("CLK")
            clocks.setdefault(netlist.clock_root(clock_net), []).append(flop)
        faults = []
        if len(flops) != len(listed["flops"]):
            faults.append(f"{len(flops)} flops traced, {len(listed['flops'])} listed")
        if set(clocks) != {listed["clock"]}:
            faults.append(f"clocks {', '.join(f'{clock} ({len(members)})' for clock, members in clocks.items())}, listed {listed['clock']}")
        if flops and listed["flops"]:
            if flops[0] != listed["flops"][0]:
                faults.append(f"first flop {flops[0]}, listed {listed['flops'][0]}")
            if flops[-1] != listed["flops"][-1]:
                faults.append(f"last flop {flops[-1]}, listed {listed['flops'][-1]}")
            for position, (traced, wanted) in enumerate(zip(flops, listed["flops"])):
                if traced != wanted:
                    faults.append(f"position {position} is {traced}, listed {wanted}")
                    break
        if faults:
            raise CheckError("; ".join(faults))
        return (f"{len(flops)} flops on {listed['clock']}, {passed} cells between, "
                f"first {flops[0]}, last {flops[-1]}")
    return run


def compare_ports(reference, other, label):
    faults = []
    for base in sorted(set(reference) | set(other)):
        if base not in other:
            faults.append(f"{base} missing from the {label}")
        elif base not in reference:
            faults.append(f"{base} only in the {label}")
        elif reference[base] != other[base]:
            direction, width, whole = other[base]
            faults.append(f"{base} is {direction} {width} bits{'' if whole else ' with gaps'} in the {label}, "
                          f"{reference[base][0]} {reference[base][1]} in the netlist")
    return faults


def check_abstract_pins(views):
    ports, _ = views.netlist()
    netlist = bus_table(port_bits(ports))
    abstract = views.abstract()
    bits = {name: pin["direction"].lower() for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = compare_ports(netlist, bus_table(bits), "abstract")
    supplies = sorted(name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if faults:
        raise CheckError(f"{len(faults)} differences: " + "; ".join(faults[:6]))
    return f"{len(netlist)} ports, {len(bits)} bits alike, supplies {', '.join(supplies)} aside"


def check_model_pins(corner):
    def run(views):
        ports, _ = views.netlist()
        netlist = bus_table(port_bits(ports))
        model = views.model(corner)
        faults = compare_ports(netlist, bus_table({name: pin["direction"] for name, pin in model["pins"].items()}),
                               f"{corner.upper()} model")
        if model["cell"] != views.arguments.top:
            faults.append(f"model cell {model['cell']}")
        if faults:
            raise CheckError(f"{len(faults)} differences: " + "; ".join(faults[:6]))
        return f"{len(netlist)} ports alike"
    return run


# One name throughout
# The array finds the grade by the macro name in every view. A netlist that
# also defined another level's top would give the array two different modules
# of one name.
def check_netlist_modules(views):
    top = views.arguments.top
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(views.path(f"{top}.v")), flags=re.S)
    modules = [unescape(name) for name in re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)]
    faults = [f"defines {name}, another level's top" for name in modules if name in PITCHES and name != top]
    if modules != [top]:
        faults.append(f"modules {', '.join(modules) or 'none'}, not {top} alone")
    if faults:
        raise CheckError("; ".join(faults))
    return f"one module, {top}"


def check_abstract_macro(views):
    top = views.arguments.top
    macros = list(read_macro_lef(views.path(f"{top}.lef")))
    if macros != [top]:
        raise CheckError(f"MACRO {', '.join(macros) or 'none'}, not {top} alone")
    return f"one MACRO, {top}"


def check_model_names(views):
    top = views.arguments.top
    faults = []
    for corner in MODEL_CORNERS.get(top, CORNERS):
        path = views.path(f"{top}_{corner}.lib")
        text = read_text(path)
        libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
        if libraries != [f"{top}_{corner}"]:
            faults.append(f"{corner.upper()} library {', '.join(libraries) or 'none'}, not {top}_{corner}")
        if cells != [top]:
            faults.append(f"{corner.upper()} cells {', '.join(cells) or 'none'}, not {top} alone")
    if faults:
        raise CheckError("; ".join(faults))
    corners = "/".join(corner.upper() for corner in MODEL_CORNERS.get(top, CORNERS))
    return f"{corners} models each hold one cell, {top}"


def check_layout_name(views):
    top = views.arguments.top
    try:
        import klayout.db
    except ImportError:
        raise CheckError("the klayout module is not installed for this Python")
    path = views.path(f"{top}.gds")
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    faults = [f"holds a cell {cell.name}, another level's top" for cell in layout.each_cell()
              if cell.name in PITCHES and cell.name != top]
    if tops != [top]:
        faults.append(f"top cells {', '.join(tops) or 'none'}, not {top} alone")
    if faults:
        raise CheckError("; ".join(faults))
    return f"top cell {top} of {layout.cells()} cells"


def check_other_names(views):
    top = views.arguments.top
    faults = []
    for corner in CORNERS:
        path = views.path(f"{top}_{corner}.spef")
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
        with open(path) as handle:
            head = "".join(handle.readline() for _ in range(20))
        design = re.findall(r'^\*DESIGN\s+"?([^"\s]+)', head, re.M)
        if design != [top]:
            faults.append(f"{corner.upper()} parasitics name design {', '.join(design) or 'none'}")
    current = re.findall(r"^current_design\s+(\S+)", read_text(views.path(f"{top}.sdc")), re.M)
    if current != [top]:
        faults.append(f"constraints set current_design {', '.join(current) or 'nowhere'}")
    if faults:
        raise CheckError("; ".join(faults))
    return f"parasitics and constraints name {top}"


# Insertion delay by port group
def read_insertion(path, corner):
    """Return {group: (clock, registers, mean)} of a port-group insertion report, times in ps."""
    lines = read_text(path).splitlines()
    if not lines or f" at {corner.upper()}," not in lines[0]:
        raise CheckError(f"{path}: title is not of {corner.upper()}")
    columns = ["Group", "Clock", "Registers", "Earliest", "Mean", "Latest"]
    header = next((index for index, line in enumerate(lines) if line.split() == columns), None)
    if header is None:
        raise CheckError(f"{path}: no table header")
    row = re.compile(r"(\S.*?)\s+(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
    groups = {}
    for line in lines[header + 1:]:
        if not line.strip():
            break
        match = row.fullmatch(line.strip())
        if not match:
            raise CheckError(f"{path}: cannot read '{line}'")
        groups[match.group(1)] = (match.group(2), int(match.group(3)), float(match.group(5)))
    missing = [group for group in INSERTION_GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no row of {', '.join(missing)}")
    return groups


def check_insertion(corner):
    def run(views):
        top = views.arguments.top
        reference = INSERTION_REFERENCE[top]
        window = INSERTION_WINDOWS[corner]
        own_path = views.path(f"{top}_insertion_{corner}.rpt")
        slot_path = os.path.join(views.arguments.reference_views, f"{reference}_insertion_{corner}.rpt")
        print(f"  means of {own_path} against {slot_path}")
        own = read_insertion(own_path, corner)
        slot = read_insertion(slot_path, corner)

        # Compare the means, group by group
        width = max(len(reference), len(top)) + 3
        print(f"  {'Group':16s} {reference:>{width}s} {top:>{width}s} {'Difference':>11s}")
        faults = []
        for group in INSERTION_GROUPS:
            difference = own[group][2] - slot[group][2]
            verdict = "within" if abs(difference) <= window else "outside"
            print(f"  {group:16s} {slot[group][2]:{width - 3}.1f} ps {own[group][2]:{width - 3}.1f} ps "
                  f"{difference:+8.1f} ps  {verdict} {window:g} ps")
            for source, label in ((own, top), (slot, reference)):
                if source[group][0] != "clk" or source[group][1] == 0:
                    faults.append(f"{group} of {label} is {source[group][1]} registers on {source[group][0]}")
            if verdict == "outside":
                faults.append(f"{group} mean {own[group][2]:.1f} ps is {difference:+.1f} ps from {reference}'s "
                              f"{slot[group][2]:.1f} ps")
        if faults:
            raise CheckError(f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'} (window {window:g} ps): "
                             + "; ".join(faults))
        return f"every group mean within {window:g} ps of {reference}'s"
    return run


def parts(top):
    corners = MODEL_CORNERS.get(top, CORNERS)
    checks = {"ss": "max", "tt": "max", "ff": "min"}
    level = {
        "placement": [
            ("abstract outline", check_outline),
            ("copy origins", check_copies),
            ("copy overlap", check_overlap),
            ("channels", check_channels),
            ("M9 supply tracks", check_straps("M9")),
            ("M8 supply tracks", check_straps("M8")),
            ("orientations", check_orientations),
            ("feed points", check_feeds),
        ],
        "timing": [(f"{corner.upper()} model and {'setup' if checks[corner] == 'max' else 'hold'}",
                    check_timing(corner, checks[corner])) for corner in corners],
        "netlist": [("scan chain " + str(index), check_chain(index)) for index in range(8)] + [
            ("abstract pins", check_abstract_pins),
        ] + [(f"{corner.upper()} model pins", check_model_pins(corner)) for corner in corners],
        "names": [
            ("netlist modules", check_netlist_modules),
            ("abstract macro", check_abstract_macro),
            ("model names", check_model_names),
            ("layout top cell", check_layout_name),
            ("parasitics and constraints", check_other_names),
        ],
    }
    if top in INSERTION_REFERENCE:
        level["insertion"] = [(f"{corner.upper()} insertion against {INSERTION_REFERENCE[top]}", check_insertion(corner))
                              for corner in INSERTION_WINDOWS]
    return level


# Parts that run once a pitch
PITCH_PARTS = {"placement", "timing"}


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as the shader array places and times them.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--work", default="build/flow/checks/views")
    parser.add_argument("--top", default=os.environ.get("TOP", "shader_slice"))
    parser.add_argument("--pitch", help="check the level at this one of its pitches only")
    parser.add_argument("--placement", help="placement file to check instead of the rule")
    parser.add_argument("--chains", help="chain order file instead of the views' own")
    parser.add_argument("--feeds", help="sign-off configuration to read the feed points from instead of the level's own")
    parser.add_argument("--reference-views", default="build/views",
                        help="views of the level whose slot this level takes, for the insertion delays")
    parser.add_argument("--parts", help="parts to check, all of the level's by default")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    print(f"checking {arguments.views} with {arguments.flow}")
    start = time.time()
    passed = failed = 0

    # Choose the pitches
    # A placement file takes the place of the recommended pitch unless
    # --pitch names another.
    level = PITCHES.get(arguments.top, [])
    pitches = level
    if arguments.pitch:
        pitches = [pitch for pitch in level if pitch[0] == arguments.pitch]
    elif arguments.placement:
        pitches = level[:1]
    if not pitches:
        print(f"FAIL  pitch: {arguments.top} has no pitch {arguments.pitch or ''}")
        print("0 passed, 1 failed")
        return 1

    # Name the items of every pitch but the recommended one after their pitch
    shared = {}
    cases = []
    for pitch in pitches:
        first = pitch == level[0]
        work = arguments.work if first else os.path.join(arguments.work, f"{pitch[0]}_pitch")
        cases.append((Views(arguments, pitch, shared, work), "" if first else f" ({pitch[0]} pitch)"))

    level_parts = parts(arguments.top)
    for part in (arguments.parts or ",".join(level_parts)).split(","):
        if part not in level_parts:
            print(f"FAIL  {part}: no such part")
            failed += 1
            continue
        for views, label in cases if part in PITCH_PARTS else cases[:1]:
            if part in PITCH_PARTS:
                print(f"{part} at the {views.pitch_name} pitch, {views.step[0]:.1f} x {views.step[1]:.1f} um", flush=True)
            for name, check in level_parts[part]:
                if check is check_channels and views.passing_exports is None:
                    continue
                name += label
                print(f"{name}: running", flush=True)
                try:
                    detail = check(views)
                    passed += 1
                    print(f"PASS  {name}: {detail}", flush=True)
                except CheckError as error:
                    failed += 1
                    print(f"FAIL  {name}: {error}", flush=True)
                except Exception as error:
                    failed += 1
                    print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
    print(f"views check took {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
