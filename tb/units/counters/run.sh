#!/bin/bash
# usage: tb/units/counters/run.sh [seed]
# COUNTERS_RTL names a folder whose copy of ofu_snapshot_counter.sv replaces the one in rtl/regs,
# for example a planted fault.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/unittb/counters
source=$root/rtl/regs/ofu_snapshot_counter.sv
tag=""
if [ -n "${COUNTERS_RTL:-}" ]; then
  source=$COUNTERS_RTL/ofu_snapshot_counter.sv
  tag=_$(basename "$COUNTERS_RTL")
fi
[ -f "$source" ] || { echo "FAIL counters: $source not found" >&2; exit 1; }
mkdir -p "$out"
cd "$root"

for tool in verilator timeout; do
  command -v $tool >/dev/null || { echo "FAIL counters: $tool not found" >&2; exit 1; }
done

# The two bank sizes of the register blocks, clk_sys and clk_host.
failed=0
for size in 28 10; do
  obj=$out/obj${tag}_$size
  if ! timeout 300 verilator --binary --timing -j 4 --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -GCOUNTERS=$size \
      --top-module tb_ofu_snapshot_counters -Mdir "$obj" "$source" \
      tb/units/counters/tb_ofu_snapshot_counters.sv >"$out/build${tag}_$size.log" 2>&1; then
    tail -40 "$out/build${tag}_$size.log" >&2
    echo "FAIL counters: build of size $size" >&2
    exit 1
  fi
  log=$out/run${tag}_$size.log
  status=0
  timeout 60 "$obj/Vtb_ofu_snapshot_counters" +seed="$seed" >"$log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL)' "$log" | head -12
  if [ $status -ne 0 ] || ! grep -q '^PASS counters' "$log"; then
    echo "FAIL counters: size $size, exit status $status, log $log" >&2
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "PASS counters"
