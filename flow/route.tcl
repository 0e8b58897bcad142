# Global and detailed route

source [file dirname [info script]]/open_corners.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Read the constraints on ideal clocks and time once, then again on the tree. The first timing of a
# session prints library warnings, which the gate on the constraints would count against them.
set ::clock_tree_built 0
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
time_scan_paths
set_propagated_clock [all_clocks]
set reports $::env(LEVEL_DIR)/5_route
file delete $reports.slack.rpt

# Route globally on the slice's layers and adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set congestion $reports.congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion

# Sum the overflow over the congested gcell edges
set tracks 0
set edges 0
if {[file exists $congestion]} {
    set report [open $congestion]
    while {[gets $report line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> over]} {
            incr tracks $over
            incr edges
        }
    }
    close $report
}
puts "global route: $tracks tracks of overflow on $edges gcell edges"

# Time on the global routes
estimate_parasitics -global_routing
report_slack $reports.slack.rpt global_route

# Balance the trunk's taps and the slices again on the global routes
if {[info exists clock_trunk_port]} {
    source [file dirname [info script]]/clock_taps.tcl
    balance_clock_groups "global route" global_routing
    report_slack $reports.slack.rpt global_route_taps
}

# Balance the port registers on the global routes, ahead of hold repair. The tree stage prices every
# clock wire on one layer, while the wires to the top's south band run over the slices on M7 and
# come out early, and hold repair would otherwise pad the paths that those registers launch. Hold
# at the registers' own inputs is left to that repair, which needs one buffer a register there.
source [file dirname [info script]]/clock_balance.tcl
set early_pins {}
if {[info exists port_skew_target]} {
    set early_pins [early_port_registers "global route" $balance_setup_room ""]
}
if {[llength $early_pins]} {
    global_route -start_incremental
    delay_clock_pins "global route" $early_pins
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_slack $reports.slack.rpt global_route_balanced
}

# Repair what the wires broke
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $cts_setup_margin
    repair_timing -hold -hold_margin $cts_hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_slack $reports.slack.rpt global_route_repaired
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Count antenna violations that the detailed router's bridges can't cure. The kit has no diode cell,
# so repair_antennas has nothing to insert.
set antennas [check_antennas]
puts "global route: $antennas antenna violations left to the detailed router"

# Keep the global route, and stop before detailed routing if it overflows badly or misses setup by far
write_db $::env(LEVEL_DIR)/5_1_global_route.odb
set summary [open $reports.summary.rpt w]
puts $summary "overflow_tracks $tracks"
puts $summary "overflow_edges $edges"
puts $summary "global_route_antennas $antennas"
close $summary
if {$tracks > $route_overflow_limit || $setup_slack < $route_setup_limit} {
    error "global route: $tracks tracks of overflow and [format %.1f $setup_slack] ps of setup slack,\
        beyond the limits of $route_overflow_limit tracks and $route_setup_limit ps"
}

# Route in detail on a fixed thread count
set_thread_count $detail_route_threads
set violations_file $reports.drc.rpt
file delete $violations_file
detailed_route -output_drc $violations_file -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $::env(THREADS)

# Count the router's violations and the antenna violations left
set violations 0
if {[file exists $violations_file]} {
    set report [open $violations_file]
    while {[gets $report line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} {
            incr violations
        }
    }
    close $report
}
set antennas [check_antennas]
puts "detailed route: $violations violations, $antennas antenna violations"
set summary [open $reports.summary.rpt a]
puts $summary "route_violations $violations"
puts $summary "route_antennas $antennas"
close $summary

# Stop on any violation that the router leaves, because the sign-off counts each one. The routed
# database is kept beside the stage for a look at them.
if {$violations > 0} {
    write_db $::env(LEVEL_DIR)/5_route_violations.odb
    error "detailed route: the router left $violations violations, listed in $violations_file"
}

# Extract the routed wires and time on them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
read_spef [file rootname $::env(STAGE_OUT)].spef
report_slack $reports.slack.rpt routed
file delete $reports.clock.rpt
report_clocks $reports.clock.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports.timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $reports.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.timing.rpt
report_design_area
report_design_area > $reports.area.rpt

check_constrained
check_supplies $power_nets [list $ground_net]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
