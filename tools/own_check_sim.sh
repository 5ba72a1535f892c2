#!/bin/sh
# Simulator run of the own checks

set -e

# Take the mode (gate or rtl), log, file list and top, then plusargs
mode="$1"
log="$2"
files="$3"
top="$4"
shift 4

# Turn timing off in gate netlists, which run from x with the kit's cell models
options=""
if [ "$mode" = gate ]; then
  options="-nospecify"
fi

poppy sim $options --threads 4 --top "$top" -f "$files" "$@" > "$log" 2>&1
