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

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL: kit cell model $cells not found"; exit 1; }

rm -rf "$build"
mkdir -p "$build/tb" "$build/runs"

# Measuring copy of the testbench
cp "$root/tb/gldpc_decoder_tb.sv" "$build/tb/"
patch -s -d "$build" -p1 < "$patch_file"

cd "$root"
rtl="rtl/gldpc_pkg.sv rtl/gldpc_code_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv
     rtl/reset_sync.sv rtl/sram_256x128.sv rtl/sram_32x46.sv rtl/clock_reset.sv
     rtl/reg_block.sv rtl/cdc_handshake.sv rtl/core_regs.sv rtl/llr_table.sv
     rtl/soft_input.sv rtl/loader.sv rtl/scheduler.sv rtl/router.sv rtl/check_state.sv
     rtl/lane_regfile.sv rtl/lane_tracker.sv rtl/lane_chase.sv rtl/lane_output.sv
     rtl/check_lane.sv rtl/corr_output.sv rtl/gldpc_decoder.sv"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module gldpc_decoder_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -Itb -Irtl tb/models/fakeram_256x128.v tb/models/fakeram_32x46.v "$cells" \
  $rtl "$build/tb/gldpc_decoder_tb.sv" > "$build/verilate.log" 2>&1
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$build/make.log" 2>&1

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
