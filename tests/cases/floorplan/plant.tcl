# ------------------------------------------------------------------------------
# plant.tcl: writes a copy of a floorplan with one case's fault
# ------------------------------------------------------------------------------

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(CASE)
write_db $::env(OUTPUT_ODB)
