#!/bin/sh
# usage: flow/equiv/check.sh link_rx|sort|host_net|host_registers|trace_sys_port REVISION
set -eu

unit=${1:?usage: flow/equiv/check.sh link_rx|sort|host_net|host_registers|trace_sys_port REVISION}
revision=${2:?usage: flow/equiv/check.sh link_rx|sort|host_net|host_registers|trace_sys_port REVISION}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/equiv/$unit
mkdir -p "$out"
cd "$root"

case $unit in
  link_rx)
    top=ofu_link_rx
    changed=rtl/link/ofu_link_rx.sv
    sources="flow/link/ooc_io.sv rtl/common/ofu_pkg.sv rtl/link/ofu_link_crc8.sv rtl/link/ofu_link_lane.sv" ;;
  sort)
    top=ofu_sort
    changed=rtl/sort/ofu_sort.sv
    sources="rtl/common/ofu_pkg.sv rtl/sort/sort_item_pkg.sv rtl/sort/sort_exchange.sv rtl/sort/sorter4.sv
             rtl/sort/merger.sv rtl/sort/pt_table.sv" ;;
  host_net)
    top=ofu_host_net
    changed="rtl/host/ofu_net_transmit.sv rtl/host/ofu_readout_sender.sv rtl/host/ofu_host_net.sv"
    sources="rtl/host/ofu_net_receive.sv" ;;
  host_registers)
    top=ofu_host_registers
    changed=rtl/regs/ofu_host_registers.sv
    sources="rtl/common/ofu_pkg.sv rtl/common/sync_level.sv rtl/common/held_crossing.sv rtl/common/gray_crossing.sv
             rtl/regs/ofu_bridge_host.sv rtl/regs/ofu_snapshot_counter.sv" ;;
  trace_sys_port)
    top=ofu_trace_sys_port
    changed=rtl/trace/ofu_trace_sys_port.sv
    sources="" ;;
  *)
    echo "check.sh: unknown unit $unit" >&2
    exit 2 ;;
esac

mkdir -p "$out/gold"
gold=""
for file in $changed; do
  git show "$revision:$file" > "$out/gold/$(basename "$file")"
  gold="$gold $out/gold/$(basename "$file")"
done

# The other sources are taken from the checkout for both sides. The lane I/O cells are the
# fabric stand-ins of the out-of-context run, so that both sides are plain logic.
# Copies of a flop that are kept apart for placement are merged on both sides before the
# comparison, as Yosys merges them without the keep attribute.
cat > "$out/check.ys" <<EOF_CHECK
read_slang $(echo $sources $gold) --top $top
hierarchy -top $top
proc
flatten
rename $top gold
design -stash gold
read_slang $(echo $sources $changed) --top $top
hierarchy -top $top
proc
flatten
rename $top gate
design -copy-from gold -as gold gold
memory -nomap
memory_map
dffunmap
setattr -unset keep
opt_merge
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF_CHECK

status=0
TMPDIR=/tmp timeout 1800 yosys -q -l "$out/check.log" "$out/check.ys" > /dev/null 2>&1 || status=$?
grep -A3 "Executing EQUIV_STATUS" "$out/check.log" | tail -n +2 || true
if [ $status -ne 0 ]; then
  grep "ERROR" "$out/check.log" | head -3 >&2
  echo "equiv $unit: FAIL against $revision, log $out/check.log" >&2
  exit 1
fi
echo "equiv $unit: PASS against $revision"
