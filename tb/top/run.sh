#!/bin/sh
# usage: tb/top/run.sh [ci | release | loopback | SCENARIO[:STEP]...]
# TOPTB_BUILD selects another build folder, TOPTB_MAKE_JOBS the parallel C++ compiles (8 unless set),
# and TOPTB_PLUSARGS adds plusargs to every simulation.
# TOPTB_COVERAGE=1 builds the model with line coverage, and every simulation then writes
# coverage.dat into its own folder. TOPTB_LIMIT_FACTOR (a whole number) scales the time
# limits in that mode only.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOPTB_BUILD:-$root/build/toptb}
cases=$root/tests/cases/top
cd "$root"
export PYTHONPATH=$root/model

case ${1:-ci} in
  ci)       scenarios="pll_lock_timeout traffic link_errors dead_link trigger_reset clock_loss arrival_sweep reference_sweep
                       divided_phase host_basics weight_swap swap_window readout readout_link_down resets spy_playback trace
                       bridge_timeout trigger_reset_levels clock_loss_levels" ;;
  release)  scenarios="full_orbit arrival_sweep_full reference_sweep_full reference_sweep_board readout_full weight_swap_full
                       spy_playback_full trace_full" ;;
  loopback) scenarios="" ;;
  *)        scenarios="$*" ;;
esac

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: missing tool $tool" >&2; exit 1; }
done
mkdir -p "$build"

# HOST MODEL LOOPBACK
# The host model's transmit pins feed its own receive pins, with a stand-in for the unit.
loopback=$build/host_loopback
rm -f "$loopback.result"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
     --top-module ofu_tb_host_loopback -Mdir "$loopback" -o loopback \
     tb/top/ofu_tb_net_pkg.sv tb/top/ofu_tb_rgmii_phy.sv tb/top/ofu_tb_host.sv tb/top/ofu_tb_host_loopback.sv \
     > "$loopback.log" 2>&1 \
   && timeout 300 "$loopback/loopback" > "$loopback.sim.log" 2>&1 && grep -q '^PASS$' "$loopback.sim.log"; then
  echo "host_loopback: PASS" > "$loopback.result"
else
  echo "host_loopback: FAIL (see $loopback.log and $loopback.sim.log)" > "$loopback.result"
fi
for scenario in $scenarios; do
  [ -f "$cases/${scenario%%:*}.json" ] || { echo "run.sh: missing scenario $cases/${scenario%%:*}.json" >&2; exit 1; }
done

# MODEL IMAGES
mkdir -p "$build/weights"
python3 model/ofu/weight_image.py model/weights/default.json "$build/weights"
python3 flow/units/unpaired_tables.py model/weights/default.json "$build/weights"

# BUILD
# One executable per orbit length, because ORBIT sizes the counters of the design.
# RTL_DIR selects another copy of the design, such as a netlist written back as SystemVerilog.
rtl=${RTL_DIR:-rtl}
coverage=
if [ "${TOPTB_COVERAGE:-0}" != 0 ]; then
  coverage=--coverage-line
