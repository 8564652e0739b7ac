#!/usr/bin/env bash
# Core reset at the handshake ports

set -u
cd "$(dirname "$0")/../.."

level=shader_slice
eco1=0
selftest=0
rtl_dir=
while [ $# -gt 0 ]; do
    case "$1" in
        --level) level="${2:-}"; shift 2 ;;
        --eco1) eco1=1; shift ;;
        --rtl) rtl_dir="${2:-}"; shift 2 ;;
        --selftest) selftest=1; shift ;;
        -*)
            echo "core_reset_ports: unknown option $1"
            echo "usage: $0 [--level TOP] [--eco1] [--rtl FOLDER] [--selftest] [BUILD_FOLDER]"
            echo "0 passed, 1 failed"
            exit 1
            ;;
        *) break ;;
    esac
done
build="${1:-build/core_reset_ports/$level}"
ratios=${RATIOS:-"2 4 16"}

# Pick the level
# The 1 GHz grade and the compact are built from ECO 1's copy of the RTL
# with their own top beside it, and the grade runs at its own period.
level_rtl=()
case "$level" in
    shader_slice)
        keep_x4=0
        period_ns=1.25
        ;;
    shader_slice_x4)
        keep_x4=1
        period_ns=1.25
        ;;
    shader_slice_x4_1ghz)
        keep_x4=0
        level_rtl=(rtl/x4_1ghz/*.sv)
        period_ns=1.00
        eco1=1
        ;;
    shader_slice_x4_compact)
        keep_x4=0
        level_rtl=(rtl/x4_compact/*.sv)
        period_ns=1.25
        eco1=1
        ;;
    *)
        echo "core_reset_ports: unknown level '$level': use shader_slice, shader_slice_x4, shader_slice_x4_1ghz or shader_slice_x4_compact"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac

# Pick the RTL
# ECO 1's copy is the one that make eco-source ECO=eco1 writes. It must hold
# the current RTL, so every file that no ECO 1 patch names must equal its
# source in rtl/.
if [ -z "$rtl_dir" ] && [ "$eco1" -eq 1 ]; then
    rtl_dir=build/eco1/src/rtl
    patched=$(sed -n 's|^+++ b/||p' eco/eco1/*.patch)
    for file in rtl/*.sv; do
        copy="build/eco1/src/$file"
        if [ ! -r "$copy" ]; then
            echo "core_reset_ports: $copy is missing; run make eco-source ECO=eco1 first"
            echo "0 passed, 1 failed"
            exit 1
        fi
        if ! echo "$patched" | grep -qx "$file" && ! cmp -s "$file" "$copy"; then
            echo "core_reset_ports: $copy differs from $file; run make eco-source ECO=eco1 again"
            echo "0 passed, 1 failed"
            exit 1
        fi
    done
fi
rtl_dir=${rtl_dir:-rtl}
if [ ! -r "$rtl_dir/shader_slice.sv" ]; then
    echo "core_reset_ports: no shader_slice.sv in $rtl_dir"
    echo "0 passed, 1 failed"
    exit 1
fi

bench_top=core_reset_ports_tb

# Run the bench on one RTL folder at each ratio
# The simulator compiles and runs in one call (tools/sim_bench.sh).
# Sets passed, failed and logs.
run_test() {
    local source=$1 folder=$2
    local ratio log status summary
    passed=0
    failed=0
    logs=()
    mkdir -p "$folder/logs"

    # List the sources
    {
        ls rtl/macros/*.v
        ls tb/cells/*.v
        if [ "$keep_x4" -eq 1 ]; then
            ls "$source"/*.sv
        else
            ls "$source"/*.sv | grep -v '/shader_slice_x4\.sv$'
        fi
        printf '%s\n' "${level_rtl[@]}"
        echo tb/texture_responder.sv
        echo tests/core_reset_ports/core_reset_ports_tb.sv
    } > "$folder/files.f"

    for ratio in $ratios; do
        log="$folder/logs/ratio$ratio.log"
        logs+=("$log")
        echo "running $level at clk $period_ns ns, ring_clk $ratio times slower"
        timeout 600 bash tools/sim_bench.sh "$folder/files.f" "$bench_top" DUT="$level" -- \
            +period_ns="$period_ns" +ratio="$ratio" +level="$level" 2>&1 \
            | tee "$log" | grep --line-buffered -E '^(pass|FAIL) '
        status=${PIPESTATUS[0]}
        summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
        if [ -z "$summary" ]; then
            echo "FAIL  ratio $ratio: no summary line (exit $status), see $log"
            failed=$((failed + 1))
            continue
        fi
        passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
        if [ "$status" -ne 0 ] && [ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ]; then
            echo "FAIL  ratio $ratio: exit $status with no failed case, see $log"
            failed=$((failed + 1))
        fi
    done
}

if [ "$selftest" -eq 1 ]; then
    # Take the port gate out of a copy of the RTL
    folder="$build/unmended"
    rm -rf "$folder/rtl"
    mkdir -p "$folder/rtl"
    cp "$rtl_dir"/*.sv "$folder/rtl/"
    echo "selftest: applying tests/core_reset_ports/unmended.patch to a copy of $rtl_dir"
    if ! patch -s -p1 -d "$folder" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
            < tests/core_reset_ports/unmended.patch || grep -q '_register && !core_reset' "$folder"/rtl/shader_slice.sv; then
        echo "selftest: the patch does not take the port gate out of $rtl_dir"
        echo "0 passed, 1 failed"
        exit 1
    fi

    # Expect failures, each for a port open or a transfer while the
    # synchronized reset was asserted
    run_test "$folder/rtl" "$folder"
    faults=$(grep -h '^FAIL ' "${logs[@]}" 2>/dev/null)
    open=$(echo "$faults" | grep -c 'port open at [0-9]* edges while the synchronized reset was asserted, first ')
    taken=$(echo "$faults" | grep -c 'beat taken at E[0-9]* while the synchronized reset was asserted')
    moved=$(echo "$faults" | grep -c '[0-9]* quads and [0-9]* requests of dropped waves transferred after the reset')
    other=$(echo "$faults" | grep -v -e 'port open at [0-9]* edges while the synchronized reset was asserted, first ' \
        -e 'beat taken at E[0-9]* while the synchronized reset was asserted' \
        -e '[0-9]* quads and [0-9]* requests of dropped waves transferred after the reset' | grep -c '^FAIL ')
    echo "selftest: unmended RTL, $passed cases passed and $failed failed: $open with a port open, $taken with the beat taken, $moved with a dropped wave's transfer, $other for another reason"
    echo "$faults" | sed 's/^FAIL  //; s/ratio [0-9]*, //; s/case [0-9]* //; s/transferred/moved/; s/[0-9][0-9]* quads and [0-9][0-9]* requests/quads and requests/; s/taken at E[0-9][0-9]* after/taken after/' \
        | sort | uniq -c | sed 's/^/selftest: /'
    # Every case must fail for a port reason, and the beat and the transfers
    # must each be seen at least once
    if [ "$failed" -gt 0 ] && [ "$other" -eq 0 ] && [ "$taken" -gt 0 ] && [ "$moved" -gt 0 ]; then
        echo "selftest: the test fails on the RTL without the port gate, as it must"
        echo "1 passed, 0 failed"
        exit 0
    fi
    if [ "$failed" -eq 0 ]; then
        echo "selftest: the test passed on the RTL without the port gate"
    else
        echo "selftest: the test failed for another reason, see $folder/logs"
    fi
    echo "0 passed, 1 failed"
    exit 1
fi

start=$(date +%s)
run_test "$rtl_dir" "$build"
echo "core_reset_ports: $level from $rtl_dir in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
