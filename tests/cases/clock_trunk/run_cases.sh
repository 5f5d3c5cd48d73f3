#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh : clock trunk audit on its own small trees
# ==============================================================================

set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/layout_checks/clock_trunk_cases}
mkdir -p "$out"
out=$(cd "$out" && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

#       case       outcome  reasons the audit must give, with ';' between them
cases="good       PASS     -
       metal3     FAIL     lower run from pin to pin
       narrow     FAIL     narrow
       no_rule    FAIL     no rule
       no_wire    FAIL     no wire
       long_stub  FAIL     stub over limit
       detour     FAIL     lower run away from pins
       single_spacing FAIL  rule below double
       neighbour_single FAIL spacing below double
       neighbour_double PASS -
       strap_single FAIL    spacing below double
       branch_register FAIL register on trunk;lower run from pin to pin;no rule
       dummy_load PASS      -"

wrong=0
while read -r case expected reason; do
  CASE=$case OUTPUT=$out/$case.odb openroad -no_init -exit "$here/make_case.tcl" \
    > "$out/$case.make.log" 2>&1 || { echo "$case: generator failed, see $out/$case.make.log"; exit 1; }
  "$root/scripts/layout_checks/clock_trunk_audit.sh" "$out/$case.odb" "$out/$case.rpt" "$liberty" \
    > "$out/$case.out" 2>&1
  status=$?
  result=$(tail -1 "$out/$case.out")
  got=PASS
  [ $status -eq 0 ] || got=FAIL
  missing=""
  if [ "$reason" != "-" ]; then
    IFS=';' read -r -a wanted <<< "$reason"
    for one in "${wanted[@]}"; do
      [[ "$result" == *"$one"* ]] || missing="$missing [$one]"
    done
  fi
  if [ "$got" != "$expected" ] || [ -n "$missing" ]; then
    printf '%-16s expected %-4s  %s  WRONG\n' $case $expected "$result"
    wrong=$((wrong + 1))
  else
    printf '%-16s expected %-4s  %s\n' $case $expected "$result"
  fi
done <<< "$cases"

# A database that is not there must fail too.
"$root/scripts/layout_checks/clock_trunk_audit.sh" "$out/missing.odb" "$out/missing.rpt" "$liberty" \
  > "$out/missing.out" 2>&1
status=$?
result=$(tail -1 "$out/missing.out")
if [ $status -ne 0 ]; then
  printf '%-16s expected %-4s  %s\n' missing FAIL "$result"
else
  printf '%-16s expected %-4s  %s  WRONG\n' missing FAIL "$result"
  wrong=$((wrong + 1))
fi

if [ $wrong -gt 0 ]; then
  echo "clock_trunk cases: FAIL ($wrong wrong)"
  exit 1
fi
echo "clock_trunk cases: PASS"
