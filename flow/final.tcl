# Fill and final views

source [file dirname [info script]]/open.tcl

# Fill the empty sites, decaps first, and join their supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $power_nets [list $ground_net]

# Write the final database, DEF and netlist
set final [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $final.def
write_verilog $final.v
