#!/bin/bash
# Configuration path unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_config
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"

# List the sources
cat > "$build/config_path.f" <<LIST
$root/rtl/bit_sync.sv
$root/rtl/reset_sync.sv
$root/rtl/ring_node.sv
$root/rtl/word_sync.sv
$root/rtl/config_regs.sv
$root/tests/unit/config_path_tb.sv
LIST

# Lint the design
for top in ring_node word_sync config_regs; do
    echo "linting $top"
    verilator --lint-only -Wall "$root/rtl/bit_sync.sv" "$root/rtl/$top.sv" \
        --top-module "$top" > "$build/lint_$top.log" 2>&1 || {
        cat "$build/lint_$top.log"
        echo "0 passed, 1 failed"
        exit 1
    }
done

# Build with Verilator
echo "building config_path_tb in $build"
verilator --binary --timing --sched-zero-delay -j 2 --timescale 1ps/1ps \
    --x-assign unique --x-initial unique \
    -f "$build/config_path.f" --top-module config_path_tb \
    -Mdir "$build/obj" -o config_path_tb > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
}

# Run each seed
total_passed=0
total_failed=0
for seed in $seeds; do
    echo "running seed $seed"
    log=$build/seed_$seed.log
    if "$build/obj/config_path_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
        status=0
    else
        status=1
    fi
    grep -E "^(FAIL|  error)" "$log" | head -n 20 || true
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
    if [ -z "$summary" ]; then
        echo "seed $seed: no summary"
        total_failed=$((total_failed + 1))
        continue
    fi
    echo "seed $seed: $summary"
    total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
    if [ "$status" -ne 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ]; then
        total_failed=$((total_failed + 1))
    fi
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
