#!/bin/sh
# usage: flow/unit_counts.sh STAGE
# Hierarchical synthesis of the whole design and the resource counts of every unit.
set -eu
cd "$(dirname "$0")/.."
root=$PWD
stage=${1:?usage: flow/unit_counts.sh STAGE}
out=$root/build/$stage
mkdir -p "$out"

python3 model/ofu/weight_image.py model/weights/default.json "$out/weights" > /dev/null
python3 flow/units/unpaired_tables.py model/weights/default.json "$out/tables" > /dev/null

datdir=$(yosys-config --datdir)
packages=$(ls "$root"/rtl/*/*_pkg.sv | tr '\n' ' ')
sources=$(ls "$root"/rtl/*/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')
cat > "$out/read.ys" <<EOF_READ
read_verilog -lib +/ecp5/cells_sim.v
read_slang --blackboxed-module CCU2C --keep-hierarchy -v $datdir/ecp5/cells_bb.v --top ofu_top -G INIT_DIR="$out/weights" -G BARREL_TABLE_FILE="$out/tables/unpaired_barrel.hex" -G ENDCAP_TABLE_FILE="$out/tables/unpaired_endcap.hex" $packages $sources
EOF_READ

cd "$out"
TMPDIR=/tmp yosys -q -l synth.log -p "script read.ys; hierarchy -check -top ofu_top; proc; techmap -map $root/flow/compare/compare_map.v; synth_ecp5 -top ofu_top -nowidelut -noflatten; techmap -max_iter 1 -map $root/flow/carry/carry_heads.v; opt_clean; write_json hierarchy.json"
python3 "$root/flow/engine/module_counts.py" hierarchy.json ofu_top | tee unit_counts.md
