#!/usr/bin/env bash
# The ring's unit testbench in the simulator: ring_bench.sh RTL_DIR BENCH OUT_DIR [released]
# Exit 0 on a pass, 1 on a run that failed its checks, 2 on a run that gave no verdict.
set -uo pipefail
rtl=$(cd "$1" && pwd -P)
bench=$2
out=$3
mkdir -p "$out"
log=$out/sfs_ring_tb.log

# Release 1.4 resets the copy through its rst_quarter_n port
defines=()
if [ "${4:-}" = released ]; then
  defines=(+define+RING_RELEASED)
fi

poppy sim --threads "${NUM_CORES:-4}" --build-threads "${NUM_CORES:-4}" -nospecify --timescale 1ns/1ps \
  "${defines[@]}" --top sfs_ring_tb "$rtl"/sfs_sync.v "$rtl"/sfs_reset_sync.v "$rtl"/sfs_ring.v "$bench" \
  > "$log" 2>&1

if grep -q "^RING BENCH PASS" "$log"; then
  echo "ring bench: $rtl passed"
  exit 0
fi
if grep -q "^RING BENCH FAIL" "$log"; then
  echo "ring bench: $rtl FAILED"
  grep "^case \|^RING BENCH" "$log"
  for name in self-test "case A," "case B," "case C," "case D," "case E,"; do
    grep -m 2 "^ERROR $name" "$log"
  done
  exit 1
fi
echo "ring bench: $rtl gave no verdict, see $log"
tail -5 "$log"
exit 2
