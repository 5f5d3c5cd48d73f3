#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh : grade check on its own bad views
# ==============================================================================

set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/ci/grade_cases}
grade=${2:-$root/build/grade}
python=${PYTHON:-python3}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The grade folder again, with the kit's unaged slow view beside the aged one,
# where the flow's wildcard for the slow view would find it first.
extra=$out/extra_view
rm -rf "$extra"
mkdir -p "$extra"
for file in "$grade"/*; do
  ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$extra/"
done
ln -s "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$extra/"

#       case               | arguments                                               | reason the check must give
cases="unaged_fall         | --aged kit_inverter.lib unaged_fall_eol.lib             | delays below 1.06 x kit
       unaged_transition   | --aged kit_sram.lib unaged_transition_sram_eol.lib      | output transitions below 1.06 x kit
       relaxed_setup       | --aged kit_sram.lib relaxed_setup_sram_eol.lib          | constraints below kit
       aged_fast           | --fast kit_inverter_fast.lib aged_fast.lib              | fast values differ from kit
       loose_data_limit    | --tcl loose_data_limit.tcl                              | data limit looser than 1.0 ns
       loose_clock_limit   | --tcl loose_clock_limit.tcl                             | clock limit looser than 0.5 ns
       narrow_trunk_rule   | --tcl narrow_trunk_rule.tcl                             | trunk width below double
       close_trunk_rule    | --tcl close_trunk_rule.tcl                              | trunk spacing below double
       renamed_trunk_rule  | --tcl renamed_trunk_rule.tcl                            | trunk rule names differ
       loose_clock_path    | --sdc loose_clock_path.sdc                              | SDC clock limit looser than grade
       extra_view          | --out $extra                                            | files not written by the grade set-up
       missing_view        | --aged kit_inverter.lib missing_eol.lib                 | files not readable"

wrong=0
while IFS='|' read -r case arguments reason; do
  case=$(echo $case)
  reason=$(echo $reason)
  (cd "$here" && eval "$python $root/scripts/grade/check_grade.py $arguments") > "$out/$case.log" 2>&1
  status=$?
  result=$(tail -1 "$out/$case.log")
  if [ $status -eq 0 ] || [[ "$result" != *"$reason"* ]]; then
    printf '%-20s expected FAIL (%s)  %s  WRONG\n' "$case" "$reason" "$result"
    wrong=$((wrong + 1))
  else
    printf '%-20s %s\n' "$case" "$result"
  fi
done <<< "$cases"

if [ $wrong -gt 0 ]; then
  echo "grade cases: FAIL ($wrong wrong)"
  exit 1
fi
echo "grade cases: PASS"
