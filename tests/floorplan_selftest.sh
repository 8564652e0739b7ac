#!/usr/bin/env bash
# Floorplan check self-test

set -u
cd "$(dirname "$0")/.."

case_dir=tests/cases/floorplan_bad
log_dir=${1:-build/checks}
flow_dir=${2:-build/flow}
mkdir -p "$log_dir"
passed=0
failed=0

# Run the check on a bad input and expect exactly the listed failures
expect_failure() {
    local name=$1 wanted=$2 message=$3
    shift 3
    local log=$log_dir/floorplan_selftest_$name.log
    echo "selftest: $name"
    if python3 flow/check_floorplan.py "$@" > "$log" 2>&1; then
        echo "FAIL  $name: the check passed, see $log"
        failed=$((failed + 1))
    elif ! diff <(grep '^FAIL' "$log" | cut -d: -f1 | sed 's/^FAIL  //') "$wanted" > "$log.diff"; then
        echo "FAIL  $name: other checks failed than expected, see $log.diff"
        failed=$((failed + 1))
    elif ! grep -q -- "$message" "$log"; then
        echo "FAIL  $name: no '$message' in $log"
        failed=$((failed + 1))
    else
        echo "pass  $name: failed as expected, on $(grep -c "^FAIL" "$log") checks"
        passed=$((passed + 1))
    fi
}

# List the failures of the bad layout
# The case's list dates from a core sized for 54% utilization. Both levels'
# outlines are frozen now, so the bad layout fails on its outline and its
# utilization is only reported.
expected=$log_dir/floorplan_selftest_expected.txt
{ echo outline; grep -v '^utilization$' "$case_dir/expected_failures.txt"; echo "spare share"; echo "spare islands"; } \
    > "$expected"

# List the compact's failures of the bad layout
# The compact holds its utilization to a target of its own, and compares its
# pins and straps with the two-lane slice's, so the bad layout fails both.
if [ "${TOP:-shader_slice}" = shader_slice_x4_compact ]; then
    { echo outline; cat "$case_dir/expected_failures.txt"; echo "spare share"; echo "spare islands";
      echo "two-lane pins and straps"; } > "$expected"
fi
echo "selftest: floorplan checks of ${TOP:-shader_slice}"

# Check the bad layout
expect_failure layout "$expected" "R180 with its pins east, expected MY" \
    --def "$case_dir/layout.def" --floorplan-def "$case_dir/layout.def" --chains "$case_dir/scan_chains.txt"

# Check its SLVT share
expect_failure cells <(echo "slvt share") "6 of 18 cells SLVT" --cells --def "$case_dir/layout.def"

# Check with a chain report missing
expect_failure missing_file "$expected" "scan chain ends: cannot read" \
    --def "$case_dir/layout.def" --floorplan-def "$case_dir/layout.def" --chains "$case_dir/no_such_file.txt"

# Widen the flow's placed layout by one size step of 0.054 um
# The die's east edge moves out by one placement site, and every other check
# still holds.
floorplan=$flow_dir/2_floorplan.def
wide=$log_dir/floorplan_one_step.def
if [ -f "$floorplan" ] && [ -f "$flow_dir/3_place.def" ] && [ -f "$flow_dir/scan_chains.txt" ]; then
    sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( 0 0 ) ( $((\1 + 54)) \2 ) ;"/e' "$flow_dir/3_place.def" > "$wide"
    die=$(awk '/^DIEAREA/ {printf "die %.3f x %.3f um", $7 / 1000, $8 / 1000}' "$wide")
    expect_failure one_step <(echo outline) "$die" \
        --def "$wide" --floorplan-def "$floorplan" --chains "$flow_dir/scan_chains.txt"
else
    echo "FAIL  one_step: no placed layout in $flow_dir to widen"
    failed=$((failed + 1))
fi

