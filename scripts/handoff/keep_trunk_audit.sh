#!/usr/bin/env bash
# ==============================================================================
# keep_trunk_audit.sh : copy a clock trunk audit and its result
# ==============================================================================

set -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: keep_trunk_audit.sh AUDIT_FOLDER LEVEL HANDOFF_FOLDER"
  exit 1
fi
report=$1/clock_trunk_audit.rpt
log=$1/clock_trunk_audit.log

# The audit's own result may be a failure. Only a report that is missing or
# that the audit did not finish stops the hand-off.
if ! head -1 "$report" 2>/dev/null | grep -q "^Clock trunk audit of $2 "; then
  echo "handoff: no readable clock trunk audit of $2 in $report"
  exit 1
fi
result=$(grep -E '^clock_trunk_audit: (PASS|FAIL)' "$log" 2>/dev/null | tail -1)
case $result in
  "clock_trunk_audit: PASS"* | "clock_trunk_audit: FAIL ("[0-9]*) ;;
  *) echo "handoff: the clock trunk audit of $2 gave no result (${result:-none}), see $log"; exit 1 ;;
esac
cp "$report" "$3/clock_trunk_audit.rpt"
echo "${result#clock_trunk_audit: }" > "$3/clock_trunk_audit.result"
echo "handoff: clock trunk audit of $2: ${result#clock_trunk_audit: }"
