#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation of the stitched netlist and its bad inputs
# ============================================================================
# Usage: tests/scan/run.sh [--cases] [--db ODB | --netlist NETLIST] [--chains FILE]
# Without --db or --netlist the newest stitched database is taken: 6_final.odb,
# else 3_scan.odb, in build/gldpc_decoder/. The chain file defaults to
# scan_chains.txt beside it. With --cases, each fault of tests/cases/scan/ is
# planted in copies of the netlist or chain file, and exactly the chains that
# the case names must fail.

set -u

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/sims/scan
cells=$root/build/sims/cells/asap7_cells.v

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit; }

cases=0
db=""
netlist=""
chains=""
while [ $# -gt 0 ]; do
  case $1 in
    --cases)   cases=1 ;;
    --db)      db=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --chains)  chains=$2; shift ;;
    *)         fail "unknown argument $1"; finish ;;
  esac
  shift
done

for tool in iverilog vvp python3 openroad; do
  command -v "$tool" > /dev/null || { fail "$tool not found"; finish; }
done

if [ -z "$db" ] && [ -z "$netlist" ]; then
  for stage in 6_final 3_scan; do
    if [ -f "$root/build/gldpc_decoder/$stage.odb" ]; then
      db=$root/build/gldpc_decoder/$stage.odb
      break
    fi
  done
  [ -n "$db" ] || { fail "no stitched database (6_final.odb or 3_scan.odb) in build/gldpc_decoder"; finish; }
fi
if [ -z "$chains" ]; then
  chains=$(dirname "${db:-$netlist}")/scan_chains.txt
fi
[ -f "$chains" ] || { fail "chain file $chains not found"; finish; }

mkdir -p "$build" "$(dirname "$cells")"
python3 "$root/tests/reset/cell_models.py" --out "$cells" || { fail "cell models"; finish; }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if [ -n "$db" ]; then
  [ -f "$db" ] || { fail "database $db not found"; finish; }
  echo "database $db ($(date -r "$db" '+%Y-%m-%d %H:%M'))"
  netlist=$build/$(basename "$db" .odb).v
  if ! INPUT_ODB=$db OUTPUT_NETLIST=$netlist \
       openroad -no_init -no_splash -threads 2 -exit "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
     || [ ! -s "$netlist" ]; then
    tail -5 "$build/write_netlist.log"
    fail "write_verilog of $db"
    finish
  fi
fi
[ -f "$netlist" ] || { fail "netlist $netlist not found"; finish; }
echo "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M')), chains $chains"

# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------

# simulate NAME NETLIST CHAINS: leaves $build/NAME/sim.log
simulate() {
  local name=$1 design=$2 list=$3
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  if ! python3 "$here/make_probe.py" --cells "$cells" --netlist "$design" --chains "$list" \
         --out "$work/scan_chains.svh" > "$work/probe.log" 2>&1; then
    sed 's/^/  /' "$work/probe.log"
    return 2
  fi
  sed 's/^/  /' "$work/probe.log"
  if ! python3 "$here/slice.py" --cells "$cells" --netlist "$design" --out "$work/shift_path.v" > "$work/slice.log" 2>&1; then
    sed 's/^/  /' "$work/slice.log"
    return 2
  fi
  sed 's/^/  /' "$work/slice.log"
  if ! iverilog -g2012 -I "$work" -o "$work/sim.vvp" -s scan_tb "$here/scan_tb.sv" "$work/shift_path.v" "$cells" \
         > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -5
    return 2
  fi
  timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
  [ $? -eq 124 ] && echo "time-out after 600 s" >> "$work/sim.log"
  return 0
}

if [ "$cases" -eq 0 ]; then
  simulate stitched "$netlist" "$chains" || { fail "scan simulation: chain file or compile"; finish; }
  grep -E '^(ERROR|PASS chain|FAIL chain|ended|time-out)' "$build/stitched/sim.log" | head -40
  if grep -q '^SCAN SIM PASS' "$build/stitched/sim.log" && [ "$(grep -c '^PASS chain' "$build/stitched/sim.log")" -eq 9 ]; then
    pass "scan shift simulation, 9 chains"
  else
    fail "scan shift simulation (log $build/stitched/sim.log)"
  fi
  finish
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

for case in "$root"/tests/cases/scan/*.case; do
  name=$(basename "$case" .case)
  expect=$(sed -n 's/^# expect: chains* //p' "$case" | tr ' ' '\n' | sort -n | xargs)
  [ -n "$expect" ] || { fail "$name names no expected chain"; continue; }
  mkdir -p "$build/$name"
  if ! python3 "$here/plant.py" --cells "$cells" --netlist "$netlist" --chains "$chains" --case "$case" \
         --out-netlist "$build/$name.v" --out-chains "$build/$name.chains.txt" > "$build/$name.plant.log" 2>&1; then
    cat "$build/$name.plant.log"
    fail "$name: the fault could not be planted"
    continue
  fi
  sed 's/^/  /' "$build/$name.plant.log"
  simulate "$name" "$build/$name.v" "$build/$name.chains.txt" || { fail "$name: compile"; continue; }
  grep -E '^(FAIL chain|SCAN SIM)' "$build/$name/sim.log" | sed 's/^/  /'
  got=$(sed -n 's/^FAIL chain \([0-9]*\):.*/\1/p' "$build/$name/sim.log" | sort -n | xargs)
  if grep -q '^SCAN SIM FAIL' "$build/$name/sim.log" && [ "$got" = "$expect" ]; then
    pass "$name: failed as expected (chains $expect)"
  else
    fail "$name: expected chains '$expect' to fail, got '$got'"
  fi
done
finish
