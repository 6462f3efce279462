#!/usr/bin/env bash
# ============================================================================
# latency-2.sh
# Register latency after the end of a reset, and TABLE_COMMIT still waiting
# at the cfg side when a cfg reset acts
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/latency-2
jobs=${LATENCY_JOBS:-4}

bash "$root/runs/scripts/measure_build.sh" "$build" "$jobs" \
  "$root/runs/scripts/latency-1.patch" "$root/runs/scripts/latency-2.patch"

# One run a line: name, test, core period (ns), seed, extra plusarg
{
  for seed in 1 2 3 4; do echo "reset_latency_s$seed reset_latency 0.833 $seed +rounds=12000"; done
  for seed in 1 2; do echo "commit_wait_s$seed commit_wait 0.833 $seed +tries=48"; done
  # cfg_clk at 1.05 to 1.14 core_clk periods of 0.833 ns: the testbench keeps
  # cfg_clk at 4.0 ns and sets core_clk to 4.0 x 0.833 / cfg period
  for cfg in 1.05 1.07 1.09 1.11 1.13 1.14; do
    period=$(python3 -c "print(f'{4.0 * 0.833 / $cfg:.4f}')")
    echo "commit_wait_cfg$cfg commit_wait $period 1 +tries=48"
  done
} > "$build/runs.txt"

cd "$root"
# shellcheck disable=SC2016
xargs -P "$jobs" -L 1 sh -c '
  log=$0/runs/$1.log
  timeout 3600 $0/obj/bench +verilator+seed+$4 +test=$2 +period_ns=$3 +watchdog_ns=1e9 $5 > "$log" 2>&1
  echo "$1 rc=$? $(grep -h -m 1 "^BENCH" "$log" || echo "BENCH none")"
' "$build" < "$build/runs.txt" | sort > "$build/results.txt"

# Figures: accesses counted from the reference reset pin's rise, the first
# cfg_clk edge after it being 1
python3 "$root/runs/scripts/latency-2_figures.py" "$build" > "$build/figures.txt" \
  || { cat "$build/figures.txt"; exit 1; }

cat "$build/results.txt"
echo "figures: $build/figures.txt"
if grep -v -q "rc=0 BENCH PASS" "$build/results.txt"; then
  echo "FAIL: a run did not pass"
  exit 1
fi
