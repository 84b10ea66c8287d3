# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a saved layout stage
# -----------------------------------------------------------------------------

read_db $::env(INPUT)
write_verilog $::env(OUTPUT)
