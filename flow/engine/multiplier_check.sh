#!/bin/sh
# usage: flow/engine/multiplier_check.sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine/multiplier
mkdir -p "$out"
cd "$root"

for tool in yosys yosys-config iverilog vvp verilator; do
  command -v $tool >/dev/null || { echo "FAIL multiplier_check: $tool not found" >&2; exit 1; }
done
datdir=$(yosys-config --datdir)

# NETLISTS
# Each netlist must hold exactly one MULT18X18D and no other cell, so the engine multiplier has
# no fabric register around the block.
netlist() {
  name=$1
  top=$2
  shift 2
  TMPDIR=/tmp yosys -q -l "$out/$name.log" -p "
    read_slang -v $datdir/ecp5/cells_bb.v $* --top $top
    synth_ecp5 -top $top -nowidelut
    select -assert-count 1 t:MULT18X18D
    select -assert-none t:* t:MULT18X18D %d
    rename $top $name
    write_verilog -noattr $out/$name.v" > /dev/null
}

netlist product_signed multiplier_product -G SIGNED=1 flow/engine/multiplier_products.sv
netlist product_unsigned multiplier_product -G SIGNED=0 flow/engine/multiplier_products.sv
netlist product_engine multiplier_engine_product flow/engine/multiplier_products.sv
netlist dsp_netlist ofu_dsp_multiply rtl/engine/ofu_dsp_multiply.sv

# SIMULATION, ICARUS AND VERILATOR
sources="tb/primitives/mult18x18d.sv rtl/engine/ofu_dsp_multiply.sv $out/product_signed.v $out/product_unsigned.v
  $out/product_engine.v $out/dsp_netlist.v flow/engine/multiplier_check.sv"

iverilog -g2012 -s multiplier_check -o "$out/check.vvp" $sources
status=0
timeout 600 vvp -n "$out/check.vvp" > "$out/icarus.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR)' "$out/icarus.log" | head -12
if [ $status -ne 0 ] || ! grep -q '^PASS' "$out/icarus.log"; then
  echo "FAIL multiplier_check: Icarus run, status $status, log $out/icarus.log" >&2
  exit 1
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module multiplier_check \
  -Mdir "$out/verilator" $sources > "$out/verilator_build.log" 2>&1 || {
  tail -20 "$out/verilator_build.log" >&2
  echo "FAIL multiplier_check: Verilator build" >&2
  exit 1
}
status=0
timeout 600 "$out/verilator/Vmultiplier_check" > "$out/verilator.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR)' "$out/verilator.log" | head -12
if [ $status -ne 0 ] || ! grep -q '^PASS' "$out/verilator.log"; then
  echo "FAIL multiplier_check: Verilator run, status $status, log $out/verilator.log" >&2
  exit 1
fi
