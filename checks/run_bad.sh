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

# NAME, or NAME:CASE where a check has several bad inputs (each its own
# log); MISS, if given, is a line that the check must print among its misses
expect_fail() {
    local name=${1%%:*}
    local log=$work/${1//:/_}.log
    shift
    local miss=""
    if [ "$1" = "--miss" ]; then
        miss=$2
        shift 2
    fi
    "$@" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 "^FAIL $name:" "$log")
    if [ -n "$miss" ] && ! grep -q -F "$miss" "$log"; then
        line=""
        echo "          no '$miss' in $log"
    fi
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
expect_fail liberty_views --miss "SS in_valid setup" $python checks/liberty_views.py $cases/clock.def --sdc $cases/clock.sdc --settings "" \
    --corners SS --view "$cases/views_%s.lib" --work "$work/liberty_views"
# A view whose clock to output comes from the late paths alone: OpenROAD's
# writer gives a port one clock-to-output table, which the timer reads for
# the early figure too
expect_fail liberty_views:early --miss "SS l1_valid early clock to output" $python checks/liberty_views.py $cases/clock_out.def --sdc $cases/clock.sdc --settings "" \
    --corners SS --own-view --work "$work/liberty_views_early"
# One spare cluster with an input left open and an inverter gone since placement
expect_fail spares --miss "spare_c00_nand2_0/B is open" $python checks/spares.py $cases/spares.def \
    --placed $cases/spares_placed.def --settings $cases/spares_settings.tcl
expect_fail spares:removed --miss "spare_c00_inv_1 (INVx1_ASAP7_75t_R) was removed" $python checks/spares.py \
    $cases/spares.def --placed $cases/spares_placed.def --settings $cases/spares_settings.tcl
# A metal-only ECO's report that lists a spare which is still tied
expect_fail spares:used --miss "spare_c00_inv_0 is listed as used by the ECO, but every data input is still on a tie" \
    $python checks/spares.py $cases/spares.def --placed $cases/spares_placed.def --settings $cases/spares_settings.tcl \
    --used $cases/spares_used.txt
# The same cluster without its flop, 13 um from an ungated flop of its clock
grep -v "spare_c00_flop_0 SDFH" $cases/spares.def | sed -e 's/ ( spare_c00_flop_0 [A-Z]* )//g' \
    -e 's/^COMPONENTS 12 ;/COMPONENTS 11 ;/' > "$work/spares_noflop.def"
expect_fail spares:noflop --miss "spare_c00 has no flop, but an ungated clk flop lies" \
    $python checks/spares.py "$work/spares_noflop.def" --placed "$work/spares_noflop.def" \
    --settings $cases/spares_settings.tcl

echo "checks_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
