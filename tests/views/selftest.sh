#!/usr/bin/env bash
# Views check self-test

set -u
cd "$(dirname "$0")/../.."

# Default to the folders of the level, as make does
top=${TOP:-shader_slice}
level=build
case $top in
    shader_slice_x4) level=build/x4 ;;
    shader_slice_x4_1ghz) level=build/x4_1ghz ;;
    shader_slice_x4_compact) level=build/x4_compact ;;
esac
scratch=${1:-$level/flow/checks/views/selftest}
views=${VIEW_DIR:-$level/views}
flow=${FLOW_DIR:-$level/flow}
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0
good=()

# Run the check on the views, then on a bad input, and expect exactly the listed failures
# Options in good are given to both runs.
expect_failure() {
    local name=$1 part=$2 wanted=$3 message=$4
    shift 4
    local log=$scratch/$name.log
    echo "selftest: $name"
    if ! python3 tests/views/check_views.py --top "$top" --views "$views" --flow "$flow" --work "$scratch/$name.good" \
            --parts "$part" "${good[@]}" > "$log.good" 2>&1; then
        echo "FAIL  $name: the views themselves fail the $part part, see $log.good"
        failed=$((failed + 1))
        return
    fi
    if python3 tests/views/check_views.py --top "$top" --views "$views" --flow "$flow" --work "$scratch/$name" \
            --parts "$part" "${good[@]}" "$@" > "$log" 2>&1; then
        echo "FAIL  $name: the check passed, see $log"
        failed=$((failed + 1))
    elif [ "$(grep '^FAIL' "$log" | cut -d: -f1 | sed 's/^FAIL  //' | paste -sd,)" != "$wanted" ]; then
        echo "FAIL  $name: other checks failed than $wanted, see $log"
        failed=$((failed + 1))
    elif ! grep -q -F -- "$message" "$log"; then
        echo "FAIL  $name: no '$message' in $log"
        failed=$((failed + 1))
    else
        echo "pass  $name: failed as expected"
        grep '^FAIL' "$log" | cut -c1-200 | sed 's/^/  /'
        passed=$((passed + 1))
    fi
}

