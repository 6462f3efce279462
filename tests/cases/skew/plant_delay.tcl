# ------------------------------------------------------------------------------
# plant_delay.tcl: one core_clk sink behind a buffer chain
# ------------------------------------------------------------------------------
#
# Reads INPUT_ODB and writes OUTPUT_ODB with a chain of 24 BUFx2 cells between
# the sink's clock net and its pin. On a quick tree the chain added 670 ps at
# SS and 295 ps at FF, so the delayed sink must be reported as the latest.

set sink_inst u_post_bank_2.u_macro
set sink_pin  clk
set stages    24
set buffer    BUFx2_ASAP7_75t_R

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $buffer]
set inst [$block findInst $sink_inst]
if {$inst eq "NULL" || $master eq "NULL"} { error "plant_delay: no $sink_inst or no $buffer" }
set iterm [$inst findITerm $sink_pin]
set clock_net [$iterm getNet]
if {$clock_net eq "NULL"} { error "plant_delay: $sink_inst/$sink_pin is not connected" }

# Buffers stacked at the pin, so the chain adds cell delay and no wire
set box [$iterm getBBox]
set x [expr {[$box xMin] - [$master getWidth]}]
set y [expr {[$box yMin]}]
$iterm disconnect
set driver_net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer_inst [odb::dbInst_create $block $master planted_skew_buf_$stage]
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    [$buffer_inst findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block planted_skew_net_$stage]
    [$buffer_inst findITerm Y] connect $driver_net
}
$iterm connect $driver_net
global_connect
write_db $::env(OUTPUT_ODB)
puts "plant_delay: $sink_inst/$sink_pin behind $stages $buffer cells"
