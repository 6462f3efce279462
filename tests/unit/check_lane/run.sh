#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the check_lane unit test
# ============================================================================
# Usage: tests/unit/check_lane/run.sh [--corrupt]
# --corrupt changes one expected value; the run must then fail.
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/lane/unit"
rows="${ROWS:-600}"
corrupt=""
if [[ "${1:-}" == "--corrupt" ]]; then
  corrupt="--corrupt"
fi

mkdir -p "$build"

# Rows and expected results
python3 "$here/reference.py" --out "$build/cases" --rows "$rows" --seed "${SEED:-1}" $corrupt

sources=(
  "$root/rtl/gldpc_pkg.sv"
  "$root/rtl/lane_regfile.sv"
  "$root/rtl/lane_tracker.sv"
  "$root/rtl/lane_chase.sv"
  "$root/rtl/lane_output.sv"
  "$root/rtl/check_lane.sv"
)

# Lint of the lane, then the testbench
verilator --lint-only -Wall -Wno-UNUSEDPARAM --assert --top-module check_lane "${sources[@]}"
verilator --binary --timing --assert -j 4 --Mdir "$build/obj" --top-module tb_check_lane \
  -o tb_check_lane "${sources[@]}" "$here/tb_check_lane.sv" > "$build/verilate.log"

# Three runs: stalls and gaps, back to back without stalls, heavy stalls
status=0
for setting in "seed=1 stall=20 gap=30" "seed=2 stall=0 gap=0" "seed=3 stall=60 gap=60"; do
  log="$build/run_${setting// /_}.log"
  plusargs=()
  for item in $setting; do
    plusargs+=("+$item")
  done
  if ! "$build/obj/tb_check_lane" "+rows=$rows" "+dir=$build/cases" "${plusargs[@]}" > "$log" 2>&1; then
    status=1
  fi
  if ! grep -q "^check_lane: $rows passed, 0 failed$" "$log"; then
    status=1
  fi
  echo "[$setting] $(grep -E '^check_lane: ' "$log" || echo 'no result line')"
done

if [[ $status -ne 0 ]]; then
  echo "check_lane unit test FAILED (logs in $build)"
fi
exit $status
