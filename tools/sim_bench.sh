#!/usr/bin/env bash
# Compile and run a self-checking bench in the simulator
#   tools/sim_bench.sh [--random SEED MODULE] FILES.f TOP [DEFINE...] -- [PLUSARG...]
# --random starts every flip-flop of MODULE's instances from a random state
# drawn with SEED, two-state. The bench's output goes to standard output, and
# the exit status is the simulator's.
set -u
random=()
if [ "${1:-}" = "--random" ]; then
    random=("--two-state=random:$2" "--two-state-module" "$3")
    shift 3
fi
files=$1
top=$2
shift 2
defines=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    defines+=("-D$1")
    shift
done
[ "${1:-}" = "--" ] && shift
exec poppy sim -f "$files" "${defines[@]}" --top "$top" --timescale 1ns/1ps --seed 1 "${random[@]}" "$@"
