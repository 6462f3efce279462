# ------------------------------------------------------------------------------
# write_netlist.tcl: Verilog netlist of a stage database for simulation
# ------------------------------------------------------------------------------

read_db $::env(INPUT_ODB)
write_verilog $::env(OUTPUT_NETLIST)
