#!/usr/bin/env bash
# Proves by SAT that changing the constant POSITION of the trailing-zero
# count in bru_exact_diff to VALUE never changes a floored plane byte
# (usage: prove_sticky_constant.sh [POSITION VALUE], 7 and 6 by default).
# The sign-off's survivors are 7 read as 6 for the larger operand and 21 read
# as 23 for the smaller one, both in floored planes. The miter changes the
# count of both operands; only the smaller operand's sticky is used, so a
# proof for both covers either alone. 5 read as 7 is a mutant that a test
# can kill. Exit 0: proved equal; 1: a counterexample; 2: no answer.
set -u
cd "$(dirname "$0")/../.."
position=${1:-7}
value=${2:-6}
work=${WORK:-build/mutants}
mkdir -p "$work"

# The mutant copy of the module, made from the RTL
sed -e 's/module bru_exact_diff/module bru_exact_diff_mutant/' \
    -e "s/trailing_zeros = i\[4:0\];/trailing_zeros = (i == $position) ? 5'd$value : i[4:0];/" \
    rtl/bru_exact_diff.v > "$work/exact_diff_mutant.v"
if ! grep -q "i == $position" "$work/exact_diff_mutant.v"; then
    echo "FAIL sticky_constant: cannot run: the constant was not found in rtl/bru_exact_diff.v"
    exit 2
fi

yosys -p "read_verilog rtl/bru_exact_diff.v $work/exact_diff_mutant.v rtl/bru_plane_quant.v \
    tests/mutants/sticky_constant.v; hierarchy -top sticky_constant_miter; proc; flatten; opt; \
    sat -prove same 1 -show a,b,code" > "$work/sticky_constant_${position}_$value.log" 2>&1
if grep -q "SAT proof finished - no model found: SUCCESS" "$work/sticky_constant_${position}_$value.log"; then
    echo "PASS sticky_constant: position $position changed to $value never changes a floored byte"
    exit 0
elif grep -q "SAT proof finished - model found: FAIL" "$work/sticky_constant_${position}_$value.log"; then
    echo "FAIL sticky_constant: position $position changed to $value changes a floored byte" \
         "(counterexample in $work/sticky_constant_${position}_$value.log)"
    exit 1
fi
echo "FAIL sticky_constant: cannot run: no verdict in $work/sticky_constant_${position}_$value.log"
exit 2
