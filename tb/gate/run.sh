#!/bin/sh
# usage: tb/gate/run.sh [SCENARIO]
# Runs a scenario of tests/cases/top on the synthesized netlist, traffic unless named.
# GATE_BUILD selects another build folder, GATE_NETLIST simulates a netlist written before
# instead of synthesizing one, and CORRUPT passes --corrupt to plan.py.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GATE_BUILD:-$root/build/gate}
scenario=${1:-traffic}
settings=$root/tests/cases/top/$scenario.json
cd "$root"
export PYTHONPATH=$root/model

fail() {
  echo "gate $scenario: FAIL ($*)" >&2
  exit 1
}

for tool in yosys yosys-config verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$settings" ] || fail "missing scenario $settings"
mkdir -p "$build"

# The netlist is built for one orbit, and the scenario must use it.
orbit=60
scenario_orbit=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['orbit'])" "$settings")
[ "$scenario_orbit" -eq "$orbit" ] || fail "scenario orbit $scenario_orbit, netlist orbit $orbit"

# DP16KD MODEL
sh tb/gate/dp16kd_check.sh || fail "DP16KD model check"

# MODEL IMAGES
python3 model/ofu/weight_image.py model/weights/default.json "$build/weights" > /dev/null
python3 flow/units/unpaired_tables.py model/weights/default.json "$build/weights" > /dev/null

