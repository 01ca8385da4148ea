#!/usr/bin/env bash
# Target check cases: the check must reject a layout that breaks the floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
work=build/tests/check_cases
mkdir -p "$work"

# Expect a failure, and each of these items among the failures
expected=("orientation u_arr0.u_macro" "pins enq_" "pins deq_" "pins core_clk" "reserved M6 tracks" "chain count")

echo "check case: bad_floorplan.def"
(cd "$work" && env LEVEL=slice DESIGN=aqm_slice FLOW_DIR="$root/flow" CHECK_LAYOUT="$root/tests/cases/bad_floorplan.def" \
    $PNR_RUN -log bad_floorplan.log "$root/scripts/check_targets.tcl" > /dev/null 2>&1)
status=$?
passed=0
failed=0
if [ "$status" -ne 0 ]; then
    echo "check case: the check failed, as it must (exit $status)"
    passed=$((passed + 1))
else
    echo "check case: the check passed a bad layout"
    failed=$((failed + 1))
fi
for item in "${expected[@]}"; do
    if grep -q "check: FAIL $item" "$work/bad_floorplan.log"; then
        echo "check case: reported $item"
        passed=$((passed + 1))
    else
        echo "check case: did not report $item"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
