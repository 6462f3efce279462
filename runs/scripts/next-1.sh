#!/bin/bash
# Trial next-1 (runs/route-9.rst, section 5): the tree stage and global route
# with runs/scripts/next-1.patch applied to a copy of the flow, on a scan
# database of the committed flow, at 3 threads.
#
#   runs/scripts/next-1.sh BUILD WORK
#
# BUILD is a build folder with 3_scan.odb and scan_chains_placed.txt; WORK is
# an empty folder for the copy, its logs and databases. The environment is
# that of the Makefile's exports (PLATFORM_DIR, ASAP7_USE_VT, DONT_USE_CELLS,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, ROUTING_ADJUSTMENT,
# M2_ROUTING_ADJUSTMENT).
set -eo pipefail
build=$(realpath "$1")
work=$(realpath "$2")
root=$(realpath "$(dirname "$0")/../..")
mkdir -p "$work/reports"
cd "$work"
git -C "$root" archive HEAD flow constraints scripts | tar x
patch -p1 < "$root/runs/scripts/next-1.patch"
export REPORTS=$work/reports DESIGN=gldpc_decoder NUM_CORES=3
INPUT_ODB=$build/3_scan.odb OUTPUT_ODB=$work/4_cts.odb SCAN_CHAINS=$build/scan_chains_placed.txt \
    SCAN_CHAINS_OUT=$work/scan_chains.txt \
    openroad -no_init -no_splash -threads 3 -exit flow/cts.tcl > cts.log 2>&1
INPUT_ODB=$work/4_cts.odb OUTPUT_ODB=$work/5_1_grt.odb \
    openroad -no_init -no_splash -threads 3 -exit flow/global_route.tcl > grt.log 2>&1
grep -E '^(cts|grt): repaired' cts.log grt.log
