# Synthesis script

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
foreach settings_file $::env(SETTINGS) {
    source $settings_file
}

set_thread_count $::env(THREADS)

# Read the slow corner: low and regular threshold first, super-low last, macros after the cells
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $synth_resets

# Keep the units apart so that their cells can be counted and found in the layout
set_keep_hierarchy $synth_keep

# Read a hardened block from its timing model, or keep it a black box until it has one
set boxes {}
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
if {[llength $::env(BLOCK_LIBS)] == 0} {
    foreach block $synth_blocks {
        lappend boxes -blackbox $block
    }
}

read_rtl -top $level {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the inner stages, which guide the equivalence check
synthesize -effort high -stages $out/synth_stages

# Write the netlist and the counts
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_cells_flat.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_netlist $out/synth.v
