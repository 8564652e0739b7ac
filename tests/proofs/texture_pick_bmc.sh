#!/usr/bin/env bash
# Bounded check of the 1 GHz texture pick

set -uo pipefail
cd "$(dirname "$0")/../.."

texture=${TEXTURE_RTL:-rtl/texture_unit.sv}
work=${1:-build/proofs/texture_pick}
depth=${PICK_DEPTH:-9}
budget=${PICK_BUDGET_S:-300}
mkdir -p "$work"
export TMPDIR=/tmp

# Build the comparison of both units as one circuit
echo "texture-pick: building the comparison from $texture"
started=$(date +%s)
if ! yosys -q -l "$work/yosys.log" -p "read_slang --top texture_pick_miter tests/proofs/texture_pick_miter.sv \
        tests/proofs/staging_memory_formal.sv $texture rtl/quad_queue.sv rtl/texel_store.sv rtl/fp16_to_fp32.sv; \
        hierarchy -top texture_pick_miter; proc; flatten; opt -fast; memory_map; opt -fast; techmap; opt -fast; \
        async2sync; dffunmap; setundef -init -zero; aigmap; write_aiger -zinit -map $work/miter.map $work/miter.aig" \
        > /dev/null 2>&1; then
    echo "texture-pick: the RTL did not read, see $work/yosys.log"
    exit 2
fi
echo "texture-pick: built in $(($(date +%s) - started)) s"

# Merge the registers that both units share, then unroll
# Signal correspondence merges only registers that it proves equal by
# induction, so the unrolled circuit has the same bad states.
echo "texture-pick: unrolling $depth cycles, the first of them the reset, at most $budget s"
started=$(date +%s)
timeout $((budget + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; &get; &scorr; &put; print_stats; \
    bmc3 -F $depth -T $budget -v" > "$work/bmc.log" 2>&1
status=$?
elapsed=$(($(date +%s) - started))
grep -E '^ *[0-9]+ [+-] :' "$work/bmc.log" | tail -3
grep -Ei 'asserted|no output|timeout|reached' "$work/bmc.log" | tail -2
reached=$(grep -Eo 'No output asserted in [0-9]+ frames' "$work/bmc.log" | grep -Eo '[0-9]+' | tail -1)

# Judge the answer
if grep -q 'was asserted in frame' "$work/bmc.log"; then
    frame=$(grep -Eo 'was asserted in frame [0-9]+' "$work/bmc.log" | grep -Eo '[0-9]+$' | head -1)
    echo "texture-pick: FAILED, the outputs differ $frame cycles after reset ($elapsed s)"
    exit 1
fi
if [ $status -ne 0 ] || [ "${reached:-0}" -lt "$depth" ]; then
    echo "texture-pick: UNDECIDED, exit $status, ${reached:-no} cycles checked of $depth in $elapsed s"
    exit 2
fi
echo "texture-pick: no output differs in the $((reached - 1)) cycles after reset ($elapsed s), later cycles are unchecked"
