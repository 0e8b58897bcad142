# Flat timing of the top with the four slices' netlists and parasitics, at one corner

set_thread_count $::env(THREADS)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Link the top's final netlist to the slice's, so that every slice register is timed in place
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mds_top

# Annotate each level's extracted wires, the slice's once for each copy
read_spef $::env(TOP_SPEF)
set copies 0
foreach inst [get_cells -filter "ref_name == mds_slice" *] {
    read_spef -path [get_name $inst] $::env(SLICE_SPEF)
    incr copies
}
if {$copies != 4} {
    error "flat timing: $copies slice copies found, not 4"
}

# Time the functional mode on the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report the worst setup and hold slack, and the worst paths across the slice boundary
set report $::env(REPORT)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [open $report w]
puts $summary "corner $::env(CORNER)"
puts $summary "setup_worst_slack_ps [format %.1f $setup]"
puts $summary "setup_total_negative_slack_ps [format %.1f $setup_total]"
puts $summary "hold_worst_slack_ps [format %.1f $hold]"
puts $summary "hold_total_negative_slack_ps [format %.1f $hold_total]"
close $summary
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end >> $report
# Insertion delay and skew over the registers of both levels, which show how the top's tree meets
# the slices' own trees at the boundary
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -through [get_pins u_slice0/*] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -through [get_pins u_slice0/*] -format full_clock_expanded -digits 1 >> $report
puts "flat timing at $::env(CORNER): setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
    puts "FLAT TIMING FAILED at $::env(CORNER)"
    exit 1
}
puts "FLAT TIMING PASSED at $::env(CORNER)"
