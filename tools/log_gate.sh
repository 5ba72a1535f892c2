#!/bin/sh
# Layout log gate
# Fails on a constraint that matched nothing and on any error line of the router's log

log="$1"
if [ ! -s "$log" ]; then
  echo "log gate: $log is missing or empty"
  exit 1
fi

# Catch names that matched nothing, such as STA-0366 and STA-0354
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$' "$log"; then
  echo "log gate: $log names objects that do not exist"
  exit 1
fi

# Catch errors that a script caught and went on from
if grep -E '^\[ERROR [A-Z]+-[0-9]+\]' "$log"; then
  echo "log gate: $log holds errors"
  exit 1
fi

echo "log gate: $log clean"
