#!/bin/bash
# usage: tb/units/trace/run.sh [random captures]
# TRACE_RTL names a folder whose copies of the trace sources replace those in rtl/, for example a
# planted fault. Files that it does not hold are taken from rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
random=${1:-32}
out=$root/build/unittb/trace
obj=$out/obj
tag=""
if [ -n "${TRACE_RTL:-}" ]; then
  [ -d "$TRACE_RTL" ] || { echo "FAIL trace: $TRACE_RTL is not a folder" >&2; exit 1; }
  tag=_$(basename "$TRACE_RTL")
  obj=$out/obj$tag
fi
mkdir -p "$out"
cd "$root"

for tool in verilator timeout; do
  command -v $tool >/dev/null || { echo "FAIL trace: $tool not found" >&2; exit 1; }
done

sources=""
for file in rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/common/held_crossing.sv rtl/trace/*.sv; do
  if [ -n "${TRACE_RTL:-}" ] && [ -f "$TRACE_RTL/$(basename $file)" ]; then
    file=$TRACE_RTL/$(basename $file)
  fi
  [ -f "$file" ] || { echo "FAIL trace: $file not found" >&2; exit 1; }
  sources="$sources $file"
done

if ! timeout 300 verilator --binary --timing --timescale 1ns/1fs --no-sched-zero-delay -j 4 \
    --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module tb_ofu_trace -Mdir "$obj" $sources tb/units/trace/tb_ofu_trace.sv \
    >"$out/build$tag.log" 2>&1; then
  tail -40 "$out/build$tag.log" >&2
  echo "FAIL trace: build" >&2
  exit 1
fi

# Two runs at once, with clk_host and clk_rx on either side of their nominal frequency.
timeout 80 "$obj/Vtb_ofu_trace" +seed=1 +host_ppm=100 +rx_ppm=-100 +random="$random" \
  >"$out/run${tag}_seed1.log" 2>&1 &
first=$!
timeout 80 "$obj/Vtb_ofu_trace" +seed=2 +host_ppm=-100 +rx_ppm=100 +random="$random" \
  >"$out/run${tag}_seed2.log" 2>&1 &
second=$!

failed=0
check() {
  local log=$out/run${tag}_seed$1.log
  local status=0
  wait $2 || status=$?
  grep -E '^(PASS|FAIL)' "$log" | head -40
  if [ $status -ne 0 ] || ! grep -q '^PASS trace' "$log"; then
    tail -3 "$log" >&2
    echo "FAIL trace: seed $1, exit status $status, log $log" >&2
    failed=1
  fi
}
check 1 $first
check 2 $second
[ $failed -eq 0 ] || exit 1
echo "PASS trace"
