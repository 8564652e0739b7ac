#!/usr/bin/env bash
# Booth proof self-test

set -u
cd "$(dirname "$0")/../.."

scratch=${1:-build/proofs/booth_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# Run the proof on a copy of the lane with one change and expect a counterexample
expect_failure() {
    local name=$1 before=$2 after=$3
    local folder=$scratch/$name
    mkdir -p "$folder"
    echo "selftest: $name"
    python3 - "$before" "$after" rtl/fma_lane.sv "$folder/fma_lane.sv" <<'PYTHON'
import sys
before, after, source, target = sys.argv[1:]
text = open(source).read()
if text.count(before) != 1:
    sys.exit(f'selftest: "{before}" is not found exactly once in {source}')
open(target, 'w').write(text.replace(before, after))
PYTHON
    if [ $? -ne 0 ]; then
        echo "FAIL  $name: the change does not apply"
        failed=$((failed + 1))
        return
    fi
    python3 tests/proofs/booth_proof.py --rtl "$folder/fma_lane.sv" --work "$folder" > "$folder/proof.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q 'FAILED (sat' "$folder/proof.log"; then
        echo "pass  $name: failed as expected"
        grep 'FAILED (sat' "$folder/proof.log" | head -3
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $status and no counterexample, see $folder/proof.log"
        failed=$((failed + 1))
    fi
}

# Invert the sign bit of every middle row
expect_failure row_sign "{1'b1, ~digit_negative[digit], partial[digit]" "{1'b1, digit_negative[digit], partial[digit]"

# Drop the one that completes the negated row below the top row
expect_failure last_row_one "{partial[DIGITS - 1], 1'b0, digit_negative[DIGITS - 2]}" "{partial[DIGITS - 1], 1'b0, 1'b0}"

# Leave one term out of the carry-save majority
expect_failure majority "(first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0])" \
    "(first[46:0] & second[46:0]) | (first[46:0] & third[46:0])"

echo "$passed passed, $failed failed"
test $failed -eq 0
