#!/bin/sh
# usage: flow/engine/chain_cost.sh
# Packs 64 separate adders of six CCU2C each and prints the logic cells nextpnr needs for them,
# first as synth_ecp5 leaves them, then with the chain heads rebuilt and the unread carry
# outputs disconnected.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine/chain_cost
mkdir -p "$out"
cd "$out"

TMPDIR=/tmp yosys -q -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang --blackboxed-module CCU2C -D SYNTHESIS $root/rtl/engine/ofu_ccu2c.sv $root/rtl/engine/ofu_carry_add.sv $root/flow/engine/chain_cost.sv --top chain_cost
  synth_ecp5 -top chain_cost -nowidelut -json plain.json
  tee -q -o stat.txt stat
  techmap -max_iter 1 -map $root/flow/carry/carry_heads.v
  opt_clean
  write_json heads.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 100 --json plain.json --pack-only \
  --log plain.log > /dev/null 2>&1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 100 --json heads.json --pack-only \
  --pre-pack $root/flow/carry/carry_ends.py --log heads.log > /dev/null 2>&1

grep -E "CCU2C" stat.txt
echo "as synthesized:"
grep -E "carry LUTs|TRELLIS_COMB" plain.log
echo "chain heads rebuilt, unread carry outputs disconnected:"
grep -E "logic LUTs|carry LUTs|TRELLIS_COMB" heads.log