fi
build_orbit() {
  orbit=$1
  obj=$build/obj_$orbit
  sources="$rtl/common/ofu_pkg.sv $(ls $rtl/*/*_pkg.sv | grep -v common/ofu_pkg.sv)
    $(ls $rtl/*/*.sv | grep -v _pkg.sv) $(ls tb/primitives/*.sv)
    tb/top/ofu_tb_net_pkg.sv tb/top/ofu_tb_rgmii_phy.sv tb/top/ofu_tb_host.sv
    tb/top/ofu_tb_lane_sender.sv tb/top/ofu_top_tb.sv"
  [ -f "$rtl/top/ofu_top.sv" ] || { echo "run.sh: missing $rtl/top/ofu_top.sv" >&2; exit 1; }
  # Verilator inlines every task with a delay, so the testbench's host sequence becomes one
  # coroutine of about 25,000 lines of C++, slow to compile with optimization. The largest file
  # is therefore compiled first without optimization and the design's files with it. The
  # precompiled header is then built again for the optimized files, and the unoptimized object
  # is touched so that make keeps it.
  verilator --cc --exe --main --timing -O2 -Wno-fatal -Wno-lint -Wno-style $coverage \
    --output-split 20000 --output-split-cfuncs 2000 \
    --timescale 1ps/1ps --top-module ofu_top_tb -Mdir "$obj" -o ofu_top_tb -Itb/top \
    -GORBIT="$orbit" -GINIT_DIR="\"$build/weights\"" \
    -GBARREL_TABLE_FILE="\"$build/weights/unpaired_barrel.hex\"" \
    -GENDCAP_TABLE_FILE="\"$build/weights/unpaired_endcap.hex\"" \
    $sources > "$build/verilator_$orbit.log" 2>&1 || {
      tail -40 "$build/verilator_$orbit.log" >&2
      echo "run.sh: verilator for ORBIT=$orbit failed" >&2
      exit 1
    }
  largest=$(cd "$obj" && ls -S ./*.cpp | head -1 | sed 's|^\./||; s|\.cpp$|.o|')
  optimized="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  { make -C "$obj" -f Vofu_top_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 "$largest" \
      && rm -f "$obj"/*.gch \
      && make -C "$obj" -f Vofu_top_tb.mk $optimized Vofu_top_tb__pch.h.fast.gch \
      && touch "$obj/$largest" \
      && make -C "$obj" -f Vofu_top_tb.mk -j "${TOPTB_MAKE_JOBS:-8}" $optimized ofu_top_tb; } \
    >> "$build/verilator_$orbit.log" 2>&1 || {
      tail -40 "$build/verilator_$orbit.log" >&2
      echo "run.sh: C++ build for ORBIT=$orbit failed" >&2
      exit 1
    }
}

orbits=$(for scenario in $scenarios; do
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['orbit'])" "$cases/${scenario%%:*}.json"
done | sort -u)
for orbit in $orbits; do
  build_orbit "$orbit"
done

# SCENARIOS
# TOPTB_JOBS simulations run at a time, four unless set. Each must end with PASS and exit status 0 within its limit.
# A scenario with split_steps runs every step of its sweep as a simulation of its own, and its steps
# share one computation of the expected frames (tb/top/plan.py).
rm -rf "$build/plan_cache"
run_scenario() {
  scenario=${1%%:*}
  step=
  case $1 in *:*) step=${1#*:} ;; esac
  out=$build/$(echo "$1" | tr : _)
  rm -rf "$out" "$out.result"
  settings=$cases/$scenario.json
  orbit=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['orbit'])" "$settings")
  limit=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('wall_limit_s', 600))" "$settings")
  if [ -n "$coverage" ]; then
    limit=$((limit * ${TOPTB_LIMIT_FACTOR:-1}))
  fi
  TOPTB_PLAN_CACHE=${step:+$build/plan_cache} \
    python3 tb/top/plan.py "$settings" "$out" ${step:+--step "$step"} ${CORRUPT:+--corrupt "$CORRUPT"} \
    > "$out.plan.log" 2>&1 || {
    cat "$out.plan.log" >&2
    echo "$1: FAIL (plan)" > "$out.result"
    return 0
  }
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/obj_$orbit/ofu_top_tb" +plan="$out" +pll_lock_cycles=64 \
    ${coverage:+"+verilator+coverage+file+$out/coverage.dat"} ${TOPTB_PLUSARGS:-} \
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

# A step named on the command line runs alone.
items=$(for scenario in $scenarios; do
  steps=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('split_steps', 0))" "$cases/${scenario%%:*}.json")
  if [ "$scenario" != "${scenario%%:*}" ]; then
    echo "$scenario"
  elif [ "$steps" -gt 0 ]; then
    seq 0 $((steps - 1)) | sed "s/^/$scenario:/"
  else
    echo "$scenario"
  fi
done)

# A new simulation starts as soon as one of the running ones has written its result.
jobs=${TOPTB_JOBS:-4}
started=
finished() {
  count=0
  for entry in $started; do
    [ -f "$build/$(echo "$entry" | tr : _).result" ] && count=$((count + 1))
  done
  echo "$count"
}
for item in $items; do
  while [ $(( $(echo $started | wc -w) - $(finished) )) -ge "$jobs" ]; do
    sleep 2
  done
  rm -f "$build/$(echo "$item" | tr : _).result"
  run_scenario "$item" &
  started="$started $item"
done
wait

# RESULTS
# A scenario listed in known_misses.txt is a miss that stays in: its failure is reported and
# does not fail the run, and a pass fails the run until the line is removed. Only a simulation
# that prints the testbench's own FAIL line counts as the miss. A step of a split scenario is
# listed as SCENARIO:STEP.
misses=$cases/known_misses.txt
[ -f "$misses" ] || { echo "run.sh: missing $misses" >&2; exit 1; }
failed=0
cat "$loopback.result"
grep -q ': PASS' "$loopback.result" || failed=1
for item in $items; do
  result=$build/$(echo "$item" | tr : _).result
  listed=0
  grep -q "^${item} " "$misses" && listed=1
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
    if [ $listed -eq 1 ] && grep -q '^FAIL: ' "$build/$(echo "$item" | tr : _)/sim.log" 2>/dev/null; then
      echo "$item: KNOWN MISS, $(grep "^${item} " "$misses" | cut -d' ' -f2-)"
    else
      [ $listed -eq 1 ] && echo "$item: listed in $misses, but the testbench did not print its FAIL line" >&2
      failed=1
    fi
  fi
done
exit $failed
