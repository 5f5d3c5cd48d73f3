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

# A bad case must fail with the line that names its fault.
#       case                 outcome  line
cases="good                 PASS     ^check_gds: PASS
       empty_macro          FAIL     ^macro_a +4 +4 +0 .* FAIL
       unplaced_macro       FAIL     ^macro_a +2 +4 .* FAIL
       missing_block        FAIL     ^block_a +missing
       extra_top            FAIL     ^check_gds: top cells \['stray', 'top_a'\]
       doubled_macro        FAIL     ^check_gds: 1 cells hold every shape twice: macro_a$
       macro_defined_twice  FAIL     ^check_gds: 1 cells are defined more than once in the file: macro_a$
       changed_block        FAIL     ^check_gds: block_a differs from its own GDS in 1 cells: block_a$"

wrong=0
while read -r case expected line; do
  "$python" "$here/make_case.py" "$case" "$out" > "$out/$case.make.log" 2>&1 \
    || { echo "$case: generator failed, see $out/$case.make.log"; exit 1; }
  "$python" "$root/scripts/handoff/check_gds.py" "$out/$case.gds" --top top_a --def "$out/top_a.def" \
    --block block_a="$out/block_a.def" --cell block_a --cell macro_a --block-gds block_a="$out/block_a.gds" \
    > "$out/$case.out" 2>&1
  result=$(tail -1 "$out/$case.out")
  if [ "$result" != "check_gds: $expected" ]; then
    echo "$case: expected $expected, got '$result'"
    wrong=1
  elif ! grep -Eq "$line" "$out/$case.out"; then
    echo "$case: $expected, but without the line '$line'"
    wrong=1
  else
    echo "$case: $expected, $(grep -E "$line" "$out/$case.out" | head -1 | sed 's/  */ /g')"
  fi
done <<< "$cases"

exit $wrong
