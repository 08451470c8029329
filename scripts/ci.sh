#!/usr/bin/env bash
# Gozo-BRU continuous integration checks: the functional sign-off with
# coverage, the layout flow through the clock tree and the scan stage,
# equivalence, the early sign-off of that layout, the floorplan and scan
# check, the own checks on their bad inputs, the digest comparison, and
# ECO 1's patched sources.
# Prints one line per step and a closing count.
set -u -o pipefail
cd "$(dirname "$0")/.."

export LC_ALL=C.UTF-8
OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

passed=0
failed=0
record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: PASS $1"
    else
        failed=$((failed + 1))
        echo "ci: FAIL $1"
    fi
}

# Tools: every one is installed with the machine; a missing one fails the run
make -s tools-check > "$OUT/tools.log" 2>&1
tools=$?
cat "$OUT/tools.log"
record "tools" $tools
if [ $tools -ne 0 ]; then
    echo "ci: $passed passed, $failed failed"
    exit 1
fi

# Sources: design, testbench, coverage and mutants, beside the layout flow
signoff run signoff/bru.toml -j 4 --only lock,design,bench,coverage,mutants --out "$OUT/signoff-function" \
    > "$OUT/signoff-function.log" 2>&1 &
function_job=$!

# Layout flow through placement, the clock tree and the scan stage, which
# stitches the chains on the tree. Hold repair and routing come later and
# are not run here.
make scan > "$OUT/flow.log" 2>&1
flow=$?
tail -5 "$OUT/flow.log"
record "flow through the clock tree and the scan chains" $flow

# Equivalence of the stitched netlist with the RTL
if [ $flow -eq 0 ]; then
    make equiv > "$OUT/equiv.log" 2>&1
    equiv=$?
    tail -5 "$OUT/equiv.log"
else
    equiv=1
    echo "ci: no stitched netlist to prove"
fi
record "equivalence with the RTL" $equiv

# Constraints and taps on the stitched layout
if [ $flow -eq 0 ]; then
    signoff run signoff/bru.toml -j 4 --early build/bru/scan.def --out "$OUT/signoff-early" > "$OUT/signoff-early.log" 2>&1
    early=$?
    grep -E "^(PASS|FAIL|N/A|ERROR|SIGNOFF)|^ +(fail|error)" "$OUT/signoff-early.log"
else
    early=1
    echo "ci: no stitched layout to judge"
fi
record "early sign-off of the stitched layout" $early

# Floorplan and scan targets, on the chains as the scan stage left them:
# this sees their order, ends, clocks and balance, not the hold cells that
# repair adds to them later nor the routed wires
if [ $flow -eq 0 ]; then
    PLACED_DEF=build/bru/scan.def SYNTH_NETLIST=build/bru/synth.v \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$OUT/floorplan.log" 2>&1
    floorplan=$?
    grep -E "^FAIL|^check_floorplan" "$OUT/floorplan.log"
else
    floorplan=1
    echo "ci: no stitched layout to check"
fi
record "floorplan and scan targets" $floorplan

# The floorplan check must fail its bad case, on each listed item
case_dir=tests/cases/floorplan_bad
PLACED_DEF=$case_dir/placed.def SYNTH_NETLIST=$case_dir/synth.v FLOW_SETTINGS=$case_dir/settings.tcl \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$OUT/floorplan_bad.log" 2>&1
bad=$?
caught=0
if [ $bad -ne 0 ] && grep -q "^check_floorplan: FAIL" "$OUT/floorplan_bad.log"; then
    caught=1
    while read -r item; do
        case "$item" in ''|'#'*) continue ;; esac
        if ! grep -qF "FAIL $item:" "$OUT/floorplan_bad.log"; then
            echo "ci: the bad floorplan case did not fail $item"
            caught=0
        fi
    done < $case_dir/expected.txt
fi
record "floorplan check fails its bad case" $((1 - caught))

# Each own check of the finished layout must fail its bad input
make -s checks-bad CHECKS_DIR=$OUT/checks > "$OUT/checks_bad.log" 2>&1
checks_bad=$?
grep -E "^(detected|MISSED|checks_bad:)|^ {10}" "$OUT/checks_bad.log"
record "own checks fail their bad inputs" $checks_bad

# The digest comparison must pass on equal files and fail on a changed
# byte, a missing file and a file left out (on small files of its own, since
# CI builds no final layout)
digest_dir=$OUT/digest
mkdir -p $digest_dir
printf 'a\n' > $digest_dir/one.txt
printf 'b\n' > $digest_dir/two.txt
digest=1
if scripts/digest.sh write $digest_dir/ok.sha256 "CI" $digest_dir/one.txt $digest_dir/two.txt > "$OUT/digest.log" 2>&1 &&
    scripts/digest.sh check $digest_dir/ok.sha256 $digest_dir/one.txt $digest_dir/two.txt >> "$OUT/digest.log" 2>&1; then
    digest=0
    printf 'c\n' > $digest_dir/two.txt
    if scripts/digest.sh check $digest_dir/ok.sha256 $digest_dir/one.txt $digest_dir/two.txt >> "$OUT/digest.log" 2>&1; then
        echo "ci: the digest check passed a changed file"; digest=1
    fi
    if scripts/digest.sh check $digest_dir/ok.sha256 $digest_dir/one.txt $digest_dir/none.txt >> "$OUT/digest.log" 2>&1; then
        echo "ci: the digest check passed a missing file"; digest=1
    fi
    if scripts/digest.sh check $digest_dir/ok.sha256 $digest_dir/one.txt >> "$OUT/digest.log" 2>&1; then
        echo "ci: the digest check passed with a file left out"; digest=1
    fi
else
    echo "ci: the digest check failed on equal files"
fi
record "digest check passes equal files and fails changed ones" $digest

# Sources, once their run ends
wait $function_job
function=$?
grep -E "^(PASS|FAIL|N/A|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" "$OUT/signoff-function.log"
record "sign-off of design, testbench, coverage and mutants" $function

# ECO 1: the patch must still apply to the tree, and the patched design and
# its testbench must pass
make eco-src > "$OUT/eco_src.log" 2>&1
eco_src=$?
tail -3 "$OUT/eco_src.log"
if [ $eco_src -eq 0 ]; then
    signoff run signoff/bru_eco1.toml -j 4 --only lock,design,bench --out "$OUT/signoff-eco1" \
        > "$OUT/signoff-eco1.log" 2>&1
    eco=$?
    grep -E "^(PASS|FAIL|N/A|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" "$OUT/signoff-eco1.log"
else
    eco=1
    echo "ci: the ECO 1 patch does not apply"
fi
record "ECO 1 patch, its design and testbench" $eco

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
