#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the decode-core unit test
# ============================================================================
# Usage: tests/unit/decode_core/run.sh [--corrupt]
# --corrupt changes one expected posterior word; every run must then fail.
# The stall run decodes the stress package with the real lanes, against the
# reference model's vectors for that package, and must see stall cycles.
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/core/unit"
stall="$root/build/core/stall"
corrupt=()
if [[ "${1:-}" == "--corrupt" ]]; then
  corrupt=("+corrupt")
fi

mkdir -p "$build" "$stall"

core=(
  "$root/rtl/scheduler.sv"
  "$root/rtl/router.sv"
  "$root/rtl/check_state.sv"
)
banks=(
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/tb/models/fakeram_256x128.v"
  "$here/ICGx2_ASAP7_75t_R.sv"
)
lanes=(
  "$root/rtl/lane_regfile.sv"
  "$root/rtl/lane_tracker.sv"
  "$root/rtl/lane_chase.sv"
  "$root/rtl/lane_output.sv"
  "$root/rtl/check_lane.sv"
)
for file in "${core[@]}" "${banks[@]}" "${lanes[@]}" "$root/rtl/gldpc_code_pkg.sv"; do
  if [[ ! -f "$file" ]]; then
    echo "decode_core unit test FAILED: missing $file"
    exit 1
  fi
done

verilate() {
  local folder="$1"
  local name="$2"
  shift 2
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$folder/obj_$name" --top-module tb_decode_core -o "tb_$name" "$@" > "$folder/$name.verilate.log" 2>&1
}

# Lint of the decode core
for top in scheduler router check_state; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --assert --top-module "$top" \
    "$root/rtl/gldpc_pkg.sv" "$root/rtl/gldpc_code_pkg.sv" "${core[@]}" "$root/rtl/clock_gate.sv" \
    "$here/ICGx2_ASAP7_75t_R.sv"
done

# Behavioural lanes with the code package and with a stress schedule, whose
# boundaries conflict in long runs and in a whole layer
python3 "$here/make_stress_pkg.py" --seed 1 --out "$build/stress_pkg/gldpc_code_pkg.sv" > "$build/stress.log"
verilate "$build" model -DLANE_MODEL "$root/rtl/gldpc_pkg.sv" "$root/rtl/gldpc_code_pkg.sv" "$here/tb_core_pkg.sv" \
  "${core[@]}" "${banks[@]}" "$here/lane_model.sv" "$here/tb_decode_core.sv"
verilate "$build" stress -DLANE_MODEL "$root/rtl/gldpc_pkg.sv" "$build/stress_pkg/gldpc_code_pkg.sv" "$here/tb_core_pkg.sv" \
  "${core[@]}" "${banks[@]}" "$here/lane_model.sv" "$here/tb_decode_core.sv"

# Real lanes against the reference model's vectors
verilate "$build" lanes "$root/rtl/gldpc_pkg.sv" "$root/rtl/gldpc_code_pkg.sv" "$here/tb_core_pkg.sv" \
  "${core[@]}" "${banks[@]}" "${lanes[@]}" "$here/tb_decode_core.sv"

# Real lanes with a stress package, against the model's vectors for it. Seed 2
# also stalls in the cycle in which a Hamming row ends, which seed 1 does not.
python3 "$here/make_stress_pkg.py" --seed 2 --out "$stall/pkg/gldpc_code_pkg.sv" > "$stall/package.log"
if ! python3 "$here/make_stall_vectors.py" --package "$stall/pkg/gldpc_code_pkg.sv" --out "$stall" \
    > "$stall/vectors.log" 2>&1; then
  echo "decode_core unit test FAILED: no stall vectors (see $stall/vectors.log)"
  exit 1
fi
verilate "$stall" stall_lanes "$root/rtl/gldpc_pkg.sv" "$stall/pkg/gldpc_code_pkg.sv" "$here/tb_core_pkg.sv" \
  "${core[@]}" "${banks[@]}" "${lanes[@]}" "$here/tb_decode_core.sv"

status=0
run() {
  local label="$1"
  local binary="$2"
  shift 2
  local log="$(dirname "$(dirname "$binary")")/run_$label.log"
  if ! timeout 600 "$binary" "$@" "${corrupt[@]}" > "$log" 2>&1; then
    status=1
  elif ! grep -qE "^decode_core [a-z_]+: [0-9]+ passed, 0 failed$" "$log"; then
    status=1
  fi
  echo "[$label] $(grep -E '^decode_core ' "$log" | tail -1 || echo 'no result line')"
}

run scenarios "$build/obj_model/tb_model"
run stress "$build/obj_stress/tb_stress"
for set in single workload limit resume chase noisy; do
  run "$set" "$build/obj_lanes/tb_lanes" "+set=$set" "+dir=$root/tests/cases"
done

run stall_lanes "$stall/obj_stall_lanes/tb_stall_lanes" "+set=stall" "+dir=$stall" "+stalls"
log="$stall/run_stall_lanes.log"
counts=($(sed -nE 's/^lanes: ([0-9]+) stall cycles with advance low, ([0-9]+) in Chase evaluations, ([0-9]+) at Hamming row ends$/\1 \2 \3/p' \
  "$log" 2> /dev/null | tail -1 || true))
if [[ ${#counts[@]} -ne 3 ]] || (( counts[0] == 0 || counts[1] == 0 || counts[2] == 0 )); then
  status=1
fi
echo "[stall_lanes] $(grep -E '^lanes: ' "$log" 2> /dev/null | tail -1 || echo 'no stall count')"

if [[ $status -ne 0 ]]; then
  echo "decode_core unit test FAILED (logs in $build and $stall)"
  exit 1
fi
echo "decode_core unit test passed"
