#!/usr/bin/env bash
# ============================================================================
# run.sh
# Periphery lint and unit tests under Verilator
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/periphery
here=$root/tests/unit/periphery
mkdir -p "$build"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

if [ -z "${FLOW_HOME:-}" ] || ! command -v verilator > /dev/null; then
  echo "FAIL: verilator and FLOW_HOME are required"
  echo "0 passed, 1 failed"
  exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL: kit cell model $cells not found"
  echo "0 passed, 1 failed"
  exit 1
fi

cd "$root"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

rtl="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_sync.sv
     rtl/sram_256x128.sv rtl/sram_32x46.sv rtl/soft_input.sv rtl/loader.sv
     rtl/llr_table.sv rtl/corr_output.sv rtl/reg_block.sv rtl/cdc_handshake.sv
     rtl/core_regs.sv rtl/clock_reset.sv"
models="tb/models/fakeram_256x128.v tb/models/fakeram_32x46.v"

for top in clock_gate synchronizer reset_sync sram_256x128 sram_32x46 soft_input \
           loader llr_table corr_output reg_block cdc_handshake core_regs clock_reset; do
  if verilator --lint-only -Wall --timescale 1ps/1ps "$here/waivers.vlt" \
       --top-module "$top" $rtl $models "$cells" > "$build/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    grep -m 5 '^%' "$build/lint_$top.log"
    fail "lint $top"
  fi
done

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

declare -A sources
sources[tb_sram]="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.v"
sources[tb_crossing]="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_sync.sv
  rtl/sram_32x46.sv rtl/llr_table.sv rtl/reg_block.sv rtl/cdc_handshake.sv rtl/core_regs.sv
  rtl/clock_reset.sv tb/models/fakeram_32x46.v"
sources[tb_table]="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/sram_32x46.sv rtl/llr_table.sv
  tb/models/fakeram_32x46.v"
sources[tb_soft_input]="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/sram_32x46.sv rtl/llr_table.sv
  rtl/soft_input.sv tb/models/fakeram_32x46.v"
sources[tb_loader]="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/loader.sv
  tb/models/fakeram_256x128.v"
sources[tb_corr_output]="rtl/gldpc_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv
  rtl/corr_output.sv tb/models/fakeram_256x128.v"

seeds=${PERIPHERY_SEEDS:-4}

for test in tb_sram tb_crossing tb_table tb_soft_input tb_loader tb_corr_output; do
  rm -rf "$build/$test"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ps/1ps \
         -Wno-fatal -Wno-lint -Wno-style "$here/waivers.vlt" \
         --top-module "$test" -Mdir "$build/$test" -o sim \
         ${sources[$test]} "$cells" "$here/$test.sv" > "$build/$test.build.log" 2>&1 \
     || [ ! -x "$build/$test/sim" ]; then
    grep -m 5 -E '%Error|error:' "$build/$test.build.log"
    fail "$test build"
    continue
  fi

  for seed in $(seq 1 "$seeds"); do
    log=$build/$test.seed$seed.log
    if timeout 600 "$build/$test/sim" +seed="$seed" > "$log" 2>&1 \
       && grep -q "^PASS $test" "$log" && ! grep -q "^ERROR" "$log"; then
      pass "$test seed $seed"
    else
      grep -m 5 -E "^ERROR|^FAIL|%Error|%Fatal" "$log"
      fail "$test seed $seed"
    fi
  done

  # The same checks on a bad input must fail
  log=$build/$test.bad.log
  timeout 600 "$build/$test/sim" +seed=1 +bad > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL $test" "$log"; then
    pass "$test bad input caught: $(grep -m 1 '^ERROR' "$log")"
  else
    echo "check of $test did not fail on its bad input"
    fail "$test bad input"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
