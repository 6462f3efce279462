#!/usr/bin/env bash
# ============================================================================
# latency-1.sh
# Register-port latency and clock-ratio runs of the testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/latency-1
patch_file=$root/runs/scripts/latency-1.patch
jobs=${LATENCY_JOBS:-4}

bash "$root/runs/scripts/measure_build.sh" "$build" "$jobs" "$patch_file"
cd "$root"

# One run a line: name, test, core period (ns), seed, watchdog (ns)
{
  for seed in 1 2 3 4; do echo "latency_s$seed latency 0.833 $seed 1e7"; done
  echo "latency_p4.0 latency 4.0 1 1e7"
  echo "latency_p8.0 latency 8.0 1 1e7"
  echo "held held 0.833 1 1e7"
  tests="workload registers reset_min cfg_reset table_atomic raw_stream table_reset
         core_reset first_cycle backpressure limit chase"
  for period in 2.6667 2.0 1.3333 0.833 0.5 0.3333 4.0 8.0; do
    for test in $tests; do echo "ratio_p${period}_$test $test $period 1 6e5"; done
  done
  for period in 4.0 8.0; do
    for test in $tests; do echo "long_p${period}_$test $test $period 1 2e7"; done
  done
} > "$build/runs.txt"

# shellcheck disable=SC2016
xargs -P "$jobs" -L 1 sh -c '
  log=$0/runs/$1.log
  timeout 3600 $0/obj/bench +verilator+seed+$4 +test=$2 +period_ns=$3 +watchdog_ns=$5 > "$log" 2>&1
  echo "$1 rc=$? $(grep -h -m 1 "^BENCH" "$log" || echo "BENCH none")"
' "$build" < "$build/runs.txt" | sort > "$build/results.txt"

# Latency figures, merged over the runs at the rated clocks
python3 - "$build"/runs/latency_s*.log "$build/runs/held.log" > "$build/figures.txt" <<'EOF'
import collections
import re
import sys

counts = collections.defaultdict(collections.Counter)
for path in sys.argv[1:]:
    for line in open(path):
        match = re.match(r"STAT (.*?)\s+min\s+-?\d+\s+max\s+-?\d+\s+n\s+\d+\s+\|(.*)", line)
        if match:
            for pair in match.group(2).split():
                value, count = pair.split(":")
                counts[match.group(1).strip()][int(value)] += int(count)
for key in sorted(counts):
    values = counts[key]
    print(f"{key:58s} min {min(values):4d} max {max(values):4d} n {sum(values.values()):6d}")
EOF

cat "$build/results.txt"
echo "figures: $build/figures.txt"

# The measuring runs at the rated clocks must all end
if grep -E "^(latency_s[1-4]|held) " "$build/results.txt" | grep -v -q "BENCH PASS"; then
  echo "FAIL: a latency or held run did not pass"
  exit 1
fi
