#!/usr/bin/env bash
# attr_ready latency figures
# Runs tests/resets/attr_ready_latency_tb.sv for one level in the simulator
# (tools/sim_bench.sh) and prints the range of each figure: rst_n rising to
# attr_ready high by ring clock ratio, with no write accepted and with a
# write accepted before or after the fall, and at power-up, one random
# two-state power-up of the slice per seed, counted from the first ring_clk
# edge. The resets run at each ring clock setup in CLOCKS, PHASE:PPM: ring_clk
# edges PHASE clk periods after clk's and its period PPM parts per million
# over RATIO clk periods (with PPM not 0 the phase moves); a setup that makes
# ring_clk less than twice as slow as clk is left out. The 1 GHz grade and the
# compact are built from ECO 1's copy of the RTL (make eco-source ECO=eco1
# first).

set -euo pipefail
cd "$(dirname "$0")/../.."

level=shader_slice
seeds=96
jobs=4
while [ $# -gt 0 ]; do
    case "$1" in
        --level) level="$2"; shift 2 ;;
        --seeds) seeds="$2"; shift 2 ;;
        --jobs) jobs="$2"; shift 2 ;;
        -*) echo "usage: $0 [--level TOP] [--seeds N] [--jobs N] [BUILD_FOLDER]"; exit 1 ;;
        *) break ;;
    esac
done
build="${1:-build/checks/attr_ready_latency/$level}"
ratios=${RATIOS:-"2 4 16"}
clocks=${CLOCKS:-"0.05:0 0.56:0 0.95:0 0.50:6000 0.50:-6000"}

