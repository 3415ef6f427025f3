#!/bin/sh
# usage: flow/units/ooc.sh UNIT [seed]
# A unit other than ofu_match and ofu_sort is described by flow/units/UNIT.ooc, a shell fragment
# that sets sources, parameters and clocks (a list of port:MHz, clk_sys at 160, clk_host and
# clk_rx at 166).
set -eu

unit=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units/ooc/$unit/seed$seed
mkdir -p "$out"
cd "$root"

case $unit in
  ofu_match)
    sources="rtl/common/ofu_pkg.sv rtl/match/ofu_match.sv"
    parameters="" ;;
  ofu_sort)
    sources="rtl/common/ofu_pkg.sv rtl/sort/sort_item_pkg.sv rtl/sort/sort_exchange.sv rtl/sort/sorter4.sv
             rtl/sort/merger.sv rtl/sort/pt_table.sv rtl/sort/ofu_sort.sv"
    parameters=""
    if [ -f model/weights/default.json ]; then
      python3 flow/units/unpaired_tables.py model/weights/default.json "$out"
      parameters="-G BARREL_TABLE_FILE=\"$out/unpaired_barrel.hex\" -G ENDCAP_TABLE_FILE=\"$out/unpaired_endcap.hex\""
    fi ;;
  *)
    [ -f "flow/units/$unit.ooc" ] || { echo "ooc.sh: unknown unit $unit" >&2; exit 2; }
    parameters=""
    clocks=""
    . "flow/units/$unit.ooc" ;;
esac

# CLOCK CONSTRAINTS
# Units with several clocks get one constraint per clock port, the others the single --freq.
frequency="--freq 160"
if [ -n "${clocks:-}" ]; then
  frequency=""
  : > "$out/clocks.py"
  for clock in $clocks; do
    echo "ctx.addClock(\"${clock%%:*}\", ${clock#*:})" >> "$out/clocks.py"
  done
  frequency="--pre-pack $out/clocks.py"
fi

# SYNTHESIS, with the mapping options of the top-level flow
cat > "$out/synth.ys" <<EOF_SYNTH
read_slang $(echo $sources) $parameters --top $unit
hierarchy -check -top $unit
proc
techmap -map flow/compare/compare_map.v
synth_ecp5 -top $unit -nowidelut -run :map_ffs
#small_resets $unit
synth_ecp5 -top $unit -nowidelut -run map_ffs:
techmap -max_iter 1 -map flow/carry/carry_heads.v
opt_clean
write_json $out/$unit.json
tee -q -o $out/utilization.txt stat
EOF_SYNTH
OFU_YOSYS_SCRIPT="$out/synth.ys" TMPDIR=/tmp yosys -q -l "$out/yosys.log" -y flow/yosys_run.py

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context $frequency --seed "$seed" \
  --pre-pack flow/carry/carry_ends.py --json "$out/$unit.json" --report "$out/report.json" --log "$out/nextpnr.log"

python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for clock, figures in report["fmax"].items():
    print("%s: achieved %.1f MHz, constraint %.1f MHz" % (clock, figures["achieved"], figures["constraint"]))
    if figures["achieved"] < figures["constraint"]:
        sys.exit(1)
PY
