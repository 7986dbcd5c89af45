#!/usr/bin/env bash
# Scan shift of a partition netlist in the simulator: scan_shift.sh OUT_DIR NETLIST LAYOUT_LOG
# The chain lengths come from the stitching step's log.
set -euo pipefail
root=$(pwd -P)
out=$1
netlist=$(cd "$(dirname "$2")" && pwd -P)/$(basename "$2")
lengths=$(grep -o "chain [0-9] has [0-9]* flops" "$3" | awk '{printf "+length%s=%s ", $2, $4}')
[ -n "$lengths" ] || { echo "scan_shift: no chain lengths in $3"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$out"
poppy sim --top scan_shift_tb "$root"/tests/scan_shift/scan_shift_tb.sv "$netlist" \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $lengths
