#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh: power check with a busy slice given as the idle window
# ------------------------------------------------------------------------------
#
# bash tests/cases/power/run.sh DATABASE [WORK], from the repository root,
# after scripts/check_power.py has written WORK/load.vcd (default
# build/checks/power). The first 8 us of the load dump stand in for the load
# window and its first 4 us for the idle window, which must then fail. The
# same slices with the netlist's scope renamed must fail on annotation.

set -u
source_odb=${1:?placed or final database}
work=${2:-build/checks/power}
cases=build/checks/cases
log=$cases/power_busy_idle.log
mkdir -p $cases
test -s $work/load.vcd || { echo "power case: no load dump in $work"; exit 1; }

# A VCD cut after a timestamp is still whole.
start=$(grep -m1 '^#[0-9]' $work/load.vcd | tr -d '#')
for span in 8 4; do
    awk -v stop=$((start + span * 1000000)) '/^#[0-9]/ { if (substr($0, 2) + 0 > stop) exit } { print }' \
        $work/load.vcd > $cases/power_busy_${span}us.vcd
done

if python3 scripts/check_power.py --step power --odb $source_odb --work $work \
    --load-vcd $cases/power_busy_8us.vcd --idle-vcd $cases/power_busy_4us.vcd > $log 2>&1; then
    echo "power case: the check passed an idle window as busy as the load"
    exit 1
fi
grep -E '^(power: (load|idle) standard|FAIL)' $log
ratio=$(sed -n 's/^FAIL power: idle standard-cell power .* is \([0-9.]*\)% of load.*/\1/p' $log)
if [ -z "$ratio" ] || [ "${ratio%.*}" -lt 50 ]; then
    echo "power case: the check failed for another reason"
    exit 1
fi
echo "power case: busy idle window failed as expected"

# Dump names that miss the database
log=$cases/power_renamed_scope.log
for span in 8 4; do
    sed 's/^\( *\$scope module \)netlist \$end/\1netlist_renamed $end/' $cases/power_busy_${span}us.vcd \
        > $cases/power_renamed_${span}us.vcd
done
if python3 scripts/check_power.py --step power --odb $source_odb --work $work \
    --load-vcd $cases/power_renamed_8us.vcd --idle-vcd $cases/power_renamed_4us.vcd > $log 2>&1; then
    echo "power case: the check passed a dump whose names match nothing"
    exit 1
fi
grep -E '^(power: (load|idle) .*annotated|FAIL)' $log
if ! grep -q '^FAIL power: load dump annotates' $log; then
    echo "power case: the renamed dump failed for another reason"
    exit 1
fi
echo "power case: renamed dump failed as expected"
