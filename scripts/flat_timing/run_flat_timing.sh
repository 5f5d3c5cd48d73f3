#!/usr/bin/env bash
# ==============================================================================
# run_flat_timing.sh : flat timing and clock trees of a level
# ==============================================================================

set -o pipefail

usage="usage: run_flat_timing.sh [-s EXTRA.sdc]... [-j JOBS] [-w REGISTERS] CONFIG LEVEL_DIR OUT_DIR [PARTITION=DIR]...
  CONFIG     sign-off configuration of the level, e.g. signoff/nishio_fm.toml
  LEVEL_DIR  its sign-off folder, holding layout/final.v and parasitics/CORNER.spef
  OUT_DIR    folder for the sessions and flat_timing.rpt
  PARTITION=DIR  sign-off folder of a hardened partition (default: that of its report)
  -s EXTRA.sdc   fragment read after each mode's SDC; -j sessions at once, at most 4
  -w REGISTERS   glob of register instances whose clock arrival and slacks are reported"

extra=()
jobs=4
watch=
while getopts "s:j:w:h" option; do
  case $option in
    s) extra+=("$(realpath -ms "$OPTARG")") ;;
    j) jobs=$OPTARG ;;
    w) watch=$OPTARG ;;
    *) echo "$usage"; echo "flat_timing: FAIL (wrong arguments)"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 3 ]; then
  echo "$usage"
  echo "flat_timing: FAIL (wrong arguments)"
  exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
config=$(realpath -ms "$1")
level_dir=$(realpath -ms "$2")
out=$(realpath -ms "$3")
shift 3
partitions=()
for pair in "$@"; do
  case $pair in
    *=*) partitions+=(--partition "${pair%%=*}=$(realpath -ms "${pair#*=}")") ;;
    *) echo "$usage"; echo "flat_timing: FAIL (not MODULE=DIR: $pair)"; exit 1 ;;
  esac
done
for tool in sta python3; do
  command -v $tool > /dev/null || { echo "flat_timing: FAIL (no $tool)"; exit 1; }
done
start=$(date +%s)

# ------------------------------------------------------------------------------
# Sessions and verdict
# ------------------------------------------------------------------------------

# Paths in the configuration are relative to the project's root.
mkdir -p "$out"
cd "$root" || exit 1
arguments=(--config "$config" --top-dir "$level_dir" --out "$out" --jobs "$jobs" --watch "$watch" "${partitions[@]}")
for fragment in "${extra[@]}"; do
  arguments+=(--extra-sdc "$fragment")
done
python3 "$here/flat_timing.py" "${arguments[@]}" 2>&1 | tee "$out/summary.log"
status=$?
if ! tail -1 "$out/summary.log" | grep -q '^flat_timing: '; then
  echo "flat_timing: FAIL (the check stopped, see $out/summary.log)"
  status=1
fi
echo "flat_timing time: $(( $(date +%s) - start )) s" > "$out/time.log"
exit $status
