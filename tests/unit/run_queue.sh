#!/bin/bash
# Quad queue unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_queue}
seeds=${SEEDS:-"1 2 3 4"}
lane_counts=${LANE_COUNTS:-"4 2"}
mkdir -p "$build"

total_passed=0
total_failed=0
for lanes in $lane_counts; do
    # Lint the queue
    echo "linting quad_queue at LANES = $lanes"
    verilator --lint-only -Wall -GLANES="$lanes" "$root/rtl/quad_queue.sv" \
        --top-module quad_queue > "$build/lint_$lanes.log" 2>&1 || {
        cat "$build/lint_$lanes.log"
        echo "LANES = $lanes: lint failed"
        total_failed=$((total_failed + 1))
        continue
    }

    # Build one testbench for each lane count
    echo "building quad_queue_tb at LANES = $lanes in $build"
    verilator --binary --timing -j 4 --timescale 1ps/1ps \
        --x-assign unique --x-initial unique \
        -GLANES="$lanes" --top-module quad_queue_tb \
        "$root/rtl/quad_queue.sv" "$root/tests/unit/quad_queue_tb.sv" \
        -Mdir "$build/obj_$lanes" -o quad_queue_tb > "$build/build_$lanes.log" 2>&1 || {
        tail -n 30 "$build/build_$lanes.log"
        echo "LANES = $lanes: build failed"
        total_failed=$((total_failed + 1))
        continue
    }

    # Run each seed
    for seed in $seeds; do
        log=$build/lanes_${lanes}_seed_$seed.log
        if "$build/obj_$lanes/quad_queue_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
            status=0
        else
            status=1
        fi
        grep -E "^(FAIL|  error|  [0-9]+ instructions)" "$log" | head -n 20 || true
        summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
        if [ -z "$summary" ]; then
            echo "LANES = $lanes, seed $seed: no summary, see $log"
            total_failed=$((total_failed + 1))
            continue
        fi
        echo "LANES = $lanes, seed $seed: $summary"
        total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
        total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
        if [ "$status" -ne 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ]; then
            total_failed=$((total_failed + 1))
        fi
    done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
