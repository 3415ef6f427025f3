#!/bin/bash
# usage: tb/units/transport/run.sh [seed [plusargs]], for example 3 +only=rejections
# TRANSPORT_RTL names another copy of ofu_transport.sv to test, for example a planted fault.
# A run with +only leaves out the trace cases and so never passes here.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
[ $# -eq 0 ] || shift
rtl=${TRANSPORT_RTL:-$root/rtl/host/ofu_transport.sv}
out=$root/build/unittb/transport
obj=$out/obj
if [ -n "${TRANSPORT_RTL:-}" ]; then
  obj=$out/obj_$(basename "$rtl" .sv)
fi
mkdir -p "$out"
cd "$root"

for tool in verilator timeout; do
  command -v $tool >/dev/null || { echo "FAIL transport: $tool not found" >&2; exit 1; }
done
[ -f "$rtl" ] || { echo "FAIL transport: $rtl not found" >&2; exit 1; }

if ! verilator --binary --timing -j 4 --timescale 1ps/1ps --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_ofu_transport -Mdir "$obj" "$rtl" tb/units/transport/tb_ofu_transport.sv \
    >"$out/build.log" 2>&1; then
  tail -40 "$out/build.log" >&2
  echo "FAIL transport: build" >&2
  exit 1
fi

log=$out/run_seed$seed.log
status=0
timeout 60 "$obj/Vtb_ofu_transport" +seed="$seed" "$@" >"$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$log" | head -40 || true

# Every transport counterexample of the protocol model must have passed as a case.
missing=""
for trace in tests/cases/murphi/transport_*.trace; do
  name=$(basename "$trace" .trace)
  grep -q "^PASS case $name\$" "$log" || missing="$missing $name"
done

if [ $status -ne 0 ] || ! grep -q '^PASS transport' "$log" || [ -n "$missing" ]; then
  tail -5 "$log" >&2
  [ -z "$missing" ] || echo "FAIL transport: trace cases not passed:$missing" >&2
  echo "FAIL transport: simulation exit status $status, log $log" >&2
  exit 1
fi
echo "PASS transport"
