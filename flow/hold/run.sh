#!/bin/sh
# usage: flow/hold/run.sh
# Places one shift register twice: with its clock on fabric routing, where the skew between
# neighbouring flops exceeds their data delay, and with the clock on a global network. The first
# must report hold violations and fail, the second must report none and pass.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/hold
mkdir -p "$out"
cd "$out"

TMPDIR=/tmp yosys -q -p "read_slang $root/flow/hold/hold_chain.sv --top hold_chain; synth_ecp5 -top hold_chain -json chain.json"

# FABRIC CLOCK
fabric=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --no-promote-globals --freq 50 --seed 1 \
  --json chain.json --report fabric_report.json --log fabric.log > /dev/null 2>&1 || fabric=$?

# GLOBAL CLOCK
global=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --freq 50 --seed 1 \
  --json chain.json --report global_report.json --log global.log > /dev/null 2>&1 || global=$?

grep -E "Hold/min time violations|Max frequency" fabric.log global.log | sed "s|$out/||"
fabric_count=$(grep -E -o "^Info: [0-9]+ Hold/min time violations" fabric.log | grep -E -o "[0-9]+" | tail -1)
if [ -z "$fabric_count" ] || [ "$fabric" -eq 0 ]; then
  echo "FAIL: fabric clock gave no hold violation (exit status $fabric)"
  exit 1
fi
if grep -q "Hold/min time violations" global.log || [ "$global" -ne 0 ]; then
  echo "FAIL: global clock reported hold violations or failed (exit status $global)"
  exit 1
fi
if ! grep -q "Routing complete" global.log; then
  echo "FAIL: global clock run did not finish routing"
  exit 1
fi
echo "PASS: $fabric_count hold violations with the fabric clock (exit status $fabric), none with the global clock"
