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

# Pick the level: shader_slice (two lanes) or shader_slice_x4
level=shader_slice
if [ "${1:-}" = "--level" ]; then
    level="${2:-}"
    shift 2
fi
case "$level" in
    shader_slice)
        bench_top=shader_slice_tb
        bench_files=(tb/ready_pattern.sv tb/texture_responder.sv tb/shader_slice_tb.sv)
        include_dirs=()
        build="${BENCH_DIR:-build/bench}"
        ;;
    shader_slice_x4)
        bench_top=shader_slice_x4_tb
        bench_files=(tb/ready_pattern.sv tb/texture_responder.sv tb/x4/shader_slice_x4_tb.sv)
        include_dirs=(tb/x4)
        build="${BENCH_DIR:-build/bench_x4}"

        # The four-lane bench is derived from the two-lane one
        echo "checking tb/x4/shader_slice_x4_tb.sv against a fresh derivation"
        if ! python3 tests/x4/derive_bench.py --check; then
            echo "0 passed, 1 failed"
            exit 1
        fi
        ;;
    *)
        echo "unknown level '$level': use shader_slice or shader_slice_x4"
        exit 2
        ;;
esac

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

mkdir -p "$build/logs"

# List the sources
filelist="$build/files.f"
{
    ls rtl/macros/*.v
    ls tb/cells/*.v
    ls rtl/*.sv
    for file in "${bench_files[@]}"; do
        echo "$file"
    done
    for folder in "${include_dirs[@]}"; do
        echo "+incdir+$folder"
    done
} > "$filelist"

# Build once with Verilator, unless SIMULATOR names another simulator.
# That one is called as: $SIMULATOR -f FILELIST --top TOP PLUSARGS...
simulator="${SIMULATOR:-}"
if [ -z "$simulator" ]; then
    echo "building $bench_top in $build"
    if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$bench_top" -Mdir "$build/obj" -o "$bench_top" \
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
        "$build/obj/$bench_top" $plusargs +period_ns=1.25 > "$log" 2>&1
    else
        # shellcheck disable=SC2086
        $simulator -f "$filelist" --top "$bench_top" $plusargs +period_ns=1.25 > "$log" 2>&1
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
