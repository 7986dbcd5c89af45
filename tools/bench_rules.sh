#!/usr/bin/env bash
# Every run of a level's testbench in the simulator, with the memory rules bound inside the design:
# bench_rules.sh LEVEL OUT_DIR [RTL_DIR]
set -euo pipefail
root=$(pwd -P)
level=$1
out=$2
rtl=$(cd "${3:-rtl}" && pwd -P)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

python3 - "$root/designs/$level.json" "$rtl" > "$out/files.f" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
PY
bench=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$root/designs/$level.json")
runs=$(python3 -c "import json,sys; print(' '.join(p.split('=')[1] for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  "$root/designs/$level.json")

# The clock divider has no reset, so at the top it starts from a drawn two-state value
start=()
if [ "$level" = firenzo_sfs ]; then
  start=(--two-state=random:1 --two-state-module sfs_clock_divider)
fi

failed=0
for run in $runs; do
  log=$out/$run.log
  poppy sim -nospecify -DFUNCTIONAL --top "$bench" +test="$run" "${start[@]}" "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v \
    "$kit"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$kit"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$kit"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -f "$out/files.f" "$root/tb/$bench.sv" "$root/tb/memory_rules.sv" > "$log" 2>&1 || true
  # The design's own assertions see unknown values at time zero, before rst_n first falls
  late_failures=$(grep -A1 "AssertFail" "$log" | grep "Time:" | grep -vc "Time: 0 " || true)
  if grep -q "^BENCH PASS" "$log" && grep -q "^memory rules: [1-9][0-9]* reads .* 0 errors" "$log" \
     && [ "$late_failures" = 0 ]; then
    echo "bench rules: $level $run passed, $(grep '^memory rules' "$log" | cut -d: -f2)"
  else
    echo "bench rules: $level $run FAILED"
    grep -m 5 "ERROR\|rror" "$log" || tail -3 "$log"
    failed=1
  fi
done
exit $failed
