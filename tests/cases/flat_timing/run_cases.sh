#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh : the flat timing check against its bad cases
# ==============================================================================

set -o pipefail

usage="usage: run_cases.sh CLEAN_DIR OUT_DIR CONFIG LEVEL_DIR [PARTITION=DIR]...
  CLEAN_DIR  output folder of a run of run_flat_timing.sh on the same level, without a case"
if [ $# -lt 4 ]; then
  echo "$usage"
  exit 1
fi
clean=$1
out=$2
config=$3
level_dir=$4
shift 4
here=$(cd "$(dirname "$0")" && pwd)
runner=$here/../../../scripts/flat_timing/run_flat_timing.sh
mkdir -p "$out"
[ -f "$clean/summary.log" ] || { echo "flat_timing cases: FAIL (no clean run in $clean)"; exit 1; }

# Each case must fail the item it aims at, which the clean run passes.
status=0
for case in heavy_clock_leaf:clock_slew/func/slow_1p08V_125C_eol \
            slow_clock_buffer:skew/clk/func/slow_1p08V_125C_eol; do
  name=${case%%:*}
  item=${case#*:}
  if ! grep -Eq "^$item +PASS" "$clean/summary.log"; then
    echo "flat_timing cases: $name shows nothing, because the clean run does not pass $item"
    status=1
    continue
  fi
  if "$runner" -s "$here/$name.sdc" "$config" "$level_dir" "$out/$name" "$@" > "$out/$name.log" 2>&1; then
    echo "flat_timing cases: the check passed $name"
    status=1
    continue
  fi
  if ! grep -Eq "^$item +FAIL" "$out/$name.log"; then
    echo "flat_timing cases: $name failed, but not on $item (see $out/$name.log)"
    status=1
    continue
  fi
  grep -E "^$item +FAIL" "$out/$name.log" | cut -c1-160
done

if [ $status -eq 0 ]; then
  echo "flat_timing cases: PASS"
else
  echo "flat_timing cases: FAIL"
fi
exit $status
