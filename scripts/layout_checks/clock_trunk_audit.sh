#!/usr/bin/env bash
# ==============================================================================
# clock_trunk_audit.sh : clock trunk audit of one routed database
# ==============================================================================

set -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: clock_trunk_audit.sh DATABASE REPORT 'LIBERTY_FILES'"
  echo "clock_trunk_audit: FAIL (error)"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
log=${2%.*}.log
mkdir -p "$(dirname "$2")"

# The last line decides, because a crash of the tool can leave status 0
# behind a pipe.
STAGE_INPUT=$1 REPORT=$2 LIB_FILES=$3 \
  openroad -no_init -threads ${NUM_CORES:-4} -exit "$here/clock_trunk_audit.tcl" > "$log" 2>&1
status=$?
grep -E '^(clock_trunk_audit|  |problem|no rule|no wire|narrow|lower run|stub over|off trunk|rule below|spacing below|register on)' "$log"
last=$(grep '^clock_trunk_audit: \(PASS\|FAIL\)' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "clock_trunk_audit: PASS" ]; then
  if [ -z "$last" ]; then
    tail -20 "$log"
    echo "clock_trunk_audit: FAIL (error, see $log)"
  fi
  exit 1
fi
