#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset simulation of a netlist and its bad inputs
# ============================================================================
# Usage: tests/reset/run.sh [--cases] [NETLIST]
# NETLIST defaults to the synthesized netlist. With --cases, each fault of
# tests/cases/reset/ is planted in a copy of it and the run must fail on the
# output that the case names.

set -u

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/sims/reset
cells=$root/build/sims/cells/asap7_cells.v

cases=0
if [ "${1:-}" = "--cases" ]; then
  cases=1
  shift
fi
netlist=${1:-$root/build/gldpc_decoder/1_synth.v}

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit; }

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; finish; }
done
[ -f "$netlist" ] || { fail "netlist $netlist not found"; finish; }

mkdir -p "$build" "$(dirname "$cells")"
python3 "$here/cell_models.py" --out "$cells" || { fail "cell models"; finish; }

# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------

# simulate NAME NETLIST: compiles and runs, leaves $build/NAME.log
simulate() {
  local name=$1 design=$2
  rm -f "$build/$name.vvp" "$build/$name.log"
  if ! iverilog -g2012 -o "$build/$name.vvp" -s reset_tb \
         "$here/reset_tb.sv" "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_32x46.v" \
         "$design" "$cells" > "$build/$name.compile.log" 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$build/$name.compile.log" | head -5
    return 2
  fi
  timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
  local status=$?
  [ "$status" -eq 124 ] && echo "time-out after 600 s" >> "$build/$name.log"
  return 0
}

echo "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"

if [ "$cases" -eq 0 ]; then
  simulate netlist "$netlist" || { fail "reset simulation: compile"; finish; }
  grep -E '^(ERROR|resets released|read of|ended at|.* unknown in)' "$build/netlist.log" | head -20
  if grep -q '^RESET SIM PASS' "$build/netlist.log" && ! grep -q '^ERROR' "$build/netlist.log"; then
    pass "reset simulation"
  else
    fail "reset simulation (log $build/netlist.log)"
  fi
  finish
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

for case in "$root"/tests/cases/reset/*.case; do
  name=$(basename "$case" .case)
  expect=$(sed -n 's/^# expect: //p' "$case")
  [ -n "$expect" ] || { fail "$name names no expected output"; continue; }
  if ! python3 "$here/plant.py" --cells "$cells" --netlist "$netlist" --case "$case" \
         --out "$build/$name.v" > "$build/$name.plant.log" 2>&1; then
    cat "$build/$name.plant.log"
    fail "$name: the fault could not be planted"
    continue
  fi
  sed 's/^/  /' "$build/$name.plant.log"
  simulate "$name" "$build/$name.v" || { fail "$name: compile"; continue; }
  grep -E '^(ERROR|RESET SIM)' "$build/$name.log" | head -5 | sed 's/^/  /'
  if grep -q '^RESET SIM FAIL' "$build/$name.log" && grep -q "^ERROR .*: $expect is unknown" "$build/$name.log"; then
    pass "$name: failed as expected ($expect unknown)"
  else
    fail "$name: the reset simulation did not fail on $expect"
  fi
done
finish
