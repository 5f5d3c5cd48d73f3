#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh : hand-off GDS check on small layouts
# ==============================================================================

set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/handoff/cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"

#       case            outcome
cases="good            PASS
       empty_macro     FAIL
       unplaced_macro  FAIL
       missing_block   FAIL
       extra_top       FAIL"

wrong=0
while read -r case expected; do
  "$python" "$here/make_case.py" "$case" "$out" > "$out/$case.make.log" 2>&1 \
    || { echo "$case: generator failed, see $out/$case.make.log"; exit 1; }
  "$python" "$root/scripts/handoff/check_gds.py" "$out/$case.gds" --top top_a --def "$out/top_a.def" \
    --block block_a="$out/block_a.def" --cell block_a --cell macro_a > "$out/$case.out" 2>&1
  result=$(tail -1 "$out/$case.out")
  if [ "$result" != "check_gds: $expected" ]; then
    echo "$case: expected $expected, got '$result'"
    wrong=1
  else
    echo "$case: $expected"
  fi
done <<< "$cases"

exit $wrong
