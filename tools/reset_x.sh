#!/usr/bin/env bash
# Four-state reset check in the simulator: reset_x.sh OUT_DIR SEED [RTL_DIR [PERIOD_NS]]
# The divider's counter has no reset, so it starts from a random two-state value drawn from SEED.
set -euo pipefail
root=$(pwd -P)
out=$1
seed=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rtl=$(cd "${3:-rtl}" && pwd -P)
period=()
if [ -n "${4:-}" ]; then period=("+period_ns=$4"); fi
start=(--two-state=random:$seed --two-state-module sfs_clock_divider)
cd "$out"
poppy sim -nospecify --top reset_x_tb --seed "$seed" "${start[@]}" \
  "$rtl"/sfs_pkg.sv "$rtl"/*.v "$root"/tests/reset_x/reset_x_tb.sv \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v "${period[@]}"
