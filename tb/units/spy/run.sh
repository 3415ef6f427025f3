#!/bin/bash
# usage: tb/units/spy/run.sh [seed]
# SPY_RTL names another copy of ofu_spy.sv to test, for example a planted fault.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
rtl=${SPY_RTL:-$root/rtl/spy/ofu_spy.sv}
out=$root/build/unittb/spy
obj=$out/obj
tag=""
if [ -n "${SPY_RTL:-}" ]; then
  tag=_$(basename "$(dirname "$rtl")")
  obj=$out/obj$tag
fi
mkdir -p "$out"
cd "$root"

for tool in verilator timeout; do
  command -v $tool >/dev/null || { echo "FAIL spy: $tool not found" >&2; exit 1; }
done
[ -f "$rtl" ] || { echo "FAIL spy: $rtl not found" >&2; exit 1; }

if ! timeout 300 verilator --binary --timing --timescale 1ps/1ps -j 4 --Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDSIGNAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module tb_ofu_spy -Mdir "$obj" rtl/common/sync_level.sv "$rtl" tb/units/spy/tb_ofu_spy.sv \
    >"$out/build$tag.log" 2>&1; then
  tail -40 "$out/build$tag.log" >&2
  echo "FAIL spy: build" >&2
  exit 1
fi

# clk_host at 125 MHz and at an unrelated 99.9 MHz against clk_sys at 120 MHz.
for host_period in 8000 10010; do
  log=$out/run${tag}_seed${seed}_host$host_period.log
  status=0
  timeout 120 "$obj/Vtb_ofu_spy" +seed="$seed" +host_period=$host_period >"$log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL)' "$log" | head -40 || true
  if [ $status -ne 0 ] || ! grep -q '^PASS spy' "$log"; then
    tail -3 "$log" >&2
    echo "FAIL spy: seed $seed, host period $host_period ps, exit status $status, log $log" >&2
    exit 1
  fi
done
echo "PASS spy"
