#!/usr/bin/env bash
# Scan shift of routed netlists in the simulator: scan_shift.sh OUT_DIR BENCH_TOP FILE|+PLUSARG...
# The kit's cell and memory models are added to the files given.
set -euo pipefail
out=$1
top=$2
shift 2
arguments=()
for argument in "$@"; do
  case $argument in
    +*) arguments+=("$argument") ;;
    *)  arguments+=("$(cd "$(dirname "$argument")" && pwd -P)/$(basename "$argument")") ;;
  esac
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cd "$out"
poppy sim --threads "${NUM_CORES:-4}" --build-threads "${NUM_CORES:-4}" --top "$top" "${arguments[@]}" \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
