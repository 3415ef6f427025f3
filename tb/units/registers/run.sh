#!/bin/bash
# usage: tb/units/registers/run.sh [seed]
# REGISTERS_RTL names a folder whose copies of the sources below replace those in rtl/, for example
# a planted fault. Files that it does not hold are taken from rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/unittb/registers
obj=$out/obj
tag=""
if [ -n "${REGISTERS_RTL:-}" ]; then
  [ -d "$REGISTERS_RTL" ] || { echo "FAIL registers: $REGISTERS_RTL is not a folder" >&2; exit 1; }
  tag=_$(basename "$REGISTERS_RTL")
  obj=$out/obj$tag
fi
mkdir -p "$out/cases"
cd "$root"

for tool in verilator timeout awk; do
  command -v $tool >/dev/null || { echo "FAIL registers: $tool not found" >&2; exit 1; }
done

sources=""
for file in rtl/common/ofu_pkg.sv rtl/common/sync_level.sv rtl/common/gray_crossing.sv \
    rtl/common/held_crossing.sv rtl/regs/ofu_bridge_host.sv rtl/regs/ofu_bridge_sys.sv \
    rtl/regs/ofu_snapshot_counter.sv rtl/regs/ofu_host_registers.sv rtl/regs/ofu_sys_registers.sv \
    rtl/engine/ofu_weight_bank.sv rtl/clock/ofu_reset_sync.sv rtl/clock/ofu_reset_control.sv; do
  if [ -n "${REGISTERS_RTL:-}" ] && [ -f "$REGISTERS_RTL/$(basename $file)" ]; then
    file=$REGISTERS_RTL/$(basename $file)
  fi
  [ -f "$file" ] || { echo "FAIL registers: $file not found" >&2; exit 1; }
  sources="$sources $file"
done

# Bank counterexamples of the protocol model as steps: 1 clk_host tick with its access (0 none,
# 1 weight write, 2 and 3 request bank 0 and 1), 2 clk_sys tick with bunch_zero, 3 trigger reset,
# 4 host reset, 5 crossing clock (0 lost, 1 back).
traces="bank_withdraw bank_return_active bank_trigger_reset_clears_levels bank_host_reset_clears_levels"
for name in $traces; do
  trace=tests/cases/murphi/$name.trace
  [ -f "$trace" ] || { echo "FAIL registers: $trace not found" >&2; exit 1; }
  if ! awk '
    /^[0-9]+ Rule / {
      if      ($0 ~ /clk_host tick/ && $0 ~ /ACCESS_NONE/)      print "1 0"
      else if ($0 ~ /clk_host tick/ && $0 ~ /ACCESS_WEIGHT/)    print "1 1"
      else if ($0 ~ /clk_host tick/ && $0 ~ /ACCESS_REQUEST_0/) print "1 2"
      else if ($0 ~ /clk_host tick/ && $0 ~ /ACCESS_REQUEST_1/) print "1 3"
      else if ($0 ~ /clk_sys tick/ && $0 ~ /bunch_reset=true/)  print "2 1"
      else if ($0 ~ /clk_sys tick/ && $0 ~ /bunch_reset=false/) print "2 0"
      else if ($0 ~ /trigger reset asserted/)                   print "3 1"
      else if ($0 ~ /trigger reset released/)                   print "3 0"
      else if ($0 ~ /host reset asserted/)                      print "4 1"
      else if ($0 ~ /host reset released/)                      print "4 0"
      else if ($0 ~ /crossing clock lost/)                      print "5 0"
      else if ($0 ~ /crossing clock returns/)                   print "5 1"
      else { print "unknown rule: " $0 > "/dev/stderr"; bad = 1 }
    }
    END { exit bad }' "$trace" >"$out/cases/$name.steps"; then
    echo "FAIL registers: cannot convert $trace" >&2
    exit 1
  fi
done

if ! timeout 300 verilator --binary --timing --timescale 1ps/1ps -j 2 --Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDSIGNAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module tb_ofu_registers -Mdir "$obj" $sources \
    tb/units/registers/tb_register_target.sv tb/units/registers/tb_ofu_registers.sv \
    >"$out/build$tag.log" 2>&1; then
  tail -40 "$out/build$tag.log" >&2
  echo "FAIL registers: build" >&2
  exit 1
fi

# Two runs at once: clk_host near 125 MHz against clk_sys at 120 MHz, and against clk_sys at 101 MHz.
run() {
  timeout 25 "$obj/Vtb_ofu_registers" +seed="$1" +host_period="$2" +sys_period="$3" +rx_period="$4" \
    +map=tb/units/registers/register_map.txt +cases="$out/cases" >"$out/run${tag}_$5.log" 2>&1
}
run "$seed" 8000 8334 8001 a &
first=$!
run $((seed + 1)) 7990 9901 7993 b &
second=$!

failed=0
check() {
  local log=$out/run${tag}_$1.log
  local status=0
  wait $2 || status=$?
  grep -E '^(PASS|FAIL)' "$log" | sed "s/^/[$1] /" | head -60
  local missing=""
  for name in $traces; do
    grep -q "^PASS case $name" "$log" || missing="$missing $name"
  done
  if [ $status -ne 0 ] || ! grep -q '^PASS registers' "$log" || [ -n "$missing" ]; then
    tail -3 "$log" >&2
    [ -z "$missing" ] || echo "FAIL registers: trace cases not passed:$missing" >&2
    echo "FAIL registers: run $1, exit status $status, log $log" >&2
    failed=1
  fi
}
check a $first
check b $second
[ $failed -eq 0 ] || exit 1
echo "PASS registers"