level_rtl=()
rtl_dir=rtl
period_ns=1.25
slice=attr_ready_latency_tb.dut.u_slice
case "$level" in
    shader_slice) slice=attr_ready_latency_tb.dut ;;
    shader_slice_x4) ;;
    shader_slice_x4_1ghz) rtl_dir=build/eco1/src/rtl; level_rtl=(rtl/x4_1ghz/*.sv); period_ns=1.00 ;;
    shader_slice_x4_compact) rtl_dir=build/eco1/src/rtl; level_rtl=(rtl/x4_compact/*.sv) ;;
    *) echo "run_latency: unknown level '$level'"; exit 1 ;;
esac
if [ ! -r "$rtl_dir/shader_slice.sv" ]; then
    echo "run_latency: no shader_slice.sv in $rtl_dir"
    exit 1
fi
mkdir -p "$build/logs"
rm -f "$build"/logs/reset_*.log "$build"/logs/power_up_*.log
{
    ls rtl/macros/*.v tb/cells/*.v
    if [ "$level" = shader_slice_x4 ]; then ls "$rtl_dir"/*.sv; else ls "$rtl_dir"/*.sv | grep -v '/shader_slice_x4\.sv$'; fi
    printf '%s\n' "${level_rtl[@]}"
    echo tests/resets/attr_ready_latency_tb.sv
} > "$build/files.f"

# Run the resets at each ratio and the power-ups at each ratio and seed
commands=()
for ratio in $ratios; do
    for clock in $clocks; do
        phase=${clock%%:*}
        ppm=${clock##*:}
        if [ "$ratio" -le 2 ] && [ "$ppm" -lt 0 ]; then
            continue
        fi
        commands+=("bash tools/sim_bench.sh $build/files.f attr_ready_latency_tb DUT=$level SLICE=$slice -- +mode=reset +ratio=$ratio +period_ns=$period_ns +phase=$phase +ppm=$ppm > $build/logs/reset_${ratio}_${phase}_$ppm.log 2>&1")
    done
    for seed in $(seq 1 "$seeds"); do
        commands+=("bash tools/sim_bench.sh --random $seed $level $build/files.f attr_ready_latency_tb DUT=$level SLICE=$slice -- +mode=power_up +ratio=$ratio +period_ns=$period_ns > $build/logs/power_up_${ratio}_$seed.log 2>&1")
    done
done
printf '%s\n' "${commands[@]}" | xargs -P "$jobs" -I{} bash -c 'timeout 3600 {}' || true

# Tabulate
python3 - "$build/logs" "$level" "$period_ns" <<'PY'
import collections, glob, os, re, sys
folder, level, period = sys.argv[1:4]
ranges = collections.defaultdict(list)
setups = collections.defaultdict(list)
edges = collections.defaultdict(list)
sweeps = collections.defaultdict(list)
power = collections.defaultdict(list)
stopped = collections.defaultdict(list)
failures = 0
for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
    if os.path.basename(path).startswith("build"):
        continue
    text = open(path).read()
    if not re.search(r"^\d+ failed$", text, re.M):
        print(f"run_latency: {path} has no summary line")
        failures += 1
    for line in text.splitlines():
        if line.startswith("FAIL"):
            print(f"run_latency: {line}")
            failures += 1
        if not line.startswith("FIGURE"):
            continue
        field = dict(word.split("=", 1) for word in line.split()[2:])
        name = line.split()[1]
        ratio = int(field["ratio"])
        if name == "attr_ready_after_rise":
            write = {"none": "none", "refused": "none", "before": "before", "after": "after"}[field["write"]]
            width = int(field["width"])
            cycles = int(field["cycles"])
            ranges[(ratio, write, "all")].append(cycles)
            ranges[(ratio, write, "1-2" if width <= 2 else "3-19" if width < 20 else "20-300")].append(cycles)
            setups[(ratio, f"{field['phase']}:{field['ppm']}", write)].append(cycles)
            if field["write"] in ("before", "after"):
                edges[(ratio, field["family"])].append(int(field["edge"]))
            if field["family"] == "after":
                key = (ratio, field["phase"], field["ppm"], width, field["offset_ns"])
                sweeps[key].append(field["write"])
        elif name == "power_up_ring_stopped":
            stopped[ratio].append(int(field["high"]))
        elif name == "power_up_after_ring_start":
            power[(ratio, field["already_high"])].append(int(field["cycles"]))
# The after family sends flits for the first to sixth ring edge after the
# fall at each reset. Unless one of them was forwarded, the sweep may have
# stopped short of the last edge at which the slice still accepts.
for key, writes in sorted(sweeps.items()):
    if "refused" not in writes:
        print(f"run_latency: ratio {key[0]} phase {key[1]} ppm {key[2]} width {key[3]} offset {key[4]} ns: "
              f"no flit sent after the fall was forwarded, the sweep stopped short")
        failures += 1
print(f"attr_ready after rst_n rises on {level} at {period} ns, clk edges to the edge that drives it high:")
print(f"{'ratio':>5}  {'write':>8}  {'widths':>6}  {'cases':>5}  {'min':>4}  {'max':>4}")
for key in sorted(ranges):
    values = ranges[key]
    print(f"{key[0]:>5}  {key[1]:>8}  {key[2]:>6}  {len(values):>5}  {min(values):>4}  {max(values):>4}")
print("by ring clock setup (phase:ppm), all widths:")
for key in sorted(setups):
    values = setups[key]
    print(f"{key[0]:>5}  {key[1]:>12}  {key[2]:>8}  {len(values):>5}  {min(values):>4}  {max(values):>4}")
print("accepting ring_clk edges, counted from the fall:")
for key in sorted(edges):
    values = edges[key]
    print(f"  ratio {key[0]}, {key[1]} family: writes accepted at edges {min(values)} to {max(values)}")
print(f"power-up on {level}, clk edges from the first ring_clk edge to the edge that drives attr_ready high:")
for ratio in sorted(stopped):
    high = [value for value in stopped[ratio] if value > 0]
    print(f"  ratio {ratio}: attr_ready high with ring_clk stopped in {len(high)} of {len(stopped[ratio])} power-ups")
for key in sorted(power):
    values = power[key]
    label = "high before ring_clk" if key[1] == "1" else "low until ring_clk"
    print(f"  ratio {key[0]}, {label}: {len(values)} power-ups, {min(values)} to {max(values)}")
print(f"run_latency: {failures} failures")
sys.exit(1 if failures else 0)
PY
