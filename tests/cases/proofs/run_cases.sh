#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh : the point write enable proof against its bad case
# ==============================================================================

set -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: run_cases.sh PROJECT_ROOT OUT_DIR"
  exit 1
fi
root=$(realpath "$1")
out=$2
here=$(cd "$(dirname "$0")" && pwd)
runner=$root/scripts/proofs/run_point_write_enable.sh
mkdir -p "$out"

# A write index without a reset lets a sweep after a core reset read words
# that the event never wrote. The proof must fail, and a plain search with no
# invariants must then find a read that the stuck enable changes.
status=0
case=write_index_without_reset
if "$runner" "$root" "$out/$case" "$here/$case.patch" > "$out/$case.log" 2>&1; then
  echo "proof cases: the proof passed $case"
  status=1
else
  tail -1 "$out/$case.log"
  (cd "$out/$case" && timeout 300 sby -f point_write_enable.sby trace > trace.log 2>&1)
  goal=$(grep -n 'assert (!words_differ);' "$out/$case/point_write_enable.sv" | head -1 | cut -d: -f1)
  if grep -q "failed assertion .*point_write_enable.sv:$goal\." "$out/$case/trace.log"; then
    grep -o "failed assertion .*" "$out/$case/trace.log" | head -1 | sed 's/^/proof cases: trace /'
  else
    echo "proof cases: $case failed the proof, but no read of a changed word was found (see $out/$case/trace.log)"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "proof cases: PASS"
else
  echo "proof cases: FAIL"
fi
exit $status
