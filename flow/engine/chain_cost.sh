#!/bin/sh
# usage: flow/engine/chain_cost.sh
# Packs 64 separate adders of six CCU2C each and prints the logic cells nextpnr needs for them.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine/chain_cost
mkdir -p "$out"
cd "$out"

TMPDIR=/tmp yosys -q -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang --blackboxed-module CCU2C -D SYNTHESIS $root/rtl/engine/ofu_ccu2c.sv $root/rtl/engine/ofu_carry_add.sv $root/flow/engine/chain_cost.sv --top chain_cost
  synth_ecp5 -top chain_cost -nowidelut -json chain_cost.json
  tee -q -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 100 --json chain_cost.json --pack-only \
  --log pack.log > /dev/null 2>&1

grep -E "CCU2C" stat.txt
grep -E "carry LUTs|TRELLIS_COMB" pack.log
