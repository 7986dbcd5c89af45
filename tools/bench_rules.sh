#!/usr/bin/env bash
# Every run of a level's testbench in the simulator, with the memory and premise rules bound inside the
# design: bench_rules.sh LEVEL OUT_DIR [RTL_DIR [RUNS]]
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
runs=${4:-$runs}

# The clock divider has no reset, so at the top it starts from a drawn two-state value
start=()
if [ "$level" = firenzo_sfs ]; then
  start=(--two-state=random:1 --two-state-module sfs_clock_divider)
fi

premise_line='^premise rules: fill ([0-9]+) streams.*, replay ([0-9]+) streams.*, seen copies ([0-9]+) releases.*, ([0-9]+) errors$'
failed=0
fill_total=0
replay_total=0
seen_total=0
pick_total=0
for run in $runs; do
  log=$out/$run.log
  poppy sim --threads "${NUM_CORES:-4}" --build-threads "${NUM_CORES:-4}" -nospecify -DFUNCTIONAL --top "$bench" \
    +test="$run" "${start[@]}" "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v \
    "$kit"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$kit"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$kit"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -f "$out/files.f" "$root/tb/$bench.sv" "$root/tb/memory_rules.sv" "$root/tb/premise_rules.sv" "$root/tb/pick_premise_rules.sv" > "$log" 2>&1 || true
  # The design's own assertions see unknown values at time zero, before rst_n first falls
  late_failures=$(grep -A1 "AssertFail" "$log" | grep "Time:" | grep -vc "Time: 0 " || true)
  premises=$(grep -m 1 "^premise rules: " "$log" || true)
  premise_errors=unread
  if [[ "$premises" =~ $premise_line ]]; then
    fill_total=$((fill_total + BASH_REMATCH[1]))
    replay_total=$((replay_total + BASH_REMATCH[2]))
    seen_total=$((seen_total + BASH_REMATCH[3]))
    premise_errors=${BASH_REMATCH[4]}
  fi
  pick=$(grep -m 1 "^pick premise: " "$log" || true)
  if [[ "$pick" =~ ^pick\ premise:\ ([0-9]+)\ launches ]]; then
    pick_total=$((pick_total + BASH_REMATCH[1]))
  else
    premise_errors="unread pick line"
  fi
  if grep -q "^BENCH PASS" "$log" && grep -q "^memory rules: [1-9][0-9]* reads .* 0 errors" "$log" \
     && [ "$premise_errors" = 0 ] && [ "$late_failures" = 0 ]; then
    echo "bench rules: $level $run passed, $(grep '^memory rules' "$log" | cut -d: -f2)"
    echo "bench rules: $level $run ${premises#premise rules: }"
    echo "bench rules: $level $run $pick"
  else
    echo "bench rules: $level $run FAILED"
    grep -m 5 "ERROR\|rror" "$log" || tail -3 "$log"
    grep -m 3 "^ERROR [^ ]*_premise " "$log" || true
    [ -z "$premises" ] || echo "bench rules: $level $run ${premises#premise rules: }"
    failed=1
  fi
done

# A premise that no run exercises is not checked at this level
for premise in "fill $fill_total" "replay $replay_total" "seen $seen_total" "pick $pick_total"; do
  if [ "${premise#* }" = 0 ]; then
    echo "bench rules: $level premise ${premise% *} exercised in no run"
    failed=1
  fi
done
echo "bench rules: $level premises over all runs, fill $fill_total streams, replay $replay_total streams," \
  "seen copies $seen_total releases, pick $pick_total launches"
exit $failed
