#!/usr/bin/env bash
# The loop's unit testbench in the simulator: loop_bench.sh RTL_DIR BENCH OUT_DIR
# Exit 0 on a pass, 1 on a run that failed its checks, 2 on a run that gave no verdict.
set -uo pipefail
rtl=$(cd "$1" && pwd -P)
bench=$2
out=$3
mkdir -p "$out"
log=$out/sfs_loop_tb.log
poppy sim -nospecify --top sfs_loop_tb "$rtl"/sfs_cordic.v "$rtl"/sfs_fht.v "$rtl"/sfs_fht_stage.v \
  "$rtl"/sfs_loop_carrier.v "$rtl"/sfs_loop.v "$bench" > "$log" 2>&1

# The design's own assertions see unknown values at time zero, before rst_n first falls
late=$(grep -A1 "AssertFail" "$log" | grep "Time:" | grep -vc "Time: 0 ")
if grep -q "^LOOP BENCH PASS" "$log" && [ "$late" = 0 ]; then
  echo "loop bench: $rtl passed"
  exit 0
fi
if grep -q "^LOOP BENCH \(PASS\|FAIL\)" "$log"; then
  echo "loop bench: $rtl FAILED, $late assertion failures after time 0"
  grep -m 8 "^ERROR" "$log"
  exit 1
fi
echo "loop bench: $rtl gave no verdict, see $log"
tail -5 "$log"
exit 2
