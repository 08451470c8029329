#!/usr/bin/env bash
# Runs the register block's testbench in Verilator and in the simulator, or with
# --mutants checks that it fails on each patch in tests/regs/mutants/.
#
#   tests/regs/run.sh [--mutants] [PLUSARGS ...]
#
# The simulator's command line is the BENCH_SIM template ({files}, {top},
# {seed}) that the tools' make include exports. Mutants run in Verilator only.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

build=build/regs
top=regs_tb
mutants=0
plusargs=()
for arg in "$@"; do
  case "$arg" in
    --mutants) mutants=1 ;;
    +*) plusargs+=("$arg") ;;
    *) echo "unknown argument: $arg"; exit 2 ;;
  esac
done
mkdir -p "$build/logs"

sources() {
  local rtl=$1
  printf '%s\n' "$rtl/bru_sync.v" "$rtl/bru_clock_gate.v" "$rtl/bru_regs.v" \
    "$root/tests/regs/regs_tb.sv"
}

# PASS, FAIL (the bench reported a miss) or ERROR (it did not finish either way)
judge() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo PASS
  elif [ "$status" -ne 0 ] && grep -q '^BENCH FAIL' "$log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

# Builds and runs the bench in Verilator on the RTL in $2; prints the verdict
run_verilator() {
  local name=$1 rtl=$2
  local work="$build/$name"
  local log="$build/logs/${name}_verilator.log"
  rm -f "$log"
  mkdir -p "$work"
  sources "$rtl" > "$work/verilator.f"
  echo "$root/tb/verilator_cells.v" >> "$work/verilator.f"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" --x-initial unique \
      --x-assign unique --Mdir "$work/verilator" -o "$top" -f "$work/verilator.f" \
      > "$build/logs/${name}_verilator_build.log" 2>&1; then
    echo "BUILD-ERROR"
    return
  fi
  "$work/verilator/$top" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" \
    > "$log" 2>&1
  judge "$log" $?
}

run_simulator() {
  local name=$1 rtl=$2
  local work="$build/$name"
  local log="$build/logs/${name}_simulator.log"
  local kit_cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  rm -f "$log"
  if [ ! -f "$kit_cells" ]; then
    echo "NOT-RUN (no kit cell models at $kit_cells)"
    return
  fi
  mkdir -p "$work"
  sources "$rtl" > "$work/simulator.f"
  echo "$kit_cells" >> "$work/simulator.f"
  local command=${BENCH_SIM//\{files\}/$root/$work/simulator.f}
  command=${command//\{top\}/$top}
  command=${command//\{seed\}/1}
  # shellcheck disable=SC2086
  $command "${plusargs[@]}" > "$log" 2>&1
  judge "$log" $?
}

failures=0

if [ "$mutants" -eq 1 ]; then
  patches=(tests/regs/mutants/*.patch)
  if [ ! -f "${patches[0]}" ]; then
    echo "no patches in tests/regs/mutants/"
    exit 1
  fi
  for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    copy="$build/mutant_$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! (cd "$copy" && patch -p1 --batch --silent < "$root/$patch_file") \
        > "$build/logs/mutant_${name}_patch.log" 2>&1; then
      printf '%-20s PATCH-FAILED  see %s\n' "$name" "$build/logs/mutant_${name}_patch.log"
      failures=$((failures + 1))
      continue
    fi
    verdict=$(run_verilator "mutant_$name" "$root/$copy/rtl")
    case "$verdict" in
      FAIL)
        printf '%-20s CAUGHT    %s\n' "$name" \
          "$(grep -m1 '^BENCH FAIL' "$build/logs/mutant_${name}_verilator.log")"
        ;;
      PASS)
        printf '%-20s SURVIVED\n' "$name"
        failures=$((failures + 1))
        ;;
      *)
        printf '%-20s %s  see %s\n' "$name" "$verdict" "$build/logs/"
        failures=$((failures + 1))
        ;;
    esac
  done
  if [ "$failures" -ne 0 ]; then
    echo "$failures of ${#patches[@]} mutants not caught or not run"
    exit 1
  fi
  echo "all ${#patches[@]} mutants caught"
  exit 0
fi

report() {
  local tool=$1 verdict=$2 log=$3
  printf '%-10s %s\n' "$tool" "$verdict"
  if [ "$verdict" != PASS ]; then
    [ -f "$log" ] && grep -m1 'BENCH FAIL' "$log" | sed 's/^/           /'
    failures=$((failures + 1))
  fi
}

verdict=$(run_verilator rtl "$root/rtl")
report verilator "$verdict" "$build/logs/rtl_verilator.log"
if [ "$verdict" = PASS ]; then
  grep -E '^request in cycle|accesses in' "$build/logs/rtl_verilator.log" | sed 's/^/           /'
fi

if [ -z "${BENCH_SIM:-}" ]; then
  echo "simulator  NOT-RUN (BENCH_SIM is not set; it comes from tools/tools.mk)"
  failures=$((failures + 1))
else
  verdict=$(run_simulator rtl "$root/rtl")
  report simulator "$verdict" "$build/logs/rtl_simulator.log"
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures failed"
  exit 1
fi
echo "all passed"
