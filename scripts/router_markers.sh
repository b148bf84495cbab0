#!/usr/bin/env bash
# router_markers.sh SUMMARY
# Fails unless the flow's report of a routed stage counts zero router markers. A missing report or
# a missing or unparsed count fails too.
set -u
summary=$1
[ -s "$summary" ] || { echo "FAIL router markers: no report at $summary"; exit 1; }
count=$(awk '$1 == "router_markers" { print $2 }' "$summary")
case $count in
  0) echo "PASS router markers: 0 in $summary" ;;
  ''|*[!0-9]*) echo "FAIL router markers: no count in $summary"; exit 1 ;;
  *) echo "FAIL router markers: $count in $summary"; exit 1 ;;
esac
