#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh : TopMetal2 spacing check on its own line pairs
# ==============================================================================

set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/layout_checks/topmetal2_spacing_cases}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"
out=$(cd "$out" && pwd)

cases="wide_3um_60um wide_narrow_3um_60um wide_5p01um_60um wide_6um_60um wide_3um_40um
  wide_3um_50um wide_5um_60um notch_3um_60um narrow_3um_60um top_grid_55um no_topmetal2"

wrong=0
for case in $cases; do
  expected=$("$python" "$here/make_cases.py" --case $case --out "$out/$case.gds" --expected) || exit 1
  "$python" "$here/make_cases.py" --case $case --out "$out/$case.gds" > /dev/null || exit 1
  klayout -b -r "$root/scripts/layout_checks/topmetal2_spacing.drc" \
    -rd gds="$out/$case.gds" -rd top=tm2_case -rd report="$out/$case.lyrdb" \
    > "$out/$case.log" 2>&1
  status=$?
  result=$(tail -1 "$out/$case.log")
  got=PASS
  [ $status -eq 0 ] || got=FAIL
  if [ "$got" = "$expected" ] && [[ "$result" == "topmetal2_spacing: $got"* ]]; then
    printf '%-24s expected %-4s  %s\n' $case $expected "$result"
  else
    printf '%-24s expected %-4s  %s (status %d)  WRONG\n' $case $expected "$result" $status
    wrong=$((wrong + 1))
  fi
done

# The top has its grid on TopMetal2, so an empty layer must fail there.
klayout -b -r "$root/scripts/layout_checks/topmetal2_spacing.drc" \
  -rd gds="$out/no_topmetal2.gds" -rd top=tm2_case -rd report="$out/no_topmetal2_expected.lyrdb" \
  -rd expect_topmetal2=true > "$out/no_topmetal2_expected.log" 2>&1
status=$?
result=$(tail -1 "$out/no_topmetal2_expected.log")
if [ $status -ne 0 ]; then
  printf '%-24s expected %-4s  %s\n' no_topmetal2_expected FAIL "$result"
else
  printf '%-24s expected %-4s  %s  WRONG\n' no_topmetal2_expected FAIL "$result"
  wrong=$((wrong + 1))
fi

# A file that is not there must fail too.
klayout -b -r "$root/scripts/layout_checks/topmetal2_spacing.drc" \
  -rd gds="$out/missing.gds" -rd top=tm2_case > "$out/missing.log" 2>&1
status=$?
result=$(tail -1 "$out/missing.log")
if [ $status -ne 0 ]; then
  printf '%-24s expected %-4s  %s\n' missing_file FAIL "$result"
else
  printf '%-24s expected %-4s  %s  WRONG\n' missing_file FAIL "$result"
  wrong=$((wrong + 1))
fi

if [ $wrong -gt 0 ]; then
  echo "topmetal2_spacing cases: FAIL ($wrong wrong)"
  exit 1
fi
echo "topmetal2_spacing cases: PASS"
