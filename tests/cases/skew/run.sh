#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh: skew check on a database with one delayed sink
# ------------------------------------------------------------------------------
#
# bash tests/cases/skew/run.sh DATABASE, from the repository root, with the
# flow's environment. The check must fail at both corners and name the
# delayed sink as the latest.

set -u
source_odb=${1:?database after the clock tree}
cases=build/checks/cases
planted=$cases/skew_delayed_sink.odb
sink=$(sed -n 's/^set sink_inst *//p' tests/cases/skew/plant_delay.tcl)/$(sed -n 's/^set sink_pin *//p' tests/cases/skew/plant_delay.tcl)
mkdir -p $cases

INPUT_ODB=$source_odb OUTPUT_ODB=$planted openroad -no_init -no_splash -exit tests/cases/skew/plant_delay.tcl \
    > $cases/skew_plant.log 2>&1 || { echo "skew case: the delay could not be planted"; cat $cases/skew_plant.log; exit 1; }

for corner in SS FF; do
    log=$cases/skew_delayed_sink_$corner.log
    if INPUT_ODB=$planted CORNER=$corner openroad -no_init -no_splash -threads 2 -exit scripts/check_skew.tcl > $log 2>&1; then
        echo "skew case $corner: the check passed a delayed sink"
        exit 1
    fi
    grep -E '^(skew: late|FAIL)' $log
    if ! grep -q "^skew: late  arrivals  latest .* $sink\$" $log || ! grep -q "^FAIL skew $corner: core_clk skew" $log; then
        echo "skew case $corner: the check did not fail on $sink"
        exit 1
    fi
    echo "skew case $corner: failed as expected, latest sink $sink"
done
