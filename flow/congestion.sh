#!/bin/sh
# usage: flow/congestion.sh STAGE NAME SEED PLACER [MINUTES]
# Places build/STAGE/ofu_top.json and routes it with router2 and its congestion maps, with the
# floorplan of flow/floorplan.py (OFU_FLOORPLAN=0 leaves it out, OFU_FLOORPLAN_EXTRA and
# OFU_FLOORPLAN_MARGIN pass through). A diagnostic of routability, never a release run.
set -eu
cd "$(dirname "$0")/.."
stage=${1:?usage: flow/congestion.sh STAGE NAME SEED PLACER [MINUTES]}
name=${2:?usage: flow/congestion.sh STAGE NAME SEED PLACER [MINUTES]}
seed=${3:?usage: flow/congestion.sh STAGE NAME SEED PLACER [MINUTES]}
placer=${4:?usage: flow/congestion.sh STAGE NAME SEED PLACER [MINUTES]}
minutes=${5:-90}
out=build/$stage

floorplan="--pre-place flow/floorplan.py"
[ "${OFU_FLOORPLAN:-1}" = 0 ] && floorplan=""
heap=""
[ "$placer" = heap ] && heap="--placer-heap-cell-placement-timeout 0"

# The router of an unroutable placement never finishes, so the run is cut after MINUTES and the
# heat maps of its last iteration are drawn. The exit status stays that of nextpnr.
status=0
timeout "${minutes}m" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/ofu_top.lpf \
  --json "$out/ofu_top.json" \
  --placer "$placer" $heap --seed "$seed" $floorplan \
  --pre-pack flow/carry/carry_ends.py \
  --router router2 --router2-heatmap "$out/heat_$name" \
  --timing-allow-fail \
  --log "$out/congestion_$name.log" > "$out/congestion_$name.out" 2>&1 || status=$?

grep "overused=" "$out/congestion_$name.log" || { echo "congestion.sh: no router2 iteration in the log" >&2; exit 1; }
last=$(ls "$out"/heat_"$name"_congestion_by_coordinate_*.csv | sed 's/.*_\([0-9]*\)\.csv$/\1 &/' | sort -n | tail -n 1 | cut -d' ' -f2)
python3 flow/congestion_png.py "$last" "$out/congestion_$name.png"
exit "$status"
