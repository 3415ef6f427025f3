#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
root=$PWD
stage=${1:?usage: flow/synth.sh STAGE}
out=$root/build/$stage
mkdir -p "$out"

# MEMORY IMAGES
python3 model/ofu/weight_image.py model/weights/default.json "$out/weights"
python3 flow/units/unpaired_tables.py model/weights/default.json "$out/tables"

# BUILD IDENTIFICATION
# A clean export has no repository, so the release passes the commit in OFU_COMMIT.
commit=${OFU_COMMIT:-$(git -C "$root" rev-parse --short=8 HEAD 2>/dev/null || echo 00000000)}
modified=0
if git -C "$root" rev-parse --git-dir > /dev/null 2>&1; then
  git -C "$root" diff --quiet HEAD -- rtl || modified=1
fi

# SOURCES
# Vendor cells with parameters are declared to slang from the installed cells_bb.v,
# and CCU2C from the engine's own declaration, so that no parameter is dropped.
datdir=$(yosys-config --datdir)
packages=$(ls "$root"/rtl/*/*_pkg.sv | tr '\n' ' ')
sources=$(ls "$root"/rtl/*/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')
cat > "$out/read.ys" <<EOF_READ
read_verilog -lib +/ecp5/cells_sim.v
read_slang --blackboxed-module CCU2C -v $datdir/ecp5/cells_bb.v --top ofu_top -G BUILD_COMMIT=32'h$commit -G BUILD_MODIFIED=$modified -G INIT_DIR="$out/weights" -G BARREL_TABLE_FILE="$out/tables/unpaired_barrel.hex" -G ENDCAP_TABLE_FILE="$out/tables/unpaired_endcap.hex" $packages $sources
EOF_READ

# SYNTHESIS
# Relational compares are reshaped before synth_ecp5 (flow/compare/check.sh proves the map).
# Chain heads with a constant carry input are rebuilt so that nextpnr adds no feed-in slice
# (flow/carry/check.sh proves the map on every adder kind of the design).
# Synchronous resets shared by fewer flip-flops than a logic tile holds are moved into the D logic
# between the gate and flip-flop mapping, with a proof (flow/small_resets.py).
cat > "$out/synth.ys" <<EOF_SYNTH
script read.ys
hierarchy -check -top ofu_top
proc
techmap -map $root/flow/compare/compare_map.v
synth_ecp5 -top ofu_top -nowidelut -run :map_ffs
#small_resets ofu_top
synth_ecp5 -top ofu_top -nowidelut -run map_ffs:
techmap -max_iter 1 -map $root/flow/carry/carry_heads.v
opt_clean
tee -o synth_stat.txt stat -top ofu_top
check -assert
write_json ofu_top.json
EOF_SYNTH

cd "$out"
OFU_YOSYS_SCRIPT=synth.ys TMPDIR=/tmp yosys -q -l synth.log -y "$root/flow/yosys_run.py"

# REPLICATED CONTROL FLOPS
# The per-unit copies of the resets, strobes and tick phase must stay separate flops
# (flow/replicas.py).
python3 "$root/flow/replicas.py" ofu_top.json

# EDGE CLOCKS
python3 "$root/flow/edge_clocks.py" ofu_top.json --lpf "$root/constraints/ofu_top.lpf"

# REGION BOUNDARIES
# The nets between floorplan regions that are not yet flop to flop are a listed miss (README,
# Known issues): status 3 writes the report and the synthesis goes on, any other failure stops it.
status=0
python3 "$root/flow/boundaries.py" ofu_top.json > boundaries.txt || status=$?
case $status in
  0) tail -n 1 boundaries.txt ;;
  3) echo "boundaries: FAIL, listed miss: $(tail -n 1 boundaries.txt)" ;;
  *) cat boundaries.txt >&2; exit 1 ;;
esac
