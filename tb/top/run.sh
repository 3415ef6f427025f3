#!/bin/sh
# usage: tb/top/run.sh [ci | release | SCENARIO...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/toptb
cases=$root/tests/cases/top
cd "$root"
export PYTHONPATH=$root/model

case ${1:-ci} in
  ci)      scenarios="traffic link_errors dead_link trigger_reset clock_loss arrival_sweep reference_sweep" ;;
  release) scenarios="full_orbit arrival_sweep_full reference_sweep_full" ;;
  *)       scenarios="$*" ;;
esac

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: missing tool $tool" >&2; exit 1; }
done
for scenario in $scenarios; do
  [ -f "$cases/$scenario.json" ] || { echo "run.sh: missing scenario $cases/$scenario.json" >&2; exit 1; }
done

# MODEL IMAGES
mkdir -p "$build/weights"
python3 model/ofu/weight_image.py model/weights/default.json "$build/weights"
python3 flow/units/unpaired_tables.py model/weights/default.json "$build/weights"

# BUILD
# One executable per orbit length, because ORBIT sizes the counters of the design.
# RTL_DIR selects another copy of the design, such as a netlist written back as SystemVerilog.
rtl=${RTL_DIR:-rtl}
build_orbit() {
  orbit=$1
  obj=$build/obj_$orbit
  sources="$rtl/common/ofu_pkg.sv $(ls $rtl/*/*_pkg.sv | grep -v common/ofu_pkg.sv)
    $(ls $rtl/*/*.sv | grep -v _pkg.sv) $(ls tb/primitives/*.sv)
    tb/top/ofu_tb_lane_sender.sv tb/top/ofu_top_tb.sv"
  [ -f "$rtl/top/ofu_top.sv" ] || { echo "run.sh: missing $rtl/top/ofu_top.sv" >&2; exit 1; }
  verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps --top-module ofu_top_tb -Mdir "$obj" -o ofu_top_tb -Itb/top \
    -GORBIT="$orbit" -GINIT_DIR="\"$build/weights\"" \
    -GBARREL_TABLE_FILE="\"$build/weights/unpaired_barrel.hex\"" \
    -GENDCAP_TABLE_FILE="\"$build/weights/unpaired_endcap.hex\"" \
    $sources > "$build/verilator_$orbit.log" 2>&1 || {
      tail -40 "$build/verilator_$orbit.log" >&2
      echo "run.sh: verilator build for ORBIT=$orbit failed" >&2
      exit 1
    }
}

orbits=$(for scenario in $scenarios; do
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['orbit'])" "$cases/$scenario.json"
done | sort -u)
for orbit in $orbits; do
  build_orbit "$orbit"
done

# SCENARIOS
# Two simulations run at a time. Each must end with PASS and exit status 0 within its limit.
# A scenario with split_steps runs every step of its sweep as a simulation of its own.
run_scenario() {
  scenario=${1%%:*}
  step=
  case $1 in *:*) step=${1#*:} ;; esac
  out=$build/$(echo "$1" | tr : _)
  rm -rf "$out" "$out.result"
  settings=$cases/$scenario.json
  orbit=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['orbit'])" "$settings")
  limit=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('wall_limit_s', 600))" "$settings")
  python3 tb/top/plan.py "$settings" "$out" ${step:+--step "$step"} ${CORRUPT:+--corrupt "$CORRUPT"} \
    > "$out.plan.log" 2>&1 || {
    cat "$out.plan.log" >&2
    echo "$1: FAIL (plan)" > "$out.result"
    return 0
  }
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/obj_$orbit/ofu_top_tb" +plan="$out" +pll_lock_cycles=64 \
    > "$out/sim.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ] && grep -q '^PASS$' "$out/sim.log"; then
    echo "$1: PASS in $seconds s" > "$out.result"
  elif [ "$status" -eq 124 ]; then
    echo "$1: FAIL (time-out after $limit s)" > "$out.result"
  else
    echo "$1: FAIL (exit status $status after $seconds s, see $out/sim.log)" > "$out.result"
  fi
}

items=$(for scenario in $scenarios; do
  steps=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('split_steps', 0))" "$cases/$scenario.json")
  if [ "$steps" -gt 0 ]; then
    seq 0 $((steps - 1)) | sed "s/^/$scenario:/"
  else
    echo "$scenario"
  fi
done)

set -- $items
while [ $# -gt 0 ]; do
  run_scenario "$1" &
  first=$!
  shift
  if [ $# -gt 0 ]; then
    run_scenario "$1" &
    second=$!
    shift
    wait "$second"
  fi
  wait "$first"
done

# RESULTS
# A scenario listed in known_misses.txt is a miss that stays in: its failure is reported and
# does not fail the run, and a pass fails the run until the line is removed.
misses=$cases/known_misses.txt
[ -f "$misses" ] || { echo "run.sh: missing $misses" >&2; exit 1; }
failed=0
for item in $items; do
  result=$build/$(echo "$item" | tr : _).result
  listed=0
  grep -q "^${item%%:*} " "$misses" && listed=1
  if [ ! -f "$result" ]; then
    echo "$item: FAIL (no result)"
    failed=1
  elif grep -q ': PASS' "$result"; then
    cat "$result"
    if [ $listed -eq 1 ]; then
      echo "$item: passes but is listed in $misses" >&2
      failed=1
    fi
  else
    cat "$result"
    if [ $listed -eq 1 ]; then
      echo "$item: KNOWN MISS, $(grep "^${item%%:*} " "$misses" | cut -d' ' -f2-)"
    else
      failed=1
    fi
  fi
done
exit $failed
