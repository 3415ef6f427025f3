#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
stage=${1:?usage: flow/pnr.sh STAGE SEED}
seed=${2:?usage: flow/pnr.sh STAGE SEED}
out=build/$stage

OFU_CAPACITY_TXT="$out/capacity_seed$seed.txt" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/ofu_top.lpf \
  --json "$out/ofu_top.json" \
  --placer static --seed "$seed" \
  --pre-pack flow/carry/carry_ends.py \
  --pre-place flow/floorplan.py \
  --pre-route flow/repair.py \
  --post-route flow/crossings/dump.py \
  --report "$out/report_seed$seed.json" \
  --write "$out/placed_seed$seed.json" \
  --log "$out/pnr_seed$seed.log" \
  --textcfg "$out/ofu_top_seed$seed.config"

ecppack --input "$out/ofu_top_seed$seed.config" --bit "$out/ofu_top_seed$seed.bit"
