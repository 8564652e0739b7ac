#!/usr/bin/env bash
# Floorplan check self-test

set -u
cd "$(dirname "$0")/.."

case_dir=tests/cases/floorplan_bad
log_dir=${1:-build/checks}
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

# Check the bad layout
expect_failure layout "$case_dir/expected_failures.txt" "R180 with its pins east, expected MY" \
    --def "$case_dir/layout.def" --floorplan-def "$case_dir/layout.def" --chains "$case_dir/scan_chains.txt"

# Check its SLVT share
expect_failure cells <(echo "slvt share") "6 of 18 cells SLVT" --cells --def "$case_dir/layout.def"

# Check with a chain report missing
expect_failure missing_file "$case_dir/expected_failures.txt" "scan chain ends: cannot read" \
    --def "$case_dir/layout.def" --floorplan-def "$case_dir/layout.def" --chains "$case_dir/no_such_file.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
