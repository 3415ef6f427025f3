#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
stage=${1:?usage: flow/pack.sh STAGE}
out=build/$stage

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/ofu_top.lpf \
  --json "$out/ofu_top.json" \
  --pre-pack flow/carry/carry_ends.py \
  --pack-only \
  --log "$out/pack.log"
