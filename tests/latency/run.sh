#!/usr/bin/env bash
# ============================================================================
# run.sh
# Fixed lane latencies on the final netlist and their bad inputs
# ============================================================================
# Usage: tests/latency/run.sh [--cases] [--db ODB | --netlist NETLIST]
# Without --db or --netlist the final database build/gldpc_decoder/6_final.odb
# is taken. With --cases, the stages of each case in tests/cases/latency/ are
# planted in a copy of the netlist, and exactly the check that the case names
# (read or write) must fail.

set -u

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/sims/latency
cells=$root/build/sims/cells/asap7_cells.v

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit; }

cases=0
db=""
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --cases)   cases=1 ;;
    --db)      db=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    *)         fail "unknown argument $1"; finish ;;
  esac
  shift
done

for tool in iverilog vvp python3 openroad; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; finish; }
done
if [ -z "$db" ] && [ -z "$netlist" ]; then
  db=$root/build/gldpc_decoder/6_final.odb
fi

mkdir -p "$build" "$(dirname "$cells")"
python3 "$root/tests/reset/cell_models.py" --out "$cells" || { fail "cell models"; finish; }

if [ -n "$db" ]; then
  [ -f "$db" ] || { fail "database $db not found"; finish; }
  echo "database $db ($(date -r "$db" '+%Y-%m-%d %H:%M'))"
  netlist=$build/$(basename "$db" .odb).v
  if ! INPUT_ODB=$db OUTPUT_NETLIST=$netlist \
       openroad -no_init -no_splash -threads 2 -exit "$root/tests/scan/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
     || [ ! -s "$netlist" ]; then
    tail -5 "$build/write_netlist.log"
    fail "write_verilog of $db"
    finish
  fi
fi
[ -f "$netlist" ] || { fail "netlist $netlist not found"; finish; }
echo "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"

# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------

# simulate NAME NETLIST: leaves $build/NAME/sim.log
simulate() {
  local name=$1 design=$2
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  if ! python3 "$here/make_probe.py" --cells "$cells" --netlist "$design" --out "$work/latency_probe.svh" \
         > "$work/probe.log" 2>&1; then
    sed 's/^/  /' "$work/probe.log"
    return 2
  fi
  if ! iverilog -g2012 -I "$work" -o "$work/sim.vvp" -s latency_tb "$here/latency_tb.sv" \
         "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_32x46.v" "$design" "$cells" \
         > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -5
    return 2
  fi
  (cd "$root" && timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1)
  [ $? -eq 124 ] && echo "time-out after 900 s" >> "$work/sim.log"
  return 0
}

report() {
  grep -E '^(ERROR|lane [0-9]:|rows:|  [0-9]+ cycles|magnitude read|posterior write|ended|time-out)' "$1" | head -30 | sed 's/^/  /'
}

if [ "$cases" -eq 0 ]; then
  simulate netlist "$netlist" || { fail "latency check: probes or compile"; finish; }
  report "$build/netlist/sim.log"
  if grep -q '^LATENCY PASS' "$build/netlist/sim.log"; then
    pass "latency check"
  else
    fail "latency check (log $build/netlist/sim.log)"
  fi
  finish
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

for case in "$root"/tests/cases/latency/*.case; do
  name=$(basename "$case" .case)
  expect=$(sed -n 's/^# expect: //p' "$case")
  case $expect in
    read)  expect_line='^magnitude read .*: FAIL';  other_line='^posterior write .*: PASS' ;;
    write) expect_line='^posterior write .*: FAIL'; other_line='^magnitude read .*: PASS' ;;
    *)     fail "$name names no expected check (read or write)"; continue ;;
  esac
  if ! python3 "$here/plant.py" --cells "$cells" --netlist "$netlist" --case "$case" --out "$build/$name.v" \
         > "$build/$name.plant.log" 2>&1; then
    cat "$build/$name.plant.log"
    fail "$name: the stages could not be planted"
    continue
  fi
  sed 's/^/  /' "$build/$name.plant.log"
  simulate "$name" "$build/$name.v" || { fail "$name: probes or compile"; continue; }
  report "$build/$name/sim.log"
  if grep -q "$expect_line" "$build/$name/sim.log" && grep -q "$other_line" "$build/$name/sim.log"; then
    pass "$name: failed as expected ($expect)"
  else
    fail "$name: expected only the $expect check to fail"
  fi
done
finish
