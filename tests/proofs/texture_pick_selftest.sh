#!/usr/bin/env bash
# Texture pick check self-test

set -u
cd "$(dirname "$0")/../.."

scratch=${1:-build/proofs/texture_pick_selftest}
rm -rf "$scratch"
mkdir -p "$scratch"

# Swap quads 1 and 2 in the grade's pair of the picked texel
echo "selftest: grade pick sends a texel of quad 1 to the banks of quad 2"
python3 - rtl/texture_unit.sv "$scratch/texture_unit.sv" <<'PYTHON'
import sys
source, target = sys.argv[1:]
before = 'grade_quad = {quad_hit[3] || quad_hit[2], quad_hit[3] || quad_hit[1]};'
after = 'grade_quad = {quad_hit[3] || quad_hit[1], quad_hit[3] || quad_hit[2]};'
text = open(source).read()
if text.count(before) != 1:
    sys.exit(f'selftest: the pair encoding is not found exactly once in {source}')
open(target, 'w').write(text.replace(before, after))
PYTHON
if [ $? -ne 0 ]; then
    echo "0 passed, 1 failed"
    exit 1
fi

# Expect a difference at the ports, not a crash or a time-out
TEXTURE_RTL=$scratch/texture_unit.sv bash tests/proofs/texture_pick_bmc.sh "$scratch/work" | tee "$scratch/check.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 1 ] && grep -q 'FAILED, the outputs differ' "$scratch/check.log"; then
    echo "pass  the mutated pick fails"
    echo "1 passed, 0 failed"
else
    echo "FAIL  exit $status without a difference, see $scratch/check.log"
    echo "0 passed, 1 failed"
    exit 1
fi
