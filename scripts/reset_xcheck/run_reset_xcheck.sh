#!/usr/bin/env bash
# ==============================================================================
# run_reset_xcheck.sh : four-state reset simulation of nishio_fm
# ==============================================================================

set -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: run_reset_xcheck.sh PROJECT_ROOT OUT_DIR [PATCH] [-P... overrides]"
  echo "reset_xcheck FAIL: wrong arguments"
  exit 2
fi
root=$(realpath "$1")
out=$2
shift 2
patch_file=
if [ $# -gt 0 ] && [ "${1#-}" = "$1" ]; then
  patch_file=$(realpath "$1")
  shift
fi
here=$(cd "$(dirname "$0")" && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
  echo "reset_xcheck FAIL: $1"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $here/../scan_shift/sg13g2_slgcp_1.v"
for file in $models "$here/reset_xcheck_tb.v"; do
  [ -f "$file" ] || fail "missing $file"
done

# ------------------------------------------------------------------------------
# Sources, patched in a copy where asked
# ------------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
rtl=$root/rtl
if [ -n "$patch_file" ]; then
  cp -r "$root/rtl" "$out/rtl"
  patch -s -p1 -d "$out" < "$patch_file" > "$out/patch.log" 2>&1 || fail "$patch_file does not apply"
  rtl=$out/rtl
fi
sources=$(ls "$rtl"/common/*.v "$rtl"/partition/*.v "$rtl"/top/*.v) || fail "no RTL in $rtl"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb "$@" -o "$out/reset_xcheck.vvp" \
  "$here/reset_xcheck_tb.v" $sources $models > "$out/iverilog.log" 2>&1 \
  || { tail -20 "$out/iverilog.log"; fail "iverilog failed"; }
vvp -n "$out/reset_xcheck.vvp" > "$out/simulation.log" 2>&1 || fail "simulation failed, see $out/simulation.log"

grep '^reset_xcheck: ' "$out/simulation.log" | head -5
summary=$(grep '^reset_xcheck \(PASS\|FAIL\)' "$out/simulation.log")
[ -n "$summary" ] || fail "no verdict in $out/simulation.log"
echo "$summary (${patch_file:+patched, }$(( $(date +%s) - start )) s)"
[ "${summary#reset_xcheck PASS}" != "$summary" ]
