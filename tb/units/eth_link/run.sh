#!/bin/bash
# usage: tb/units/eth_link/run.sh
# ETH_LINK_RTL names a folder whose copies of the link-layer sources replace those in rtl/, for
# example a planted fault. Files that it does not hold are taken from rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unittb/eth_link
obj=$out/obj
tag=""
if [ -n "${ETH_LINK_RTL:-}" ]; then
  [ -d "$ETH_LINK_RTL" ] || { echo "FAIL eth_link: $ETH_LINK_RTL is not a folder" >&2; exit 1; }
  tag=_$(basename "$ETH_LINK_RTL")
  obj=$out/obj$tag
fi
mkdir -p "$out"
cd "$root"

for tool in verilator timeout; do
  command -v $tool >/dev/null || { echo "FAIL eth_link: $tool not found" >&2; exit 1; }
done

sources=""
for file in rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/common/held_crossing.sv \
    rtl/host/ofu_rgmii_rx.sv rtl/host/ofu_rgmii_tx.sv rtl/host/ofu_mac_rx.sv rtl/host/ofu_mac_tx.sv \
    rtl/host/ofu_rx_fifo.sv rtl/host/ofu_mdio.sv rtl/host/ofu_eth_link.sv; do
  if [ -n "${ETH_LINK_RTL:-}" ] && [ -f "$ETH_LINK_RTL/$(basename $file)" ]; then
    file=$ETH_LINK_RTL/$(basename $file)
  fi
  [ -f "$file" ] || { echo "FAIL eth_link: $file not found" >&2; exit 1; }
  sources="$sources $file"
done

bench=tb/units/eth_link
if ! verilator --binary --timing --timescale 1ps/1ps -j 4 --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --top-module tb_ofu_eth_link -Mdir "$obj" \
    tb/primitives/delayg.sv tb/primitives/iddrx1f.sv tb/primitives/oddrx1f.sv $sources \
    $bench/tb_eth_pkg.sv $bench/tb_eth_tx_phy.sv $bench/tb_eth_mdio_phy.sv $bench/tb_ofu_eth_link.sv \
    >"$out/build$tag.log" 2>&1; then
  tail -40 "$out/build$tag.log" >&2
  echo "FAIL eth_link: build" >&2
  exit 1
fi

# Two runs at once, with RXC on either side of clk_host.
timeout 60 "$obj/Vtb_ofu_eth_link" +seed=1 +ppm=200 >"$out/run${tag}_seed1.log" 2>&1 &
first=$!
timeout 60 "$obj/Vtb_ofu_eth_link" +seed=2 +ppm=-200 >"$out/run${tag}_seed2.log" 2>&1 &
second=$!

failed=0
check() {
  local log=$out/run${tag}_seed$1.log
  local status=0
  wait $2 || status=$?
  grep -E '^(PASS|FAIL)' "$log" | head -40
  if [ $status -ne 0 ] || ! grep -q '^PASS eth_link' "$log"; then
    tail -3 "$log" >&2
    echo "FAIL eth_link: seed $1, exit status $status, log $log" >&2
    failed=1
  fi
}
check 1 $first
check 2 $second
[ $failed -eq 0 ] || exit 1
echo "PASS eth_link"
