#!/usr/bin/env bash
# Stall path report self-test

set -u
cd "$(dirname "$0")/../.."

scratch=${1:-build/flow/checks/stall_selftest}
: "${PNR:?give the layout command in PNR}"
echo "selftest: stall paths on ${STALL_STAGE:-6_final} of ${TOP:-shader_slice}"
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# Run the report on a bad input and expect it to fail with the given message
expect_failure() {
    local name=$1 count=$2 message=$3
    shift 3
    local folder=$scratch/$name
    mkdir -p "$folder"
    echo "selftest: $name"
    if env REPORT_DIR="$folder" "$@" $PNR -log "$folder/stall_paths.log" flow/stall_paths.tcl > "$folder/stdout.log" 2>&1; then
        echo "FAIL  $name: the report passed, see $folder/stall_paths.log"
        failed=$((failed + 1))
        return
    fi
    local found
    found=$(grep -c -F -- "$message" "$folder/stall_paths.rpt" 2>/dev/null)
    if [ "${found:-0}" -lt "$count" ]; then
        echo "FAIL  $name: ${found:-0} of $count lines with '$message' in $folder/stall_paths.rpt"
        failed=$((failed + 1))
    else
        echo "pass  $name: failed as expected, $found lines with '$message'"
        grep -F -- "$message" "$folder/stall_paths.rpt" | head -3 | cut -c1-160
        passed=$((passed + 1))
    fi
}

# Take 900 ps of the period away from every setup check
expect_failure tight_clock 23 "misses by" STALL_EXTRA_SDC=tests/cases/stall_bad/tight_clock.sdc

# Set three exceptions on the stall paths
# The four-lane slice's and the grade's names sit below their u_slice instance.
exceptions=tests/cases/stall_bad/exceptions.sdc
if [ "${TOP:-shader_slice}" != shader_slice ]; then
    exceptions=tests/cases/stall_bad/exceptions_x4.sdc
fi
expect_failure exceptions 3 "touches the stall paths" STALL_EXTRA_SDC=$exceptions

# Name a hold register that does not exist
expect_failure copy_pattern 1 "no register matches" STALL_COPY_PATTERN="*pipe_hold_missing*"

# Name a ready port that does not exist
expect_failure ready_port 1 "ready port tex_req_rdy matches nothing" STALL_READY_PORTS="exp_ready tex_req_rdy"

# Take the port flops for the copies, which reach no clock gate
expect_failure unreached_gates 18 "no copy reaches" STALL_COPY_PATTERN="*ready_port*"

# Ask for gate-free ready ports and take ring_in_valid for one
# ECO 1's ring node takes its clock gate's enable from that pin, and at the
# levels whose queues keep their output gates exp_ready reaches gate enables
# too, so the case looks for any ready port at a gate enable. The base ring
# node has no such gate, and a case that named ring_in_valid failed there for
# another reason.
expect_failure gated_ready 1 "drives the clock gate enable" \
    STALL_READY_PORTS="exp_ready tex_req_ready ring_in_valid" STALL_READY_GATE_FREE=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