# Copy the views by link, for one file to be replaced
copy_views() {
    local folder=$1
    mkdir -p "$folder"
    for file in "$views"/*; do
        ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
    done
}

# Name a timing item at every pitch of the level
# The four-lane level and its grade are also placed at the smallest pitch, and
# the compact at the export pitch, so a fault of a model shows there too.
four_lane=0
compact=0
second_pitch=
case $top in
    shader_slice_x4 | shader_slice_x4_1ghz) four_lane=1 second_pitch=smallest ;;
    shader_slice_x4_compact) compact=1 second_pitch=export ;;
esac
at_every_pitch() {
    if [ -n "$second_pitch" ]; then
        echo "$1,$1 ($second_pitch pitch)"
    else
        echo "$1"
    fi
}

# Place the copies by the rule
python3 tests/views/check_views.py --top "$top" --views "$views" --flow "$flow" --work "$scratch/rule" --parts placement \
    > "$scratch/rule.log" 2>&1

# Shift one copy off the grid by 1.08 um in x and y
awk '$1 == "u_slice_3_2" { $4 = sprintf("%.3f", $4 + 1.08); $5 = sprintf("%.3f", $5 + 1.08) } { print }' \
    "$scratch/rule/placement.txt" > "$scratch/placement_shifted.txt"
shifted=$(awk '$1 == "u_slice_3_2" { print $4 ", " $5 }' "$scratch/placement_shifted.txt")
expect_failure shifted_copy placement "copy origins,M9 supply tracks,M8 supply tracks,feed points" \
    "u_slice_3_2 at $shifted off the 43.2 um grid" --placement "$scratch/placement_shifted.txt"

# Move the east half of the four-lane array one grid step west
# The channel between columns 3 and 4 is then that of the smallest pitch,
# which holds the pin groups but not the export buses that gather there. The
# compact is moved from its export pitch, its second.
if [ "$four_lane" = 1 ] || [ "$compact" = 1 ]; then
    rule=$scratch/rule/placement.txt
    items="copy origins,channels"
    pitch_option=()
    if [ "$compact" = 1 ]; then
        rule=$scratch/rule/export_pitch/placement.txt
        items="copy origins (export pitch),channels (export pitch)"
        pitch_option=(--pitch export)
    fi
    awk '$1 != "#" && $2 >= 4 { $4 = sprintf("%.3f", $4 - 43.2) } { print }' "$rule" > "$scratch/placement_narrow.txt"
    width=$(awk '$1 == "SIZE" { print $2; exit }' "$views/$top.lef")
    channel=$(awk -v width="$width" '$1 == "u_slice_3_0" { west = $4 } $1 == "u_slice_4_0" { east = $4 }
        END { printf "%.3f", east - west - width }' "$scratch/placement_narrow.txt")
    expect_failure narrow_channel placement "$items" \
        "column channel $channel um wide between u_slice_3_0 and u_slice_4_0" --placement "$scratch/placement_narrow.txt" \
        "${pitch_option[@]}"
fi

# Put the compact's ground feed points on VDD straps
# First one point, then the whole ground pattern 3.6 um east, where the
# grade's ground points stand. That pattern lands on the VDD tracks of the
# array's mesh at a two-lane slot.
if [ "$compact" = 1 ]; then
    python3 - "signoff/$top.toml" "$scratch" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, tail = text.split("sources.VSS = [", 1)
block, rest = tail.split("]\n", 1)
def shift(line):
    return re.sub(r'\["M9", ([\d.]+),', lambda match: f'["M9", {float(match.group(1)) + 3.6:.1f},', line)
lines = block.split("\n")
first = next(index for index, line in enumerate(lines) if "M9" in line)
one = lines[:first] + [shift(lines[first])] + lines[first + 1:]
open(f"{sys.argv[2]}/feeds_one_point.toml", "w").write(head + "sources.VSS = [" + "\n".join(one) + "]\n" + rest)
every = [shift(line) for line in lines]
open(f"{sys.argv[2]}/feeds_pattern.toml", "w").write(head + "sources.VSS = [" + "\n".join(every) + "]\n" + rest)
PYTHON
    expect_failure feed_on_other_strap placement "$(at_every_pitch "feed points")" \
        "analysed VSS feed points on M9 straps of VDD: 1, the first at 20.400, 6.000 um" \
        --feeds "$scratch/feeds_one_point.toml"
    expect_failure feeds_on_other_tracks placement "$(at_every_pitch "feed points")" \
        "VSS bump columns of the array on VDD tracks of its M9 mesh, the first at x 20.400 um" \
        --feeds "$scratch/feeds_pattern.toml"
fi

# Remove the setup arc of one ring input from the SS model
copy_views "$scratch/views_arc"
rm "$scratch/views_arc/${top}_ss.lib"
python3 - "$views/${top}_ss.lib" "$scratch/views_arc/${top}_ss.lib" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("ring_in_data[5]")')
start = text.rindex("timing()", pin, text.index("timing_type : setup_rising", pin))
depth, end = 0, text.index("{", start)
while True:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end:])
PYTHON
expect_failure missing_arc timing "$(at_every_pitch "SS model and setup")" "ring_in_data[5] has no setup arc from ring_clk" \
    --views "$scratch/views_arc"

# Swap two flops of chain 3 in the chain order
awk '$1 == 3 && $3 == 100 { first = $4 } $1 == 3 && $3 == 101 { second = $4 } { line[NR] = $0 }
     END { for (i = 1; i <= NR; i++) { $0 = line[i]; if ($1 == 3 && $3 == 100) $4 = second; else if ($1 == 3 && $3 == 101) $4 = first; print } }' \
    "$views/scan_chains.txt" > "$scratch/scan_chains_swapped.txt"
expect_failure swapped_flops netlist "scan chain 3" "position 100 is" --chains "$scratch/scan_chains_swapped.txt"

# Leave out the FF model
copy_views "$scratch/views_no_ff"
rm "$scratch/views_no_ff/${top}_ff.lib"
expect_failure missing_model timing "$(at_every_pitch "FF model and hold")" "cannot read" --views "$scratch/views_no_ff"

# Leave out the TT model of the grade or the compact
typical=0
if [ "$top" = shader_slice_x4_1ghz ] || [ "$compact" = 1 ]; then
    typical=1
fi
if [ "$typical" = 1 ]; then
    copy_views "$scratch/views_no_tt"
    rm "$scratch/views_no_tt/${top}_tt.lib"
    expect_failure missing_typical_model timing "$(at_every_pitch "TT model and setup")" "cannot read" \
        --views "$scratch/views_no_tt"
fi

# Give the hand-off constraints another core clock than the limits
# Every timing item reads both, at each corner and pitch.
copy_views "$scratch/views_clock"
rm "$scratch/views_clock/$top.sdc"
sed 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period 2000.0000/' "$views/$top.sdc" \
    > "$scratch/views_clock/$top.sdc"
items="SS model and setup"
if [ "$typical" = 1 ]; then
    items="$items,TT model and setup"
fi
items="$items,FF model and hold"
if [ -n "$second_pitch" ]; then
    items="$items,$(echo "$items" | sed "s/\([^,]*\)/\1 ($second_pitch pitch)/g")"
fi
expect_failure clock_mismatch timing "$items" "in the limits, 2000.0 in the hand-off constraints" --views "$scratch/views_clock"

# Give the views a second top name
# Each view in turn names another level's top, the four-lane slice's for the
# grade and the two-lane slice's, whose slot it takes, for the compact.
other=shader_slice_x4
if [ "$top" = shader_slice_x4 ] || [ "$compact" = 1 ]; then
    other=shader_slice
fi
corner=ss
if [ "$typical" = 1 ]; then
    corner=tt
fi

copy_views "$scratch/views_macro"
rm "$scratch/views_macro/$top.lef"
sed -e "s/^MACRO $top\$/MACRO $other/" -e "s/^END $top\$/END $other/" "$views/$top.lef" > "$scratch/views_macro/$top.lef"
expect_failure renamed_macro names "abstract macro" "MACRO $other, not $top alone" --views "$scratch/views_macro"

copy_views "$scratch/views_module"
rm "$scratch/views_module/$top.v"
{ cat "$views/$top.v"; printf 'module %s (clk);\n  input clk;\nendmodule\n' "$other"; } > "$scratch/views_module/$top.v"
expect_failure second_module names "netlist modules" "defines $other, another level's top" --views "$scratch/views_module"

copy_views "$scratch/views_cell"
rm "$scratch/views_cell/${top}_$corner.lib"
sed "s/^  cell (\"$top\")/  cell (\"$other\")/" "$views/${top}_$corner.lib" > "$scratch/views_cell/${top}_$corner.lib"
expect_failure renamed_cell names "model names" "${corner^^} cells $other, not $top alone" --views "$scratch/views_cell"

copy_views "$scratch/views_layout"
rm "$scratch/views_layout/$top.gds"
python3 - "$views/$top.gds" "$scratch/views_layout/$top.gds" "$top" "$other" <<'PYTHON'
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
layout.cell(sys.argv[3]).name = sys.argv[4]
layout.write(sys.argv[2])
PYTHON
expect_failure renamed_layout names "layout top cell" "top cells $other, not $top alone" --views "$scratch/views_layout"

# Move the compact's west attributes mean out of the window at each corner
# The reference is the compact's own reports under the two-lane name, so the
# unchanged views pass. The mean moves 10.5 ps at SS and 6.5 ps at FF, which
# the SS window would hold, and a reference that is missing fails both corners.
if [ "$compact" = 1 ]; then
    mkdir -p "$scratch/reference" "$scratch/no_reference"
    copy_views "$scratch/views_insertion"
    for corner in ss ff; do
        cp "$views/${top}_insertion_$corner.rpt" "$scratch/reference/shader_slice_insertion_$corner.rpt"
        rm "$scratch/views_insertion/${top}_insertion_$corner.rpt"
    done
    python3 - "$views" "$scratch/views_insertion" "$top" <<'PYTHON'
import sys
for corner, step in (("ss", 10.5), ("ff", 6.5)):
    name = f"{sys.argv[3]}_insertion_{corner}.rpt"
    lines = open(f"{sys.argv[1]}/{name}").read().split("\n")
    row = next(index for index, line in enumerate(lines) if line.startswith("West attributes "))
    words = lines[row].split()
    words[5] = f"{float(words[5]) + step:.1f}"
    lines[row] = "%-16s %-9s %9s %9s %9s %9s" % (" ".join(words[:2]), *words[2:])
    open(f"{sys.argv[2]}/{name}", "w").write("\n".join(lines))
PYTHON
    good=(--reference-views "$scratch/reference")
    expect_failure moved_insertion insertion "SS insertion against shader_slice,FF insertion against shader_slice" \
        "is +6.5 ps from shader_slice's" --views "$scratch/views_insertion"
    expect_failure missing_reference insertion "SS insertion against shader_slice,FF insertion against shader_slice" \
        "cannot read $scratch/no_reference/shader_slice_insertion_ss.rpt" --reference-views "$scratch/no_reference"
    good=()
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
