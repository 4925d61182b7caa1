#!/usr/bin/env bash
# Fails on an error, or on a timer or database warning, in the logs of a flow stage.
# A constraint that matches nothing shows as an STA warning (STA-0366 and its kind).
# Usage: scan_logs.sh LOG...
set -euo pipefail

[ $# -gt 0 ] || { echo "scan_logs: no log given" >&2; exit 2; }
for log in "$@"; do
  [ -s "$log" ] || { echo "scan_logs: missing log $log" >&2; exit 1; }
done

# Allowed, each for a reason:
#   STA-1212  the kit's SIMPLE Liberty files carry timing groups on output pins
#   STA-1140  the typical SRAM views are read once more for the fast corner
found=$(grep -HnE '\[ERROR [A-Z]+-[0-9]+\]|\[WARNING (STA|ORD|ODB)-[0-9]+\]|^Error: ' "$@" \
  | grep -vE '\[WARNING STA-1212\]|\[WARNING STA-1140\] .*library fakeram_256x(128|64) already exists' || true)

# SCAN_RETRIED=ERROR:WARNING (the ECO stage: DRT-1231:FLW-0962) allows errors of the first id in a
# log only where the script caught each one and said so by a warning of the second id, as
# many times as the errors occurred.
if [ -n "${SCAN_RETRIED:-}" ]; then
  error_id=${SCAN_RETRIED%%:*}
  warning_id=${SCAN_RETRIED#*:}
  for log in "$@"; do
    errors=$(grep -c "\[ERROR $error_id\]" "$log" || true)
    warnings=$(grep -c "\[WARNING $warning_id\]" "$log" || true)
    if [ "$errors" -gt 0 ] && [ "$errors" = "$warnings" ]; then
      echo "scan_logs: $errors $error_id errors in $log, each caught and retried ($warning_id)"
      found=$(echo "$found" | grep -vF "$log:" | grep -v '^$' || true)
      found=$found$'\n'$(grep -HnE '\[ERROR [A-Z]+-[0-9]+\]|\[WARNING (STA|ORD|ODB)-[0-9]+\]|^Error: ' "$log" \
        | grep -vE "\\[ERROR $error_id\\]|\\[WARNING STA-1212\\]|\\[WARNING STA-1140\\] .*library fakeram_256x(128|64) already exists" || true)
      found=$(echo "$found" | grep -v '^$' || true)
    fi
  done
fi
if [ -n "$found" ]; then
  echo "$found" | head -40
  echo "scan_logs: $(echo "$found" | wc -l) errors or warnings in $*" >&2
  exit 1
fi
echo "scan_logs: $# logs clean"
