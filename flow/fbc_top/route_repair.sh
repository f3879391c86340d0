#!/bin/bash
# Driver of the routing ECO: route_repair.sh RETRIES COMMAND...
# The router stops with DRT-1231 on a pin that the wires left in place give no access point, and
# names the pin only in its log, so each try hands those pins to the next, which routes their nets
# again as well.
set -u -o pipefail
retries=$1
shift
pins=""
for ((try = 0; ; try++)); do
  output=$(mktemp)
  if ROUTE_REPAIR_PINS="$pins" "$@" 2>&1 | tee "$output"; then
    rm -f "$output"
    exit 0
  fi
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$output" | sort -u | tr '\n' ' ')
  rm -f "$output"
  if [ -z "$found" ] || [ "$try" -ge "$retries" ]; then
    echo "route repair failed after $((try + 1)) tries"
    exit 1
  fi
  echo "route repair try $((try + 1)) stopped on pins without access points: $found"
  pins="$pins $found"
done
