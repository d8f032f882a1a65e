#!/bin/sh
# Run one check into its own log
# Usage: flow/run_logged.sh NAME LOG COMMAND...
# The result line is also written next to the log, with .result in place of .log, for a summary.
name=$1
log=$2
shift 2
result=${log%.log}.result
mkdir -p "$(dirname "$log")"
rm -f "$result"

echo "$name: started"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  counts=$(grep -aE '^ *[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1 | sed 's/^ */, /')
  echo "$name: passed in $(( $(date +%s) - start )) s$counts" | tee "$result"
  exit 0
fi
echo "$name: FAILED in $(( $(date +%s) - start )) s, see $log" > "$result"
echo "$name: FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
tail -n 15 "$log" | sed "s/^/$name:   /"
exit 1
