# Slice timing model at one corner

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
set_thread_count $::env(THREADS)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# Read the constraints on the built tree, without their port drivers. write_timing_model would
# count the driver of the clock port into every arc, and the top times its own drivers anyway.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Keep the scan paths in the model, for the top's shift mode
unset_case_analysis [get_ports scan_en]

# Model the slice from its extracted wires
read_spef $::env(SPEF_FILE)
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $::env(STAGE_OUT)
