#!/usr/bin/env bash
# Reset timing figures
# Runs the bench's core_reset and ring_reset tests with the figures monitor
# bound in, on the base RTL and on ECO 1's copy, and prints the range of each
# figure. Make ECO 1's copy first (make eco-source ECO=eco1).

set -euo pipefail
cd "$(dirname "$0")/../.."
build="${1:-build/checks/reset_figures}"
mkdir -p "$build"

failed=0
for design in base eco1; do
    if [ $design = base ]; then
        rtl=$(ls rtl/*.sv | grep -v shader_slice_x4.sv)
        bench=tb/shader_slice_tb.sv
    else
        rtl=$(ls build/eco1/src/rtl/*.sv | grep -v shader_slice_x4.sv)
        bench=build/eco1/src/tb/shader_slice_tb.sv
    fi
    if [ ! -r "$bench" ]; then
        echo "reset-figures: no bench $bench"
        exit 1
    fi

    # Build the bench with the monitor bound in
    echo "reset-figures: building the $design bench in $build/$design"
    mkdir -p "$build/$design"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module shader_slice_tb -Mdir "$build/$design/obj" -o bench \
            rtl/macros/*.v tb/cells/*.v $rtl tb/ready_pattern.sv tb/texture_responder.sv "$bench" \
            tests/resets/reset_figures.sv > "$build/$design/build.log" 2>&1; then
        tail -n 20 "$build/$design/build.log"
        exit 1
    fi

    # Run both reset tests
    for test in core_reset ring_reset; do
        log="$build/$design/$test.log"
        echo "reset-figures: $design +test=$test"
        if ! "$build/$design/obj/bench" +test=$test +period_ns=1.25 > "$log" 2>&1 || ! grep -q '^BENCH PASS' "$log"; then
            echo "reset-figures: $design $test failed, see $log"
            failed=1
        fi
    done

    # Print the range of each figure
    cat "$build/$design"/*.log | python3 -c '
import sys, collections
rows = collections.defaultdict(list)
for line in sys.stdin:
    words = line.split()
    if len(words) >= 3 and words[0] == "FIGURE" and words[1].startswith("reset_"):
        width = int(words[4]) if len(words) >= 5 and words[3] == "width" else None
        rows[words[1]].append((int(words[2]), width))
if not rows:
    sys.exit("reset-figures: no FIGURE lines")
for name, values in sorted(rows.items()):
    counts = [value for value, _ in values]
    text = f"{name}: {min(counts)} to {max(counts)} over {len(counts)} resets"
    widths = sorted({width for _, width in values if width is not None})
    if widths:
        by_width = collections.defaultdict(list)
        for value, width in values:
            by_width[width].append(value)
        text += ", by width in edges: " + ", ".join(
            f"{w}: {min(by_width[w])}-{max(by_width[w])}" for w in widths)
    print(f"reset-figures: '"$design"' {text}")
'
done
exit $failed
