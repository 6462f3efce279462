#!/usr/bin/env bash
# ============================================================================
# measure_build.sh
# Builds a measuring copy of the top-level testbench with Verilator
# ============================================================================

set -euo pipefail

[ $# -ge 3 ] || { echo "FAIL: usage: measure_build.sh BUILD_FOLDER JOBS PATCH [PATCH ...]"; exit 1; }
build=$1
jobs=$2
shift 2

root=$(cd "$(dirname "$0")/../.." && pwd)
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "FAIL: kit cell model $cells not found"; exit 1; }

rm -rf "$build"
mkdir -p "$build/tb" "$build/runs"
cp "$root/tb/gldpc_decoder_tb.sv" "$build/tb/"
for patch_file in "$@"; do
  patch -s -d "$build" -p1 < "$patch_file"
done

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
  $rtl "$build/tb/gldpc_decoder_tb.sv" > "$build/verilate.log" 2>&1 \
  || { echo "FAIL: verilator, see $build/verilate.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$build/make.log" 2>&1 || { echo "FAIL: C++ build, see $build/make.log"; exit 1; }
[ -x "$build/obj/bench" ] || { echo "FAIL: $build/obj/bench was not built"; exit 1; }