# Take the spare cells out of the flow's placed layout
# The chain report loses the spare flip-flops too, so only the spare checks
# may fail.
placed=$flow_dir/3_place.def
bare=$log_dir/floorplan_no_spares.def
bare_chains=$log_dir/floorplan_no_spares_chains.txt
if [ -f "$placed" ] && [ -f "$flow_dir/scan_chains.txt" ] && grep -q '^    - spare_' "$placed"; then
    grep -v '^    - spare_' "$placed" > "$bare"
    awk '!/^[0-9]/ || $4 !~ /^spare_/' "$flow_dir/scan_chains.txt" \
        | awk '/^[0-9]/ {$3 = position[$1]++} {print}' > "$bare_chains"
    expect_failure no_spares <(printf 'spare share\nspare islands\n') "0 spare cells" \
        --def "$bare" --floorplan-def "$flow_dir/2_floorplan.def" --chains "$bare_chains"
else
    echo "FAIL  no_spares: no placed layout with spare cells in $flow_dir"
    failed=$((failed + 1))
fi

# Run the check on a bad copy of the compact's floorplan
# Only the two-lane comparison may fail, and on exactly one difference.
expect_difference() {
    local name=$1 message=$2 bad=$3
    local log=$log_dir/floorplan_selftest_$name.log
    echo "selftest: $name"
    if cmp -s "$bad" "$floorplan"; then
        echo "FAIL  $name: the bad copy is the floorplan itself"
        failed=$((failed + 1))
    elif python3 flow/check_floorplan.py --def "$flow_dir/3_place.def" --floorplan-def "$bad" \
        --chains "$flow_dir/scan_chains.txt" > "$log" 2>&1; then
        echo "FAIL  $name: the check passed, see $log"
        failed=$((failed + 1))
    elif [ "$(grep '^FAIL' "$log" | cut -d: -f1)" != "FAIL  two-lane pins and straps" ]; then
        echo "FAIL  $name: other checks failed than the two-lane comparison, see $log"
        failed=$((failed + 1))
    elif [ "$(grep -c '^  FAIL' "$log")" -ne 1 ] || ! grep -Eq "^  FAIL  $message" "$log"; then
        echo "FAIL  $name: not exactly one difference, '$message', in $log"
        failed=$((failed + 1))
    else
        echo "pass  $name: failed as expected, on $(grep '^  FAIL' "$log" | cut -c9-)"
        passed=$((passed + 1))
    fi
}

if [ "${TOP:-shader_slice}" = shader_slice_x4_compact ] && [ ! -f "$floorplan" ]; then
    echo "FAIL  two-lane comparison: no floorplan $floorplan to edit"
    failed=$((failed + 1))
elif [ "${TOP:-shader_slice}" = shader_slice_x4_compact ]; then
    echo "selftest: two-lane comparison of ${TOP}"

    # Move attr_data[0] up by two pin tracks
    moved=$log_dir/floorplan_moved_pin.def
    awk '/^ *- attr_data\[0\] / {pin = 1}
         pin && $2 == "FIXED" {$5 += 96; pin = 0}
         {print}' "$floorplan" > "$moved"
    expect_difference moved_pin 'pin attr_data\[0\]: M4 ' "$moved"

    # Add a VSS strap on the first VDD track of M9
    swapped=$log_dir/floorplan_wrong_net.def
    awk '/^ *- VDD / {net = "VDD"}
         /^ *- VSS / {net = "VSS"}
         net == "VDD" && strap == "" && / M9 [1-9][0-9]* \+ SHAPE STRIPE / {strap = $0; sub(/\+ ROUTED/, "NEW", strap); sub(/ *;$/, "", strap)}
         {print}
         net == "VSS" && strap != "" && !added && / M9 [1-9][0-9]* \+ SHAPE STRIPE / && !/;$/ {print strap; added = 1}' \
        "$floorplan" > "$swapped"
    expect_difference wrong_net 'strap VSS M9 at x = [0-9.]+ um: lies on the VDD track' "$swapped"

    # Cut the floorplan short at the end of its special wires
    cut=$log_dir/floorplan_cut_short.def
    sed '/^END SPECIALNETS/,$d' "$floorplan" > "$cut"
    expect_failure cut_short <(echo "two-lane pins and straps") "no complete SPECIALNETS section" \
        --def "$flow_dir/3_place.def" --floorplan-def "$cut" --chains "$flow_dir/scan_chains.txt"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
