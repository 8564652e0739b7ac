# Layout pictures

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the instance name
UNITS = [
    ("scheduler", "scheduler", 0x4477AA, ["u_scheduler"]),
    ("lanes", "collectors and lanes", 0x66CCEE, ["g_lane"]),
    ("scalar", "scalar unit", 0x228833, ["u_scalar"]),
    ("texture", "texture unit", 0xCCBB44, ["u_texture"]),
    ("exporter", "exporter", 0xEE6677, ["u_exporter"]),
    ("loader", "attribute loader", 0xAA3377, ["u_loader"]),
    ("ring", "ring and configuration", 0xEE8833,
     ["u_ring_node", "u_word_sync", "u_config_regs", "u_ring_reset", "u_core_reset"]),
]
NEUTRAL = ("buffers", "buffers and clock tree", 0xAAAAAA)
WRAPPER = "u_slice"
CLASSES = [(key, label, color) for key, label, color, _ in UNITS] + [NEUTRAL]

# Port groups by name
PORT_GROUPS = [
    ("texture requests", 0x0044AA, r"tex_req_"),
    ("clk", 0x000000, r"clk$"),
    ("texture returns", 0x00886A, r"tex_rsp_"),
    ("attributes", 0x7A1F6B, r"attr_"),
    ("ring", 0xB35900, r"ring_"),
    ("color export", 0xB3283C, r"exp_"),
    ("reset and scan", 0x555555, r"(rst_n|scan_)"),
]

# Clocks with the colors of their tree and of their wires to the sinks
CLOCKS = [("clk", 0x1F4FC0, 0x9DB5E8), ("ring_clk", 0xD8341A, 0xF2A898)]

MEMORY_LABELS = {
    "fakeregfile_128x64": "regfile 128x64",
    "fakeregfile_64x64": "regfile 64x64",
    "fakeram7_128x64": "RAM 128x64",
}
SKIPPED_MASTERS = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Routing layers by GDS number, as the KLayout technology maps them
HIDDEN_LAYERS = {"M8", "M9", "V7", "V8"}
ROUTING_COLORS = {
    "M1": (19, 0x3A56D4), "V1": (21, 0x8090FF), "M2": (20, 0xD43A3A), "V2": (25, 0xFF9090),
    "M3": (30, 0x2FA84A), "V3": (35, 0x90E0A0), "M4": (40, 0xC8A400), "V4": (45, 0xFFE070),
    "M5": (50, 0xB040C0), "V5": (55, 0xE090F0), "M6": (60, 0x20A8B8), "V6": (65, 0x90E8F0),
    "M7": (70, 0xE07820), "V7": (75, 0xFFB070), "M8": (80, 0x808080), "V8": (85, 0xB0B0B0),
    "M9": (90, 0xA0A0A0),
}
PIN_DATATYPE = 251
DIE_LAYER = 235
MEMORY_OUTLINE_LAYER = 236

# Gaps between cells of one class up to twice this size (nm) are closed, so
# that the space of the fill cells does not break a unit into dots.
CELL_GAP = 350


def log(message):
    print(f"picture: {message}", flush=True)


