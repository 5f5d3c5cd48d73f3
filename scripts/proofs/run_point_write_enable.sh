#!/usr/bin/env bash
# ==============================================================================
# run_point_write_enable.sh : point store write enable proof runner
# ==============================================================================

set -o pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: run_point_write_enable.sh PROJECT_ROOT OUT_DIR [PATCH]"
  echo "point_write_enable FAIL: wrong arguments"
  exit 2
fi
root=$(realpath "$1")
out=$2
patch_file=
[ $# -eq 3 ] && patch_file=$(realpath "$3")
here=$(cd "$(dirname "$0")" && pwd)
start=$(date +%s)

fail() {
  echo "point_write_enable FAIL: $1"
  exit 1
}

for tool in yosys sby yosys-smtbmc yices-smt2; do
  command -v $tool > /dev/null || fail "no $tool"
done

# ------------------------------------------------------------------------------
# Sources, patched in a copy where asked
# ------------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl" || fail "no RTL in $root"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 || fail "$patch_file does not apply"
fi
for file in point_write_enable.sby point_write_enable.ys point_write_enable.sv; do
  cp "$here/$file" "$out/" || fail "missing $here/$file"
done
cp "$root/scripts/scan_shift/sg13g2_slgcp_1.v" "$out/" || fail "no clock gate model"

# ------------------------------------------------------------------------------
# Proof and reachable cases
# ------------------------------------------------------------------------------

# The tasks run side by side, three solver processes in all.
(cd "$out" && timeout 600 sby -f point_write_enable.sby prove cover > sby.log 2>&1)

verdict() {
  local status=$out/point_write_enable_$1/status
  [ -f "$status" ] && awk '{print $1; exit}' "$status" || echo ERROR
}
prove=$(verdict prove)
cover=$(verdict cover)
reached=$(grep -c 'Reached cover statement' "$out/point_write_enable_cover/logfile.txt" 2>/dev/null)
covers=$(grep -c '^ *cover (' "$out/point_write_enable.sv")

depth=$(awk '/^prove: depth/ {print $3}' "$out/point_write_enable.sby")
echo "point_write_enable: prove $prove (k-induction over $depth half-cycle steps)"
grep -h 'Assert failed\|failed assertion' "$out/point_write_enable_prove/logfile.txt" 2>/dev/null | head -2
echo "point_write_enable: cover $cover (${reached:-0} of $covers reached)"

elapsed=$(( $(date +%s) - start ))
[ "$prove" = PASS ] || fail "the proof does not hold (${patch_file:+patched, }$elapsed s, see $out/sby.log)"
[ "$cover" = PASS ] && [ "${reached:-0}" -eq "$covers" ] || fail "a case is not reached ($elapsed s, see $out/sby.log)"
echo "point_write_enable PASS (${patch_file:+patched, }$elapsed s)"
