#!/usr/bin/env bash
# ==============================================================================
# run_netlist_cases.sh : hand-off netlist comparison on bad netlists
# ==============================================================================

set -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: run_netlist_cases.sh OUT_DIR NETLIST SIGNOFF_DIR"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$1
netlist=$2
signoff=$3
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

"$python" "$here/change_cell.py" "$netlist" "$out/changed_cell.v" > "$out/changed_cell.make.log" 2>&1 \
  || { cat "$out/changed_cell.make.log"; exit 1; }
cat "$out/changed_cell.make.log"

# Each case must fail with the line that names its fault.
#       case             netlist              sign-off folder    line
cases="changed_cell     $out/changed_cell.v  $signoff           ^compare_netlist: .* differs from .* from line [0-9]+$
       missing_netlist  $out/missing.v       $signoff           ^compare_netlist: $out/missing.v cannot be read
       missing_signoff  $netlist             $out/no_signoff    ^compare_netlist: .*flatten.log.cmd cannot be read"

wrong=0
while read -r case case_netlist case_signoff line; do
  "$python" "$root/scripts/handoff/compare_netlist.py" "$case_netlist" --signoff "$case_signoff" \
    > "$out/$case.out" 2>&1
  result=$(tail -1 "$out/$case.out")
  if [ "$result" != "compare_netlist: FAIL" ]; then
    echo "$case: expected FAIL, got '$result'"
    wrong=1
  elif ! grep -Eq "$line" "$out/$case.out"; then
    echo "$case: FAIL, but without the line '$line'"
    wrong=1
  else
    echo "$case: expected failure, $(grep -E "$line" "$out/$case.out" | head -1)"
  fi
done <<< "$cases"

exit $wrong
