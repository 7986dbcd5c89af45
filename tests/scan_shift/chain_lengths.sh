#!/usr/bin/env bash
# Chain lengths from the stitching logs as plusargs: chain_lengths.sh PARTITION_LOG [TOP_LOG]
# With the top's log, chains 0 to 15 are the four partitions' chains in instance order and the top's
# own chains follow from 16.
set -euo pipefail

lengths() {
  local found
  found=$(grep -o "^scan: chain [0-9]* has [0-9]* flops" "$1" | awk '{print $3, $5}')
  [ "$(wc -l <<< "$found")" -eq 4 ] && [ "$(cut -d' ' -f1 <<< "$found" | tr '\n' ' ')" = "0 1 2 3 " ] \
    || { echo "chain_lengths: $1 does not give chains 0 to 3" >&2; exit 1; }
  cut -d' ' -f2 <<< "$found"
}

partition=$(lengths "$1")
if [ $# -eq 1 ]; then
  all=$partition
else
  all=$(for instance in 0 1 2 3; do echo "$partition"; done; lengths "$2")
fi
awk '{printf "+length%d=%d ", NR - 1, $1}' <<< "$all"
echo