# SYNTHESIS
# The steps of flow/synth.sh, with the orbit and images of the testbench and the default build
# identification that the testbench also sees.
netlist=${GATE_NETLIST:-$build/ofu_top_gate.v}
if [ -z "${GATE_NETLIST:-}" ]; then
  datdir=$(yosys-config --datdir)
  packages=$(ls "$root"/rtl/*/*_pkg.sv | tr '\n' ' ')
  sources=$(ls "$root"/rtl/*/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')
  cat > "$build/synth.ys" <<EOF_SYNTH
read_verilog -lib +/ecp5/cells_sim.v
read_slang --blackboxed-module CCU2C -v $datdir/ecp5/cells_bb.v --top ofu_top -G ORBIT=$orbit -G INIT_DIR="$build/weights" -G BARREL_TABLE_FILE="$build/weights/unpaired_barrel.hex" -G ENDCAP_TABLE_FILE="$build/weights/unpaired_endcap.hex" $packages $sources
hierarchy -check -top ofu_top
proc
techmap -map $root/flow/compare/compare_map.v
synth_ecp5 -top ofu_top -nowidelut -run :map_ffs
#small_resets ofu_top
synth_ecp5 -top ofu_top -nowidelut -run map_ffs:
techmap -max_iter 1 -map $root/flow/carry/carry_heads.v
opt_clean
tee -o $build/synth_stat.txt stat -top ofu_top
check -assert
write_verilog -noattr $netlist
EOF_SYNTH
  rm -f "$netlist"
  start=$(date +%s)
  (cd "$build" && OFU_YOSYS_SCRIPT=synth.ys TMPDIR=/tmp timeout 3600 yosys -q -l synth.log -y "$root/flow/yosys_run.py") \
    || fail "synthesis, see $build/synth.log"
  echo "synthesis: $(( $(date +%s) - start )) s"
fi
[ -s "$netlist" ] || fail "missing netlist $netlist"

# CELL MODELS
# A project model takes precedence over the installed Yosys library, which has only a black box
# for DP16KD and a TRELLIS_IO that Verilator can't compile. The project models are therefore read
# first, and Verilator keeps the first definition of a module.
library=$(yosys-config --datdir)/lattice
[ -f "$library/cells_sim_ecp5.v" ] || fail "missing $library/cells_sim_ecp5.v"
models=
awk '/^  [A-Z][A-Z0-9_]* / { print $1 }' "$netlist" | sort | uniq -c > "$build/cells.txt"
: > "$build/cell_models.txt"
while read -r count cell; do
  file=$(echo "$cell" | tr 'A-Z' 'a-z').sv
  if [ -f "tb/gate/$file" ]; then
    model=tb/gate/$file
    models="$models $model"
  elif [ -f "tb/primitives/$file" ]; then
    model=tb/primitives/$file
    models="$models $model"
  elif grep -Eq "^module $cell *\(" "$library/common_sim.vh" "$library/ccu2c_sim.vh"; then
    model="Yosys library"
  else
    fail "no simulation model for $cell"
  fi
  printf '%-16s %7d  %s\n' "$cell" "$count" "$model" >> "$build/cell_models.txt"
done < "$build/cells.txt"
cat "$build/cell_models.txt"

# BUILD
# The host sequence and the other coroutines of the testbench are compiled without
# optimization, as in the RTL build, and the netlist with -O1. An executable built from the
# same netlist and newer than the models and the testbench is kept.
obj=$build/obj
netlist_sum=$(cksum < "$netlist")
stale=yes
if [ -x "$obj/ofu_top_tb" ] && [ "$(cat "$obj/netlist.sum" 2>/dev/null)" = "$netlist_sum" ]; then
  stale=$(find $models "$library" tb/top -newer "$obj/ofu_top_tb" | head -1)
fi
if [ -n "$stale" ]; then
  rm -rf "$obj"
  start=$(date +%s)
  timeout 3600 verilator --cc --exe --main --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --output-split 20000 --output-split-cfuncs 2000 \
    --timescale 1ps/1ps --top-module ofu_top_tb -Mdir "$obj" -o ofu_top_tb -Itb/top -I"$library" \
    -DGATE_NETLIST -DNO_INCLUDES -GORBIT="$orbit" \
    $models "$library/cells_sim_ecp5.v" "$netlist" \
    tb/top/ofu_tb_net_pkg.sv tb/top/ofu_tb_rgmii_phy.sv tb/top/ofu_tb_host.sv \
    tb/top/ofu_tb_lane_sender.sv tb/top/ofu_top_tb.sv > "$build/verilator.log" 2>&1 \
    || fail "verilator, see $build/verilator.log"
  coroutines=$(cd "$obj" && grep -l co_await ./*.cpp | sed 's|^\./||; s|\.cpp$|.o|' | tr '\n' ' ')
  optimized="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  { timeout 3600 make -C "$obj" -f Vofu_top_tb.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 $coroutines \
      && rm -f "$obj"/*.gch \
      && make -C "$obj" -f Vofu_top_tb.mk $optimized Vofu_top_tb__pch.h.fast.gch \
      && (cd "$obj" && touch $coroutines) \
      && timeout 7200 make -C "$obj" -f Vofu_top_tb.mk -j 4 $optimized ofu_top_tb; } \
    >> "$build/verilator.log" 2>&1 || fail "C++ build, see $build/verilator.log"
  echo "$netlist_sum" > "$obj/netlist.sum"
  echo "build: $(( $(date +%s) - start )) s"
else
  echo "build: kept $obj/ofu_top_tb"
fi

# SCENARIO
out=$build/$scenario
rm -rf "$out"
# The netlist runs about ten times slower than the RTL, so it gets twice the scenario's limit.
limit=$(python3 -c "import json, sys; print(2 * json.load(open(sys.argv[1])).get('wall_limit_s', 600))" "$settings")
python3 tb/top/plan.py "$settings" "$out" ${CORRUPT:+--corrupt "$CORRUPT"} > "$build/$scenario.plan.log" 2>&1 \
  || fail "plan, see $build/$scenario.plan.log"
start=$(date +%s)
status=0
timeout "$limit" "$obj/ofu_top_tb" +plan="$out" +pll_lock_cycles=64 > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(timing group|crossings|frames|latency|FAIL|PASS)' "$out/sim.log" || true
[ "$status" -ne 124 ] || fail "time-out after $limit s"
[ "$status" -eq 0 ] || fail "exit status $status after $seconds s, see $out/sim.log"
grep -q '^PASS$' "$out/sim.log" || fail "no PASS line in $out/sim.log"
echo "gate $scenario: PASS in $seconds s"
