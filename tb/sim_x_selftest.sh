#!/usr/bin/env bash
# =============================================================================
# sim_x_selftest.sh : four-state check against a register without reset
# =============================================================================
# Copies the RTL to a work folder, removes the reset of the partitions'
# reject queue valid bits in the copy, and runs make sim-x on it. The check
# must fail there on an unknown output.

set -u

work=${1:-build/sim/x_selftest}
source=${2:-rtl}
target=ase_decision.sv
reset_line="reject_valid[i] <= 1'b0;"

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$source"/*.sv "$work/rtl/"

# remove the reset value in the copy
count=$(grep -cF "$reset_line" "$work/rtl/$target")
if [ "$count" != "1" ]; then
    echo "sim-x self-test: FAIL, '$reset_line' found $count times in $target, the patch no longer applies"
    exit 1
fi
python3 - "$work/rtl/$target" "$reset_line" <<'PATCH'
import sys
path, line = sys.argv[1], sys.argv[2]
text = open(path).read()
open(path, "w").write(text.replace(line, "", 1))
PATCH

# the check must run and fail on the copy
if make -s sim-x X_DIR="$work/x" X_RTL="$(ls "$work"/rtl/*.sv | tr '\n' ' ')" > "$work/sim-x.log" 2>&1; then
    echo "sim-x self-test: FAIL, the four-state check passed with the reject queue's reset removed"
    exit 1
fi
if ! grep -q 'is unknown' "$work/x/run.log" 2>/dev/null; then
    echo "sim-x self-test: FAIL, no unknown output was seen on the patched copy (see $work/sim-x.log)"
    exit 1
fi
grep -m 3 '^ERROR' "$work/x/run.log"
echo "sim-x self-test: PASS, the check failed on the copy without the reject queue's reset"
