#!/usr/bin/env bash
# Regenerates the bench cases and runs every bench run in Verilator and in the simulator.
#
#   tests/run_bench.sh [--verilator-only | --simulator-only] [PLUSARGS ...]
#
# Runs come from the bench's plusargs in design.json unless given as arguments
# (for example "+test=random +seed=2"). The simulator's command line is taken
# from BENCH_SIM, a template with {files}, {top} and {seed}, which the tools'
# make include provides. LANES=2 or LANES=4 builds the RTL and the bench's
# expectations for that lane count; without it the RTL's default holds.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
use_verilator=1
use_simulator=1
runs=()
for arg in "$@"; do
  case "$arg" in
    --verilator-only) use_simulator=0 ;;
    --simulator-only) use_verilator=0 ;;
    *) runs+=("$arg") ;;
  esac
done

mkdir -p "$build/logs"
failures=0

# model and cases
python3 tests/model/test_model.py || exit 1
python3 tests/model/gen_cases.py || exit 1

# sources and runs from design.json
eval "$(python3 - <<'EOF'
import glob, json, shlex
design = json.load(open("design.json"))
bench = design["bench"]
sources = list(design["files"]) + sorted(glob.glob("rtl/models/*.v"))
for pattern in bench["files"]:
    sources += sorted(glob.glob(pattern))
print("sources=(%s)" % " ".join(shlex.quote(s) for s in sources))
print("design_runs=(%s)" % " ".join(shlex.quote(p) for p in bench["plusargs"]))
print("period=%s" % design["clocks"][0]["period_ns"])
print("top=%s" % bench["top"])
EOF
)"
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${design_runs[@]}")
fi

# The lane count goes in as a define file ahead of the RTL, so both tools see it alike
lane_files=()
if [ -n "${LANES:-}" ]; then
  if [ "$LANES" != 2 ] && [ "$LANES" != 4 ]; then
    echo "LANES must be 2 or 4, not $LANES"
    exit 1
  fi
  printf '`define BRU_LANES %s\n' "$LANES" > "$build/lanes.v"
  lane_files=("$build/lanes.v")
  echo "lanes: $LANES"
else
  rm -f "$build/lanes.v"
  echo "lanes: the RTL's default"
fi

# Kit cells: the kit's models for the simulator, our functional ones for Verilator
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
printf '%s\n' "${lane_files[@]}" "${sources[@]}" tb/verilator_cells.v > "$build/verilator.f"
printf '%s\n' "${lane_files[@]}" "${sources[@]}" "$kit_cells" > "$build/simulator.f"

# a run passes when its last line of its own is BENCH PASS
judge() {
  local log=$1 status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

report() {
  local tool=$1 run=$2 log=$3 status=$4 seconds=$5
  local verdict figures
  verdict=$(judge "$log" "$status")
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-10s %-26s %-4s %6ss  %s\n' "$tool" "$run" "$verdict" "$seconds" "$figures"
  if [ "$verdict" != PASS ]; then
    grep -m1 'BENCH FAIL' "$log" | sed 's/^/           /'
    failures=$((failures + 1))
  fi
}

if [ "$use_verilator" -eq 1 ]; then
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" --x-initial unique \
      --x-assign unique --Mdir "$build/verilator" -o "$top" -f "$build/verilator.f" \
      > "$build/logs/verilator_build.log" 2>&1; then
    echo "verilator: build failed, see $build/logs/verilator_build.log"
    tail -20 "$build/logs/verilator_build.log"
    exit 1
  fi
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/verilator_$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/verilator/$top" $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    report verilator "$name" "$log" "$status" "$seconds"
  done
fi

if [ "$use_simulator" -eq 1 ]; then
  if [ -z "${BENCH_SIM:-}" ]; then
    echo "simulator: not run, BENCH_SIM is not set"
    failures=$((failures + 1))
  else
    for run in "${runs[@]}"; do
      name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
      log="$build/logs/simulator_$name.log"
      seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
      command=${BENCH_SIM//\{files\}/$build/simulator.f}
      command=${command//\{top\}/$top}
      command=${command//\{seed\}/${seed:-1}}
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      $command $run "+period_ns=$period" > "$log" 2>&1
      status=$?
      seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
      report simulator "$name" "$log" "$status" "$seconds"
    done
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures failed"
  exit 1
fi
echo "all passed"
