# Stage start

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
source [file dirname [info script]]/gates.tcl
set_thread_count $::env(THREADS)

# Read the slow corner, the stage's input database and the functional constraints
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

# Supplies of the level's cells and blocks
set power_nets [list $power_net]
if {[info exists slice_power_net]} {
    lappend power_nets $slice_power_net
}
