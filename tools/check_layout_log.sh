#!/bin/sh
# Fails a layout log that shows constraints matching nothing or tool errors
log=$1
if grep -E "\[(WARNING|ERROR) STA-(0363|0364|0366|0367|0471)\]|\[ERROR " "$log"; then
  echo "$log: constraints that match nothing, or errors, as listed above" >&2
  exit 1
fi
