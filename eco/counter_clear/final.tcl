# Counter-clear ECO fill and final views

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
source flow/gates.tcl
source eco/counter_clear/settings.tcl
set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Fill the sites that the ECO cleared and join every supply pin
set before [llength [$block getInsts]]
filler_placement $fill_cells
puts "final: [expr {[llength [$block getInsts]] - $before}] fill cells placed"
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $slice_power_net -inst_pattern {^u_slice\d$} -pin_pattern {^VDDS$} -power
global_connect
check_placement -verbose
check_supplies [list $power_net $slice_power_net] [list $ground_net]

# Extract the wires once for the hand-off; the kit has one extraction model for every corner
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set final [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $final.def
write_verilog $final.v
write_spef $final.spef
