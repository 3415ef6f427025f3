#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
SEED=${1:-1}
OUT=build/link/ooc/seed$SEED
mkdir -p $OUT

TMPDIR=/tmp yosys -q -l $OUT/synth.log -p "
  read_slang flow/link/ooc_io.sv rtl/common/ofu_pkg.sv rtl/link/ofu_link_crc8.sv rtl/link/ofu_link_lane.sv rtl/link/ofu_link_rx.sv --top ofu_link_rx
  hierarchy -check -top ofu_link_rx
  proc
  techmap -map flow/compare/compare_map.v
  synth_ecp5 -top ofu_link_rx -nowidelut
  techmap -max_iter 1 -map flow/carry/carry_heads.v
  opt_clean
  write_json $OUT/ofu_link_rx.json
  tee -o $OUT/synth_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json $OUT/ofu_link_rx.json \
  --pre-pack flow/link/clocks.py \
  --pre-pack flow/carry/carry_ends.py \
  --seed $SEED --threads 1 \
  --report $OUT/report.json \
  --log $OUT/pnr.log

grep -A30 "Device utilisation" $OUT/pnr.log | head -40
grep "Max frequency for clock" $OUT/pnr.log | tail -2 > $OUT/fmax.txt
[ "$(grep -c PASS $OUT/fmax.txt)" -eq 2 ]
