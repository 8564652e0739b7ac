# Power feed points for the IR-drop analysis

import argparse
import re
import sys

BUMP_PITCH_TARGET = 43.2
LAYER = "M9"
ROW_LAYER = "M8"
MARKER = "# Feed points of the shader array's grid"


def read_straps(def_path):
    """Return the die box, the M9 stripes and the M8 stripes of VDD and VSS, in um."""
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    rails = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1] if words[1] in straps else None
            elif in_special and net:
                match = re.search(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) in (LAYER, ROW_LAYER):
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    if match.group(1) == LAYER and x0 == x1:
                        straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
                    elif match.group(1) == ROW_LAYER and y0 == y1:
                        rails[net].append((y0 / units, min(x0, x1) / units, max(x0, x1) / units))
    if die is None or not all(straps.values()) or not all(rails.values()):
        sys.exit(f"ir sources: no die or no {LAYER} and {ROW_LAYER} straps of VDD and VSS in {def_path}")
    for name in straps:
        straps[name].sort()
        rails[name].sort()
    return die, straps, rails


def pick_columns(straps, step, target, other=None, pitch=None):
    """Every step-th strap, in the phase whose middle lies nearest the target.

    Where two phases lie equally near, as they can when one has a strap more,
    the one that stands nearest half a pitch from the other rail's straps wins.
    """
    best = None
    for phase in range(step):
        columns = straps[phase::step]
        middle = sum(strap[0] for strap in columns) / len(columns)
        stagger = 0.0
        if other:
            stagger = abs((columns[0][0] - other[0][0]) % pitch - pitch / 2)
        key = (round(abs(middle - target), 6), round(stagger, 6))
        if best is None or key < best[0]:
            best = (key, columns)
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="Write the M9 feed points into the sign-off configuration.")
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--bump-pitch", type=float, default=BUMP_PITCH_TARGET,
                        help=f"bump pitch of each rail in um, a whole fraction of {BUMP_PITCH_TARGET} um; a denser grid keeps "
                             f"the {BUMP_PITCH_TARGET} um points and adds those between them")
    args = parser.parse_args()
    if args.bump_pitch <= 0:
        sys.exit(f"ir sources: bump pitch {args.bump_pitch} um is not positive")

    die, straps, rails = read_straps(args.def_file)
    strap_pitch = round(straps["VDD"][1][0] - straps["VDD"][0][0], 3)
    rail_pitch = round(rails["VDD"][1][0] - rails["VDD"][0][0], 3)
    if rail_pitch != strap_pitch:
        sys.exit(f"ir sources: {LAYER} pitch {strap_pitch} um and {ROW_LAYER} pitch {rail_pitch} um differ")
    base_step = max(1, round(BUMP_PITCH_TARGET / strap_pitch))
    step = max(1, round(args.bump_pitch / strap_pitch))
    if base_step % step:
        sys.exit(f"ir sources: a bump every {step} straps does not divide the {base_step} straps of the {BUMP_PITCH_TARGET} um grid")
    pitch = round(step * strap_pitch, 3)
    center_x = (die[0] + die[2]) / 2
    center_y = (die[1] + die[3]) / 2
    print(f"ir sources: {LAYER} straps every {strap_pitch} um for each rail, bumps every {pitch} um")

    # Place the rails on one bump grid, staggered by half a pitch both ways
    # Each bump lands where an M9 strap crosses an M8 strap of the same net,
    # over the via array between them. A point between arrays was joined to
    # only one side of its strap by the solver, which read 134 mV on VSS.
    base_pitch = round(base_step * strap_pitch, 3)
    vdd_columns = pick_columns(straps["VDD"], base_step, center_x)
    vss_target = sum(strap[0] for strap in vdd_columns) / len(vdd_columns) + base_pitch / 2
    vss_columns = pick_columns(straps["VSS"], base_step, vss_target, vdd_columns, base_pitch)
    vdd_rows = pick_columns(rails["VDD"], base_step, center_y)
    vss_target = sum(rail[0] for rail in vdd_rows) / len(vdd_rows) + base_pitch / 2
    vss_rows = pick_columns(rails["VSS"], base_step, vss_target, vdd_rows, base_pitch)

    # Add the points between those of the coarse grid
    # The array then feeds a denser grade from the same points and more.
    if step != base_step:
        def densify(lines, chosen):
            return lines[lines.index(chosen[0]) % step::step]
        vdd_columns = densify(straps["VDD"], vdd_columns)
        vss_columns = densify(straps["VSS"], vss_columns)
        vdd_rows = densify(rails["VDD"], vdd_rows)
        vss_rows = densify(rails["VSS"], vss_rows)
    points = {}
    for name, columns, net_rows in (("VDD", vdd_columns, vdd_rows), ("VSS", vss_columns, vss_rows)):
        points[name] = [(round(x, 3), round(y, 3)) for x, _, _ in columns for y, _, _ in net_rows]
        print(f"ir sources: {name}, {len(points[name])} points on {len(columns)} straps")

    # Replace the block in the [power] table
    if step == base_step:
        spacing = f"# one bump of each rail every {pitch} um, the rails staggered by half a pitch."
    else:
        spacing = f"# one bump of each rail every {pitch} um, those of the {base_pitch} um grid and the ones between."
    block = [
        f"{MARKER} on the {LAYER} straps,",
        spacing,
        f"# Written by flow/ir_sources.py from {args.def_file}.",
    ]
    for name in ("VDD", "VSS"):
        block.append(f"sources.{name} = [")
        block.extend(f'  ["{LAYER}", {x}, {y}],' for x, y in points[name])
        block.append("]")
    with open(args.config) as stream:
        kept = stream.read().split("\n")
    # An empty list, as a new configuration has it, stands on one line.
    if any(line.startswith(MARKER) for line in kept):
        first = next(index for index, line in enumerate(kept) if line.startswith(MARKER))
        vss = next(index for index in range(first, len(kept)) if kept[index].startswith("sources.VSS"))
        if kept[vss].rstrip().endswith("]"):
            last = vss
        else:
            last = next(index for index in range(vss, len(kept)) if kept[index] == "]")
        del kept[first:last + 1]
    try:
        power = kept.index("[power]")
    except ValueError:
        sys.exit(f"ir sources: no [power] table in {args.config}")
    end = power + 1
    while end < len(kept) and kept[end].strip() and not kept[end].startswith("["):
        end += 1
    kept[end:end] = block
    with open(args.config, "w") as stream:
        stream.write("\n".join(kept))
    print(f"ir sources: wrote {args.config}")


if __name__ == "__main__":
    main()
