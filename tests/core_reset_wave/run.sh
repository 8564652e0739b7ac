#!/usr/bin/env bash
# Core reset and the first wave after it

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
            echo "core_reset_wave: unknown option $1"
            echo "usage: $0 [--level TOP] [--eco1] [--rtl FOLDER] [--selftest] [BUILD_FOLDER]"
            echo "0 passed, 1 failed"
            exit 1
            ;;
        *) break ;;
    esac
done
build="${1:-build/core_reset_wave/$level}"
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
        echo "core_reset_wave: unknown level '$level': use shader_slice, shader_slice_x4, shader_slice_x4_1ghz or shader_slice_x4_compact"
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
            echo "core_reset_wave: $copy is missing; run make eco-source ECO=eco1 first"
            echo "0 passed, 1 failed"
            exit 1
        fi
        if ! echo "$patched" | grep -qx "$file" && ! cmp -s "$file" "$copy"; then
            echo "core_reset_wave: $copy differs from $file; run make eco-source ECO=eco1 again"
            echo "0 passed, 1 failed"
            exit 1
        fi
    done
fi
rtl_dir=${rtl_dir:-rtl}
if [ ! -r "$rtl_dir/shader_slice.sv" ]; then
    echo "core_reset_wave: no shader_slice.sv in $rtl_dir"
    echo "0 passed, 1 failed"
    exit 1
fi

bench_top=core_reset_wave_tb

# Build the bench on one RTL folder and run it at each ratio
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
        echo tests/core_reset_wave/core_reset_wave_tb.sv
    } > "$folder/files.f"

    echo "building $bench_top for $level from $source in $folder"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DDUT="$level" \
            --top-module "$bench_top" -Mdir "$folder/obj" -o "$bench_top" \
            -f "$folder/files.f" > "$folder/logs/build.log" 2>&1; then
        tail -n 30 "$folder/logs/build.log"
        echo "core_reset_wave: the build failed, see $folder/logs/build.log"
        failed=1
        return
    fi

    for ratio in $ratios; do
        log="$folder/logs/ratio$ratio.log"
        logs+=("$log")
        echo "running $level at clk $period_ns ns, ring_clk $ratio times slower"
        timeout 600 "$folder/obj/$bench_top" +period_ns="$period_ns" +ratio="$ratio" +level="$level" 2>&1 \
            | tee "$log" | grep --line-buffered -E '^(pass|FAIL|FIGURE) '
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

# Tabulate the latency from rst_n rising to attr_ready high
latency_table() {
    [ "$#" -gt 0 ] || return
    echo "attr_ready after rst_n rises on $level, clk cycles at $period_ns ns:"
    printf "%6s  %9s  %5s  %4s  %4s\n" ratio inflight cases min max
    grep -h '^FIGURE attr_ready_latency period_ns' "$@" | awk '
        {
            for (i = 3; i <= NF; i++) { split($i, pair, "="); field[pair[1]] = pair[2] }
            key = field["ratio"] " " field["inflight"]
            value = field["cycles"] + 0
            if (!(key in count) || value < low[key]) low[key] = value
            if (!(key in count) || value > high[key]) high[key] = value
            count[key]++
        }
        END {
            for (key in count) {
                split(key, part, " ")
                printf "%6s  %9s  %5d  %4d  %4d\n", part[1], part[2] ? "yes" : "no", count[key], low[key], high[key]
            }
        }' | sort -n -k1,1 -k2,2
}

if [ "$selftest" -eq 1 ]; then
    # Take the fix out of a copy of the RTL
    folder="$build/unmended"
    rm -rf "$folder/rtl"
    mkdir -p "$folder/rtl"
    cp "$rtl_dir"/*.sv "$folder/rtl/"
    echo "selftest: applying tests/core_reset_wave/unmended.patch to a copy of $rtl_dir"
    if ! patch -s -p1 -d "$folder" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
            < tests/core_reset_wave/unmended.patch || grep -q config_running "$folder"/rtl/*.sv; then
        echo "selftest: the patch does not take the attr_ready gate out of $rtl_dir"
        echo "0 passed, 1 failed"
        exit 1
    fi

    # Expect failures, each for a wave on the old configuration or for
    # attr_ready high with ring_clk stopped
    run_test "$folder/rtl" "$folder"
    latency_table "${logs[@]}"
    stale=$(grep -h '^FAIL ' "${logs[@]}" 2>/dev/null | grep -c ': stale configuration: ')
    early=$(grep -h '^FAIL ' "${logs[@]}" 2>/dev/null | grep -c ': attr_ready high in [0-9]* of [0-9]* cycles after rst_n rose with ring_clk stopped$')
    other=$((failed - stale - early))
    echo "selftest: unmended RTL, $passed cases passed and $failed failed: $stale ran on the configuration from before the reset, $early had attr_ready high with ring_clk stopped, $other for another reason"
    grep -h '^FAIL ' "${logs[@]}" 2>/dev/null | sed 's/^FAIL  [^:]*: //; s/ (.*//' | sort | uniq -c | sed 's/^/selftest: /'
    if [ "$failed" -gt 0 ] && [ "$other" -eq 0 ]; then
        echo "selftest: the test fails on the RTL without the attr_ready gate, as it must"
        echo "1 passed, 0 failed"
        exit 0
    fi
    if [ "$failed" -eq 0 ]; then
        echo "selftest: the test passed on the RTL without the attr_ready gate"
    else
        echo "selftest: the test failed for another reason, see $folder/logs"
    fi
    echo "0 passed, 1 failed"
    exit 1
fi

start=$(date +%s)
run_test "$rtl_dir" "$build"
latency_table "${logs[@]}"
echo "core_reset_wave: $level from $rtl_dir in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
