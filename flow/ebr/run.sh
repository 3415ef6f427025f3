#!/bin/sh
# usage: flow/ebr/run.sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ebr
mkdir -p "$out"
cd "$root"

# ONE EBR PER OUTPUT REGISTER MODE
# CLKA writes on clk_write (100 MHz) and CLKB reads on clk_read (200 MHz), as in the engine.
for run in NOREG:NOREG:3 NOREG:OUTREG:3 OUTREG:OUTREG:3 OUTREG:NOREG:3 \
    NOREG:NOREG:1 NOREG:NOREG:2 NOREG:OUTREG:1 NOREG:OUTREG:2 OUTREG:OUTREG:1 OUTREG:OUTREG:2; do
  a=${run%%:*}
  b=${run#*:}
  b=${b%:*}
  halves=${run##*:}
  tag=${a}_${b}_$halves
  TMPDIR=/tmp yosys -q -l "$out/synth_$tag.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_verilog -sv flow/ebr/ebr_probe.sv
    chparam -set REGMODE_A \"$a\" -set REGMODE_B \"$b\" -set HALVES $halves ebr_probe
    synth_ecp5 -top ebr_probe -nowidelut
    write_json $out/ebr_probe_$tag.json" > /dev/null
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --lpf-allow-unconstrained \
    --json "$out/ebr_probe_$tag.json" --lpf flow/ebr/ebr_probe.lpf --seed 1 \
    --timing-allow-fail --detailed-timing-report --report "$out/report_$tag.json" \
    --log "$out/nextpnr_$tag.log" > /dev/null 2>&1 || echo "$tag: nextpnr failed, see $out/nextpnr_$tag.log"
done

# CONFIGURATION WRITTEN FOR THE BLOCK
# A placed design with pins gives the EBR tile settings that nextpnr writes for each mode pair.
for tag in NOREG_OUTREG_3 OUTREG_NOREG_3 OUTREG_OUTREG_3; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf-allow-unconstrained --timing-allow-fail \
    --json "$out/ebr_probe_$tag.json" --lpf flow/ebr/ebr_probe.lpf --seed 1 \
    --textcfg "$out/ebr_probe_$tag.config" --log "$out/nextpnr_pins_$tag.log" > /dev/null 2>&1 \
    || echo "$tag: nextpnr with pins failed, see $out/nextpnr_pins_$tag.log"
  echo "$tag: $(grep -h 'EBR[0-3]\.\(MODE\|REGMODE\|PDPW16KD\|CLK.MUX\|OCE.MUX\)' "$out/ebr_probe_$tag.config" | tr '\n' ' ')"
done

# PSEUDO-DUAL-PORT PRIMITIVE
# PDPW16KD has one REGMODE for the whole read word; nextpnr turns it into a DP16KD before placement.
TMPDIR=/tmp yosys -q -l "$out/synth_pdpw.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_verilog -sv flow/ebr/pdpw_probe.sv
  synth_ecp5 -top pdpw_probe -nowidelut
  write_json $out/pdpw_probe.json" > /dev/null
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --lpf-allow-unconstrained --timing-allow-fail \
  --json "$out/pdpw_probe.json" --lpf flow/ebr/ebr_probe.lpf --seed 1 --detailed-timing-report \
  --report "$out/report_pdpw.json" --write "$out/pdpw_probe_routed.json" --log "$out/nextpnr_pdpw.log" > /dev/null 2>&1 \
  || echo "pdpw: nextpnr failed, see $out/nextpnr_pdpw.log"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf-allow-unconstrained --timing-allow-fail \
  --json "$out/pdpw_probe.json" --lpf flow/ebr/ebr_probe.lpf --seed 1 \
  --textcfg "$out/pdpw_probe.config" --log "$out/nextpnr_pins_pdpw.log" > /dev/null 2>&1 \
  || echo "pdpw: nextpnr with pins failed, see $out/nextpnr_pins_pdpw.log"
echo "pdpw: $(grep -h 'EBR[0-3]\.\(MODE\|REGMODE\|PDPW16KD\|CLK.MUX\|OCE.MUX\)' "$out/pdpw_probe.config" | tr '\n' ' ')"
python3 flow/ebr/paths.py "$out"/report_*.json

# ONE ENGINE, FABRIC REGISTERS ABSORBED
# Expects build/engine/ofu_engine.json from the synthesis step of flow/engine/run.sh.
TMPDIR=/tmp yosys -q -p "
  read_json build/engine/ofu_engine.json
  hierarchy -top ofu_engine
  flatten
  write_json $out/engine_flat.json" > /dev/null
python3 flow/ebr/ebr_loads.py "$out/engine_flat.json" ofu_engine
python3 flow/ebr/absorb.py "$out/engine_flat.json" ofu_engine "$out/engine_outreg.json"
for netlist in flat outreg; do
  for seed in 1 2 3 4; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --lpf-allow-unconstrained \
      --json "$out/engine_$netlist.json" --lpf flow/engine/engine.lpf --placer static --seed "$seed" \
      --pre-pack flow/carry/carry_ends.py --timing-allow-fail --detailed-timing-report \
      --report "$out/engine_report_${netlist}_seed$seed.json" --log "$out/engine_nextpnr_${netlist}_seed$seed.log" \
      > /dev/null 2>&1 &
  done
done
wait
for netlist in flat outreg; do
  for seed in 1 2 3 4; do
    echo "$netlist seed $seed: $(grep -h "Max frequency for clock" "$out/engine_nextpnr_${netlist}_seed$seed.log" | tail -2 | tr -s ' ' | tr '\n' ' ')"
  done
done
python3 flow/ebr/read_paths.py "$out"/engine_report_*.json