def read_lef(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def statements(lines, end_marker):
    words = []
    for line in lines:
        if line.startswith(end_marker):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def parse_route(words):
    # Walk the ROUTED and NEW runs: a layer, then points, vias and patches.
    segments = []
    position = 0
    while position < len(words):
        if words[position] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            position += 1
            continue
        layer = words[position + 1]
        position += 2
        last = None
        while position < len(words) and words[position] not in ("NEW", "+", ";"):
            word = words[position]
            if word == "(":
                x = last[0] if words[position + 1] == "*" else int(words[position + 1])
                y = last[1] if words[position + 2] == "*" else int(words[position + 2])
                if last is not None and (x, y) != last:
                    segments.append((layer, last, (x, y)))
                last = (x, y)
                position = words.index(")", position) + 1
            elif word == "RECT":
                position = words.index(")", position) + 1
            elif word == "MASK":
                position += 2
            else:
                position += 1
    return segments


def read_def(path):
    design = {"components": [], "ports": [], "nets": {}, "clock_routes": {}}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS") and line.split()[3] != "1000":
                sys.exit(f"picture: {path} has {line.split()[3]} units per micron, and 1000 are expected")
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                for words in statements(lines, "END COMPONENTS"):
                    if "(" not in words:
                        continue
                    at = words.index("(")
                    design["components"].append((words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif line.startswith("PINS"):
                for words in statements(lines, "END PINS"):
                    if "LAYER" not in words or "SPECIAL" in words:
                        continue
                    at = words.index("LAYER")
                    shape = [int(word) for word in words[at + 3:at + 5] + words[at + 7:at + 9]]
                    placed = words.index("(", at + 9)
                    x = int(words[placed + 1])
                    y = int(words[placed + 2])
                    box = db.Box(x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                    design["ports"].append((words[1], words[at + 1], box))
            elif line.startswith("NETS"):
                for words in statements(lines, "END NETS"):
                    connections = []
                    position = 2
                    while position < len(words) and words[position] == "(":
                        connections.append((words[position + 1], words[position + 2]))
                        position += 4
                    design["nets"][words[1]] = connections
                    if "CLOCK" in words[position:position + 40]:
                        design["clock_routes"][words[1]] = parse_route(words[position:])
    if "die" not in design or not design["components"] or not design["nets"]:
        sys.exit(f"picture: {path} lacks a die area, components or nets")
    return design


# Name the unit level of an instance
# The four-lane top wraps the slice as u_slice, so that level is skipped.
def unit_level(name):
    parts = re.split(r"(?<!\\)[./]", name, maxsplit=1)
    if parts[0] == WRAPPER and len(parts) > 1:
        parts = re.split(r"(?<!\\)[./]", parts[1], maxsplit=1)
    return parts[0]


def first_level(name):
    return re.sub(r"\\?\[[^\]]*\\?\]", "", unit_level(name))


def lane_of(name):
    match = re.fullmatch(r"g_lane\\?\[(\d+)\\?\]", unit_level(name))
    return int(match.group(1)) if match else None


# Class the cells by unit
# A cell without a unit prefix (repair, hold, port and clock-tree buffers and
# the top's own logic) gets the unit of its neighbors. Each of its nets has
# one vote, split evenly among the classed cells on it, and a unit with at
# least two thirds of the votes takes the cell. Rounds repeat until nothing
# changes, so that chains of buffers are classed from their ends. A cell left
# without such a majority falls into the neutral class.
def class_cells(design, cells):
    prefix_class = {prefix: key for key, _, _, prefixes in UNITS for prefix in prefixes}
    classes = {}
    for name in cells:
        key = prefix_class.get(first_level(name))
        if key:
            classes[name] = key
    by_name = collections.Counter(classes.values())

    nets_of = collections.defaultdict(list)
    for connections in design["nets"].values():
        members = [instance for instance, _ in connections if instance in cells]
        for instance in members:
            nets_of[instance].append(members)
    open_cells = [name for name in cells if name not in classes]
    rounds = 0
    while True:
        rounds += 1
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for members in nets_of[name]:
                units = [classes[other] for other in members if other != name and other in classes]
                for unit in units:
                    votes[unit] += 1 / len(units)
            if votes:
                unit, count = votes.most_common(1)[0]
                if count >= 2 / 3 * sum(votes.values()):
                    found[name] = unit
        if not found:
            break
        classes.update(found)
        open_cells = [name for name in open_cells if name not in found]
    for name in open_cells:
        classes[name] = NEUTRAL[0]
    by_nets = collections.Counter(classes.values()) - by_name

    # Report the classes
    log(f"{len(cells)} cells: {sum(by_name.values())} classed by name, {sum(by_nets.values())} by their nets "
        f"in {rounds} rounds")
    log(f"  {'class':<24} {'by name':>8} {'by nets':>8}")
    for key, label, _ in CLASSES:
        log(f"  {label:<24} {by_name[key]:>8} {by_nets[key]:>8}")
    return classes


def cell_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_text(cell, layer, text, x, y, height, anchor="left", rotate=False, length=None):
    # Draw the text as polygons, so that it scales with the picture. A text
    # longer than length is drawn smaller.
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / 700)
    box = region.bbox()
    if length and box.width() > length:
        region.transform(db.ICplxTrans(length / box.width()))
        box = region.bbox()
    shift = {"left": -box.left, "center": -box.center().x, "right": -box.right}[anchor]
    region.move(shift, -box.center().y)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(x, y)
    cell.shapes(layer).insert(region)


def make_view(layout, styles, background="#ffffff"):
    view = lay.LayoutView()
    view.set_config("background-color", background)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Add the layers, the last drawn on top
    for layer, fill, frame, width, pattern in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    return view


def save(view, box, width, dbu, path):
    frame = db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, frame, False)
    log(f"wrote {path} ({width}x{height})")


def floorplan(design, cells, classes, memories, path):
    die = design["die"]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")

    # Set up the layers
    # Dither pattern 0 is solid and 1 is hollow.
    styles = []
    class_layers = {}
    for index, (key, _, color) in enumerate(CLASSES):
        class_layers[key] = layout.layer(20 + index, 0)
        styles.append((class_layers[key], color, color, 0, 0))
    memory_layer = layout.layer(3, 0)
    styles.append((memory_layer, 0xF4F4F4, 0x000000, 2, 0))
    port_layers = {}
    for index, (group, color, _) in enumerate(PORT_GROUPS):
        port_layers[group] = layout.layer(10 + index, 0)
        styles.append((port_layers[group], color, color, 0, 0))
    outline = layout.layer(2, 0)
    styles.append((outline, 0x000000, 0x000000, 2, 1))
    ink = layout.layer(1, 0)
    styles.append((ink, 0x202020, 0x202020, 0, 0))

    # Draw the cells by class
    regions = collections.defaultdict(db.Region)
    for name, (master, box) in cells.items():
        regions[classes[name]].insert(box)
    for key, region in regions.items():
        top.shapes(class_layers[key]).insert(region.sized(CELL_GAP).sized(-CELL_GAP))

    # Label each lane at the middle of its cells
    lanes = collections.defaultdict(list)
    for name, (master, box) in cells.items():
        lane = lane_of(name)
        if lane is not None:
            lanes[lane].append(box.center())
    for lane, points in sorted(lanes.items()):
        x = sum(point.x for point in points) // len(points)
        y = sum(point.y for point in points) // len(points)
        add_text(top, ink, f"lane {lane}", x, y, 2600, "center")
    log(f"{len(lanes)} lanes: " + ", ".join(f"{len(points)} cells in lane {lane}" for lane, points in sorted(lanes.items())))

    # Draw the die and the memories
    top.shapes(outline).insert(die)
    for name, master, box in memories:
        top.shapes(memory_layer).insert(box)
        tall = box.height() > box.width()
        length = 0.9 * (box.height() if tall else box.width())
        add_text(top, ink, MEMORY_LABELS[master], box.center().x, box.center().y, 2600, "center", tall, length)

    # Draw the ports as ticks outside the die edge
    # A port is 84 nm long, far below a pixel, so each gets a 2.5 um tick.
    tick = 2500
    half = 60
    centers = collections.defaultdict(list)
    for name, layer, box in design["ports"]:
        group = next((group for group, _, pattern in PORT_GROUPS if re.match(pattern, name)), None)
        if group is None:
            log(f"port {name} belongs to no group and is not drawn")
            continue
        center = box.center()
        if box.bottom <= die.bottom:
            side = "south"
            mark = db.Box(center.x - half, die.bottom - tick, center.x + half, die.bottom)
        elif box.top >= die.top:
            side = "north"
            mark = db.Box(center.x - half, die.top, center.x + half, die.top + tick)
        elif box.left <= die.left:
            side = "west"
            mark = db.Box(die.left - tick, center.y - half, die.left, center.y + half)
        else:
            side = "east"
            mark = db.Box(die.right, center.y - half, die.right + tick, center.y + half)
        top.shapes(port_layers[group]).insert(mark)
        centers[(group, side)].append(center)

    # Label the port groups beside their ticks
    text_height = 2600
    gap = tick + 700
    for (group, side), points in centers.items():
        middle_x = sum(point.x for point in points) // len(points)
        middle_y = sum(point.y for point in points) // len(points)
        if side == "north":
            add_text(top, port_layers[group], group, middle_x, die.top + gap + text_height // 2, text_height, "center")
        elif side == "south":
            add_text(top, port_layers[group], group, middle_x, die.bottom - gap - text_height // 2, text_height, "center")
        elif side == "west":
            add_text(top, port_layers[group], group, die.left - gap - text_height // 2, middle_y, text_height, "center", True)
        else:
            add_text(top, port_layers[group], group, die.right + gap + text_height // 2, middle_y, text_height, "center", True)

    # Draw the legend below the die
    columns = 3
    row_height = 4200
    column_width = die.width() // columns
    legend_top = die.bottom - gap - text_height - 2500
    for index, (key, label, _) in enumerate(CLASSES):
        x = die.left + (index % columns) * column_width
        y = legend_top - (index // columns) * row_height
        top.shapes(class_layers[key]).insert(db.Box(x, y - 1300, x + 2600, y + 1300))
        add_text(top, ink, label, x + 3600, y, text_height)
    rows = (len(CLASSES) + columns - 1) // columns
    margin = gap + text_height + 1500
    frame = db.Box(die.left - margin, legend_top - (rows - 1) * row_height - 2500, die.right + margin, die.top + margin)

    view = make_view(layout, styles)
    save(view, frame, 640, layout.dbu, path)


def clock_roots(design, cells, directions):
    # Follow each clock net back through its driver's clock input to a port.
    drivers = {}
    inputs = {}
    for net in design["clock_routes"]:
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                drivers[net] = None
                continue
            master = cells[instance][0] if instance in cells else None
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = instance
            elif direction == "INPUT":
                inputs[instance] = net
    roots = {}
    for net in design["clock_routes"]:
        source = net
        for _ in range(64):
            driver = drivers.get(source)
            if driver is None or driver not in inputs:
                break
            source = inputs[driver]
        roots[net] = source if drivers.get(source, "") is None else None
    return roots, drivers


def clock_tree(design, cells, memories, directions, path):
    die = design["die"]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")

    # Set up the layers
    styles = []
    placement = layout.layer(1, 0)
    styles.append((placement, 0xE6E6E6, 0xE6E6E6, 0, 0))
    memory_layer = layout.layer(2, 0)
    styles.append((memory_layer, 0xFAFAFA, 0x707070, 2, 0))
    outline = layout.layer(3, 0)
    styles.append((outline, 0x000000, 0x000000, 2, 1))
    leaf_layers = {}
    trunk_layers = {}
    cell_layers = {}
    for index, (clock, _, light) in enumerate(CLOCKS):
        leaf_layers[clock] = layout.layer(10 + index, 0)
        styles.append((leaf_layers[clock], light, light, 0, 0))
    for index, (clock, color, _) in enumerate(CLOCKS):
        trunk_layers[clock] = layout.layer(20 + index, 0)
        styles.append((trunk_layers[clock], color, color, 0, 0))
    for index, (clock, color, _) in enumerate(CLOCKS):
        cell_layers[clock] = layout.layer(30 + index, 0)
        styles.append((cell_layers[clock], color, 0x000000, 1, 0))
    ink = layout.layer(4, 0)
    styles.append((ink, 0x202020, 0x202020, 0, 0))

    # Draw the placement faintly
    region = db.Region()
    for master, box in cells.values():
        region.insert(box)
    top.shapes(placement).insert(region.sized(CELL_GAP).sized(-CELL_GAP))
    top.shapes(outline).insert(die)
    for name, master, box in memories:
        top.shapes(memory_layer).insert(box)

    # Draw the clock nets by root
    # A net whose loads are mostly tree cells (buffers and clock gates) is
    # drawn thick, and a net that mostly feeds registers and memories thin.
    roots, drivers = clock_roots(design, cells, directions)
    tree_cells = set(driver for driver in drivers.values() if driver)
    counts = collections.Counter()
    for net, segments in design["clock_routes"].items():
        root = roots[net]
        if root not in trunk_layers:
            log(f"clock net {net} reaches no clock port and is not drawn")
            continue
        driver = drivers.get(net)
        loads = [instance for instance, _ in design["nets"][net] if instance not in ("PIN", driver)]
        trunk = sum(instance in tree_cells for instance in loads) > len(loads) / 2
        counts[(root, trunk)] += 1
        layer = trunk_layers[root] if trunk else leaf_layers[root]
        width = 500 if trunk else 160
        for _, start, end in segments:
            top.shapes(layer).insert(db.Path([db.Point(*start), db.Point(*end)], width, width // 2, width // 2))
        if driver:
            top.shapes(cell_layers[root]).insert(cells[driver][1].enlarged(200, 200))
    for clock, _, _ in CLOCKS:
        log(f"  {clock}: {counts[(clock, True)]} nets between tree cells, {counts[(clock, False)]} nets to sinks")
    if not counts:
        sys.exit("picture: no clock net found")

    # Draw the legend below the die
    text_height = 2200
    x = die.left
    y = die.bottom - 4500
    for clock, _, _ in CLOCKS:
        for layer, label in ((trunk_layers[clock], "tree"), (leaf_layers[clock], "to sinks")):
            top.shapes(layer).insert(db.Box(x, y - 300, x + 6000, y + 300))
            add_text(top, ink, f"{clock} {label}", x + 7500, y, text_height)
            x += 40000
    frame = db.Box(die.left - 2500, die.bottom - 7500, die.right + 2500, die.top + 2500)

    view = make_view(layout, styles)
    save(view, frame, 1600, layout.dbu, path)


def routed(def_file, technology_file, lefs, design, memories, path):
    # Read the routed layout with the cells' LEF views
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    log(f"read the routed layout at {layout.dbu * 1000:g} nm a unit")

    # Outline the memories
    # The reader takes the technology's database unit, which is finer than
    # the DEF's, so the boxes are scaled.
    scale = round(0.001 / layout.dbu)
    memory_layer = layout.layer(MEMORY_OUTLINE_LAYER, 0)
    for name, master, box in memories:
        top.shapes(memory_layer).insert(box * scale)

    # Pick the layers to show
    # The platform's layer properties suit a cell layout and leave the routing
    # too pale to read at this scale, so the routing layers get colors here.
    styles = []
    for name, (number, color) in ROUTING_COLORS.items():
        layer = layout.find_layer(number, 0)
        if name not in HIDDEN_LAYERS and layer is not None:
            styles.append((layer, color, color, 0, 0))
    for name in ("M4", "M5"):
        layer = layout.find_layer(ROUTING_COLORS[name][0], PIN_DATATYPE)
        if layer is not None:
            styles.append((layer, 0xFFFFFF, 0xFFFFFF, 0, 0))
    styles.append((layout.find_layer(DIE_LAYER, 0), 0x000000, 0xC0C0C0, 1, 1))
    styles.append((memory_layer, 0xFFFFFF, 0xFFFFFF, 3, 1))

    view = make_view(layout, styles, "#000000")
    frame = (design["die"] * scale).enlarged(1500 * scale, 1500 * scale)
    save(view, frame, 1600, layout.dbu, path)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan, routed layout and clock tree pictures.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--placement", action="store_true",
                        help="draw only the cells by unit, as placement.png, for a placed layout")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    start = time.time()

    # Read the layout
    log(f"reading {args.def_file}")
    sizes, directions = read_lef(args.lef[1:])
    design = read_def(args.def_file)
    log(f"{len(design['components'])} components, {len(design['ports'])} ports, {len(design['nets'])} nets")

    # Sort the instances
    cells = {}
    memories = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            sys.exit(f"picture: no LEF gives the size of {master}")
        if master in MEMORY_LABELS:
            memories.append((name, master, cell_box(x, y, orient, sizes[master])))
        elif not SKIPPED_MASTERS.match(master):
            cells[name] = (master, cell_box(x, y, orient, sizes[master]))
    log(f"{len(memories)} memories")
    classes = class_cells(design, cells)

    # Draw the pictures
    if args.placement:
        floorplan(design, cells, classes, memories, os.path.join(args.out_dir, "placement.png"))
    else:
        floorplan(design, cells, classes, memories, os.path.join(args.out_dir, "floorplan.png"))
        clock_tree(design, cells, memories, directions, os.path.join(args.out_dir, "clock_tree.png"))
        routed(args.def_file, args.tech, args.lef, design, memories, os.path.join(args.out_dir, "layout_routed.png"))
    log(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
