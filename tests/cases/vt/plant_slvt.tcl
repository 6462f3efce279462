# ------------------------------------------------------------------------------
# plant_slvt.tcl: two in five logic cells swapped to SLVT
# ------------------------------------------------------------------------------
#
# Reads INPUT_ODB and writes OUTPUT_ODB. From a share near 5 % this gives
# about 43 %, over the 35 % limit.

read_db $::env(INPUT_ODB)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    if {[incr index] % 5 >= 2} continue
    set slvt [$db findMaster ${stem}SL]
    if {$slvt eq "NULL"} continue
    $inst swapMaster $slvt
    incr swapped
}
write_db $::env(OUTPUT_ODB)
puts "plant_slvt: $swapped cells swapped to SLVT"
