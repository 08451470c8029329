#!/usr/bin/env bash
# Runs every check on its bad input in tests/cases/checks_bad. Each must fail
# with exit 1 and its FAIL line; a check that cannot run (exit 2) is a miss.
set -u
cd "$(dirname "$0")/.."

work=${1:-build/checks/bad}
python=${PYTHON:-python3}
cases=tests/cases/checks_bad
mkdir -p "$work"
passed=0
failed=0

expect_fail() {
    local name=$1
    shift
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 "^FAIL $name:" "$log")
    if [ "$status" -eq 1 ] && [ -n "$line" ]; then
        echo "detected  $line"
        passed=$((passed + 1))
    else
        echo "MISSED    $name (exit $status, see $log)"
        tail -3 "$log" | sed 's/^/          /'
        failed=$((failed + 1))
    fi
}

expect_fail utilization $python checks/utilization.py $cases/layout.def $cases/layout_synth.v
expect_fail slvt_share $python checks/slvt_share.py $cases/layout.def
expect_fail pin_match $python checks/pin_match.py $cases/layout.def
expect_fail abstract $python checks/abstract.py $cases/abstract.lef --signals 2
expect_fail routing_layers $python checks/routing_layers.py $cases/layout.def --settings $cases/settings.tcl --flow $cases
expect_fail clock_tree $python checks/clock_tree.py $cases/clock.def --sdc $cases/clock.sdc --settings "" \
    --work "$work/clock_tree"
expect_fail scan_shift $python checks/scan_shift.py $cases/scan.v $cases/scan_chains.txt --work "$work/scan_shift"
expect_fail xstate $python checks/xstate.py $cases/xstate.v --work "$work/xstate"
expect_fail liberty_views $python checks/liberty_views.py $cases/clock.def --sdc $cases/clock.sdc --settings "" \
    --corners SS --view "$cases/views_%s.lib" --work "$work/liberty_views"

echo "checks_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
