#!/bin/bash
# Fails on router violations or negative slack of a routed level, unless
# signoff/pending lists that level's routing or slack.
cd "$(dirname "$0")/.."
status=0
for level in "$@"; do
  log=build/$level/route.log
  report=build/$level/final_timing.rpt
  if [ ! -s "$log" ] || [ ! -s "$report" ]; then
    echo "FAIL $level: no route log or final timing report"
    status=1
    continue
  fi
  violations=$(grep -E 'DRT-0199' "$log" | tail -1 | grep -oE '[0-9]+\.?$' | tr -d .)
  if [ -z "$violations" ]; then
    echo "FAIL $level: the router's violation count is missing from $log"
    status=1
  elif [ "$violations" -ne 0 ] && ! grep -qE "^$level:routing" signoff/pending 2>/dev/null; then
    echo "FAIL $level: $violations router violations"
    status=1
  else
    echo "$level: $violations router violations"
  fi
  for kind in setup hold; do
    slack=$(awk -v kind=$kind '$1 == kind && $2 == "wns" { print $3 }' "$report")
    if [ -z "$slack" ]; then
      echo "FAIL $level: no $kind slack in $report"
      status=1
    elif awk -v s="$slack" 'BEGIN { exit !(s < 0) }' && ! grep -qE "^$level:slack" signoff/pending 2>/dev/null; then
      echo "FAIL $level: $kind slack $slack ns"
      status=1
    else
      echo "$level: $kind slack $slack ns"
    fi
  done
done
exit $status
