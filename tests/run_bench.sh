#!/usr/bin/env bash
# Testbench runner

set -u

cd "$(dirname "$0")/.."

runs=(
    "+test=workload"
    "+test=dependent"
    "+test=backpressure +seed=1"
    "+test=fpcorner"
    "+test=conflict"
    "+test=broadcast"
    "+test=attrload"
    "+test=latency"
    "+test=core_reset"
    "+test=ring_reset"
    "+test=ring_busy"
    "+test=slotfree"
)

# Pick runs by name
if [ $# -gt 0 ]; then
    runs=()
    for name in "$@"; do
        case "$name" in
            backpressure) runs+=("+test=backpressure +seed=1") ;;
            *) runs+=("+test=$name") ;;
        esac
    done
fi

build=build/bench
mkdir -p "$build/logs"

# List the sources
filelist="$build/files.f"
{
    ls rtl/macros/*.v
    ls tb/cells/*.v
    ls rtl/*.sv
    echo tb/ready_pattern.sv
    echo tb/texture_responder.sv
    echo tb/shader_slice_tb.sv
} > "$filelist"

# Build once with Verilator, unless SIMULATOR names another simulator.
# That one is called as: $SIMULATOR -f FILELIST --top TOP PLUSARGS...
simulator="${SIMULATOR:-}"
if [ -z "$simulator" ]; then
    echo "building the bench in $build"
    if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module shader_slice_tb -Mdir "$build/obj" -o shader_slice_tb \
            -f "$filelist" > "$build/logs/build.log" 2>&1; then
        tail -n 30 "$build/logs/build.log"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
else
    echo "running the bench with $simulator"
fi

passed=0
failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    log="$build/logs/$name.log"
    run_start=$(date +%s.%N)
    if [ -z "$simulator" ]; then
        # shellcheck disable=SC2086
        "$build/obj/shader_slice_tb" $plusargs +period_ns=1.25 > "$log" 2>&1
    else
        # shellcheck disable=SC2086
        $simulator -f "$filelist" --top shader_slice_tb $plusargs +period_ns=1.25 > "$log" 2>&1
    fi
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

    # Skip the simulator's own closing report
    last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "pass  %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        printf "FAIL  %-28s %6.2f s  see %s\n" "$name" "$seconds" "$log"
        grep -m 3 -iE "error|fail" "$log" | cut -c 1-200 | sed 's/^/      /'
    fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
