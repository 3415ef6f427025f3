#!/bin/sh
# usage: flow/equiv/trace_capture.sh REVISION [ticks]
# Runs the trace capture of REVISION and of the checkout side by side and compares every port on
# every tick. TRACE_RTL names a folder whose ofu_trace_capture.sv replaces the checkout's copy.
set -eu

revision=${1:?usage: flow/equiv/trace_capture.sh REVISION [ticks]}
ticks=${2:-200000}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/equiv/trace_capture
mkdir -p "$out"
cd "$root"

for tool in verilator timeout git; do
  command -v $tool >/dev/null || { echo "FAIL trace_capture: $tool not found" >&2; exit 1; }
done

gate=rtl/trace/ofu_trace_capture.sv
if [ -n "${TRACE_RTL:-}" ]; then
  gate=$TRACE_RTL/ofu_trace_capture.sv
fi
[ -f "$gate" ] || { echo "FAIL trace_capture: $gate not found" >&2; exit 1; }

git show "$revision:rtl/trace/ofu_trace_capture.sv" \
  | sed 's/^module ofu_trace_capture /module ofu_trace_capture_gold /' > "$out/gold.sv"
grep -q '^module ofu_trace_capture_gold ' "$out/gold.sv" \
  || { echo "FAIL trace_capture: no capture module in $revision" >&2; exit 1; }

rm -rf "$out/obj"
if ! timeout 600 verilator --binary --timing -j 4 --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module trace_capture_tb -Mdir "$out/obj" \
    "$out/gold.sv" "$gate" flow/equiv/trace_capture_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log" >&2
  echo "FAIL trace_capture: build" >&2
  exit 1
fi

failed=0
for seed in 1 2 3 4; do
  status=0
  timeout 600 "$out/obj/Vtrace_capture_tb" +seed=$seed +ticks=$ticks > "$out/run_seed$seed.log" 2>&1 || status=$?
  grep -E '^(seed|MISMATCH|PASS|FAIL)' "$out/run_seed$seed.log" || true
  if [ $status -ne 0 ] || ! grep -q '^PASS trace_capture' "$out/run_seed$seed.log"; then
    echo "FAIL trace_capture: seed $seed, exit status $status, log $out/run_seed$seed.log" >&2
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1
echo "trace_capture: PASS against $revision, 4 seeds of $ticks ticks"
