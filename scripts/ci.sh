#!/usr/bin/env bash
# Gozo-BRU continuous integration checks: the functional sign-off with
# coverage at both speed grades, the layout flow at 888 ps through the clock
# tree and the scan stage, equivalence, the early sign-off of that layout at
# both grades, the floorplan and scan check, the spare cells of the stitched
# layout, the own checks on their bad inputs, the register block's bench
# and its mutants, the digest and drop-in comparisons, and the grade's
# design description.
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

# Sources: design, testbench, coverage and mutants at 888 ps, and the
# testbench again at 941 ps, beside the layout flow
signoff run signoff/bru_1125.toml -j 4 --only lock,design,bench,coverage,mutants --out "$OUT/signoff-function" \
    > "$OUT/signoff-function.log" 2>&1 &
function_job=$!
signoff run signoff/bru.toml -j 2 --only lock,design,bench --out "$OUT/signoff-function-941" \
    > "$OUT/signoff-function-941.log" 2>&1 &
function_941_job=$!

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

# Constraints and taps on the stitched layout, at each grade
for config in bru_1125 bru; do
    if [ $flow -eq 0 ]; then
        signoff run signoff/$config.toml -j 4 --early build/bru/scan.def --out "$OUT/signoff-early-$config" \
            > "$OUT/signoff-early-$config.log" 2>&1
        early=$?
        grep -E "^(PASS|FAIL|N/A|ERROR|SIGNOFF)|^ +(fail|error)" "$OUT/signoff-early-$config.log"
    else
        early=1
        echo "ci: no stitched layout to judge"
    fi
    record "early sign-off of the stitched layout ($config)" $early
done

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

# Spare cells of the stitched layout, against its placement stage
if [ $flow -eq 0 ]; then
    make -s check-spares CHECK_DEF=build/bru/scan.def > "$OUT/spares.log" 2>&1
    spares=$?
    grep -E "^(PASS|FAIL) spares:" "$OUT/spares.log"
else
    spares=1
    echo "ci: no stitched layout to check"
fi
record "spare cells of the stitched layout" $spares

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

# The drop-in comparison must pass an abstract with release 1.3's pins and
# fail the same abstract with one pin moved by a track (CI has no final
# layout, so the abstracts are written from the reference's own items)
dropin_dir=$OUT/dropin
mkdir -p $dropin_dir
python3 - views/release13_abstract.txt $dropin_dir <<'PYTHON'
import sys
pins, macro = {}, []
for line in open(sys.argv[1]):
    if line.startswith("#"):
        continue
    words = line.split()
    if words[0] == "macro":
        macro.append(" ".join(words[2:]))
    else:
        pins.setdefault(words[1], []).append(words[2:])
for name, moved in (("same", None), ("moved", "apb_addr[0]")):
    with open(f"{sys.argv[2]}/{name}.lef", "w") as lef:
        lef.write("MACRO bru\n" + "".join(f"  {item} ;\n" for item in macro))
        for pin, items in pins.items():
            lef.write(f"  PIN {pin}\n")
            lef.write("".join(f"    {' '.join(item)} ;\n" for item in items if item[0] in ("DIRECTION", "USE", "SHAPE")))
            lef.write("    PORT\n")
            for item in items:
                if item[1] == "RECT":
                    rect = [float(word) for word in item[2:]]
                    if pin == moved:
                        rect[0] += 0.384
                        rect[2] += 0.384
                    lef.write(f"      LAYER {item[0]} ;\n        RECT {' '.join(map(str, rect))} ;\n")
            lef.write(f"    END\n  END {pin}\n")
        lef.write("END bru\n")
PYTHON
dropin=1
if python3 scripts/dropin.py check $dropin_dir/same.lef views/release13_pins.csv views/release13_abstract.txt \
        views/release13_pins.csv > "$OUT/dropin.log" 2>&1; then
    if python3 scripts/dropin.py check $dropin_dir/moved.lef views/release13_pins.csv views/release13_abstract.txt \
            views/release13_pins.csv >> "$OUT/dropin.log" 2>&1; then
        echo "ci: the drop-in comparison passed a moved pin"
    else
        dropin=0
    fi
fi
grep -E "^dropin" "$OUT/dropin.log"
record "drop-in comparison passes release 1.3's pins and fails a moved one" $dropin

# The register block alone against the interface's meet rules, in both
# simulators, and the three flag mutants that the top-level bench cannot
# catch through the APB crossing
regs=1
if tests/regs/run.sh > "$OUT/regs.log" 2>&1 && tests/regs/run.sh --mutants >> "$OUT/regs.log" 2>&1; then
    regs=0
fi
grep -E "PASS|FAIL|CAUGHT|SURVIVED|NOT-RUN|caught|passed" "$OUT/regs.log"
record "register block bench, and its flag mutants caught" $regs

# The grade's design description must be current, and its check must fail
# on another period
designs=1
if make -s designs-check > "$OUT/designs.log" 2>&1; then
    if python3 scripts/grade_design.py design.json designs/bru_1125.json --period-ns 0.941 --check \
            >> "$OUT/designs.log" 2>&1; then
        echo "ci: the design description check passed a wrong period"
    else
        designs=0
    fi
fi
cat "$OUT/designs.log"
record "grade's design description current" $designs

# Sources, once their runs end
wait $function_job
function=$?
grep -E "^(PASS|FAIL|N/A|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" "$OUT/signoff-function.log"
record "sign-off of design, testbench, coverage and mutants at 888 ps" $function
wait $function_941_job
function_941=$?
grep -E "^(PASS|FAIL|N/A|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" "$OUT/signoff-function-941.log"
record "sign-off of design and testbench at 941 ps" $function_941

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
