#!/bin/sh
# usage: flow/study/place.sh NETLIST.json OUT_PREFIX SEED [router2]
# Diagnostic placement for run H of runs/full-size-pnr: the flow's nextpnr options with
# flow/study/regions.py as the pre-place script (OFU_STUDY_REGIONS, OFU_STUDY_SITES), written to
# OUT_PREFIX.json and OUT_PREFIX.log, then the wirelength by unit. With router2 the placement is
# routed by the second router with its heat maps instead, and cut after OFU_STUDY_MINUTES
# (default 60); such a run is never a release run.
set -eu
cd "$(dirname "$0")/../.."
netlist=${1:?usage: flow/study/place.sh NETLIST.json OUT_PREFIX SEED [router2]}
out=${2:?usage}
seed=${3:?usage}
mode=${4:-place}
common="--85k --package CABGA554 --speed 8 --lpf constraints/ofu_top.lpf --json $netlist --placer static --seed $seed --pre-place flow/study/regions.py --pre-pack flow/carry/carry_ends.py --timing-allow-fail --log $out.log"
status=0
if [ "$mode" = router2 ]; then
  timeout "${OFU_STUDY_MINUTES:-60}m" nextpnr-ecp5 $common --router router2 --router2-heatmap "${out}_heat" > "$out.out" 2>&1 || status=$?
  grep "overused=" "$out.log" || { echo "place.sh: no router2 iteration in the log" >&2; exit 1; }
else
  timeout "${OFU_STUDY_MINUTES:-60}m" nextpnr-ecp5 $common --no-route --write "$out.json" > "$out.out" 2>&1 || status=$?
  [ "$status" = 0 ] || { echo "place.sh: nextpnr stopped with status $status" >&2; exit "$status"; }
  python3 flow/wirelength.py "$out.json" > "$out.wirelength"
  head -n 1 "$out.wirelength"
fi
exit "$status"
