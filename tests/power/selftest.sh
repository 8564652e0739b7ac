#!/usr/bin/env bash
# Power split self-test
#
# Shows the power split's check failing on bad inputs made from a good run:
#   unparsed   the report with one line that the reader does not know
#   missing    the report without the Clock group
#   annotated  a real run of flow/power_split.tcl on the idle VCD with the
#              scopes of lane 1's cells renamed, so that they match nothing
# and passing on the good report itself.
#
#   tests/power/selftest.sh DIR GOOD_REPORT GOOD_VCD
# The annotated case runs $PNR (the layout tool's command) with the settings
# of flow/power_split.tcl in the environment (POWER_ODB, POWER_SPEF,
# POWER_SCOPE, PLATFORM_DIR, SDC_FILE).

set -u
cd "$(dirname "$0")/../.."

dir=${1:?selftest folder}
good=${2:?good power report}
vcd=${3:?good VCD}
mkdir -p "$dir"
passed=0
failed=0

# Run the reader on a bad input and expect it to fail with the message
expect_failure() {
    local name=$1 report=$2 message=$3
    local log=$dir/$name.log
    echo "selftest: $name"
    if python3 tests/power/power_split.py report "$report" > "$log" 2>&1; then
        echo "FAIL  $name: the check passed, see $log"
        failed=$((failed + 1))
    elif ! grep -q -- "$message" "$log"; then
        echo "FAIL  $name: no '$message' in $log"
        failed=$((failed + 1))
    else
        echo "pass  $name: failed as expected: $(grep -m1 '^FAIL' "$log")"
        passed=$((passed + 1))
    fi
}

# The good report passes
echo "selftest: good"
if python3 tests/power/power_split.py report "$good" > "$dir/good.log" 2>&1; then
    echo "pass  good: $(grep '^pins annotated' "$dir/good.log")"
    passed=$((passed + 1))
else
    echo "FAIL  good: the check failed on the good report, see $dir/good.log"
    failed=$((failed + 1))
fi

# A line the reader does not know, inside the table
awk '{ print } /^Combinational / { print "Glue                 1.0e-03 1.0e-03" }' "$good" > "$dir/unparsed.rpt"
expect_failure unparsed "$dir/unparsed.rpt" "unparsed line: 'Glue"

# A group left out
grep -v '^Clock ' "$good" > "$dir/missing.rpt"
expect_failure missing "$dir/missing.rpt" "missing group Clock"

# A VCD that names too few pins
# Only the scope lines of the header change, so every value change still
# has its variable and the reader takes the file as it is.
sed -e '/^\$enddefinitions/,$b' -e 's/^\$scope module g_lane\[1\]/$scope module renamed_g_lane[1]/' \
    "$vcd" > "$dir/annotated.vcd"
renamed=$(grep -c '^\$scope module renamed_g_lane' "$dir/annotated.vcd")
echo "selftest: annotated, $renamed cell scopes of lane 1 renamed in $dir/annotated.vcd"
POWER_VCD=$dir/annotated.vcd POWER_OUT=$dir/annotated.rpt $PNR -log "$dir/annotated_power.log" flow/power_split.tcl \
    > /dev/null 2>&1 || { echo "FAIL  annotated: the power tool failed, see $dir/annotated_power.log"; failed=$((failed + 1)); }
if [ -f "$dir/annotated.rpt" ]; then
    expect_failure annotated "$dir/annotated.rpt" "the activity file annotates .*% of the pins, under 95%"
fi
rm -f "$dir/annotated.vcd"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
