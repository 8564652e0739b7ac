#!/bin/bash
# FMA lane unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
grade=${GRADE_1GHZ:-0}
if [ "$grade" = 0 ]; then
    build=${BUILD_DIR:-$root/build/unit_fma}
else
    build=${BUILD_DIR:-$root/build/unit_fma_1ghz}
fi
seed=${SEED:-1}
mkdir -p "$build"

# Write the vectors
echo "run_fma: writing vectors into $build"
python3 "$root/tests/unit/fma_vectors.py" "$build/vectors" --seed "$seed"

# Build the testbench
echo "run_fma: building the testbench with GRADE_1GHZ = $grade"
verilator --binary --timing -j 4 -Wall -GGRADE_1GHZ="$grade" \
    --top-module fma_lane_tb -Mdir "$build/obj" \
    "$root/rtl/fma_lane.sv" \
    "$root/rtl/fp32_to_fp16.sv" \
    "$root/rtl/fp16_to_fp32.sv" \
    "$root/tests/unit/fma_lane_tb.sv" > "$build/verilator.log" 2>&1 || {
    cat "$build/verilator.log"
    echo "run_fma: build failed"
    exit 1
}

# Run it
echo "run_fma: running"
status=0
"$build/obj/Vfma_lane_tb" +vectors="$build/vectors" +verilator+seed+"$seed" | tee "$build/run.log" || status=$?
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"; then
    echo "run_fma: FAILED"
    exit 1
fi
exit "$status"
