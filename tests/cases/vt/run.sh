#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh: threshold flavour check on a database with cells swapped to SLVT
# ------------------------------------------------------------------------------
#
# bash tests/cases/vt/run.sh DATABASE, from the repository root.

set -u
source_odb=${1:?placed or final database}
cases=build/checks/cases
planted=$cases/vt_slvt.odb
log=$cases/vt_slvt.log
mkdir -p $cases

INPUT_ODB=$source_odb OUTPUT_ODB=$planted openroad -no_init -no_splash -exit tests/cases/vt/plant_slvt.tcl \
    > $cases/vt_plant.log 2>&1 || { echo "vt case: the cells could not be swapped"; cat $cases/vt_plant.log; exit 1; }

if INPUT_ODB=$planted openroad -no_init -no_splash -exit scripts/check_vt_share.tcl > $log 2>&1; then
    echo "vt case: the check passed a database with too many SLVT cells"
    exit 1
fi
grep -E '^(vt share|FAIL)' $log
grep -q '^FAIL vt share: .* of the logic cells are SLVT' $log || { echo "vt case: the check failed for another reason"; exit 1; }
echo "vt case: failed as expected"
