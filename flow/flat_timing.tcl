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

# The top's port budgets count from the mean clock arrival at the top's own registers, where the
# slices are blocks. Flat, the slices' 33,000 registers would set that mean instead, so the budgets
# take the top register nearest the mean of the top's registers as their reference.
proc top_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    set pins {}
    set total 0.0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match u_slice* [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        lappend pins $pin $arrival
        set total [expr {$total + $arrival}]
    }
    if {![llength $pins]} {
        error "flat timing: no top register on $clock"
    }
    set mean [expr {$total / ([llength $pins] / 2)}]
    set best ""
    foreach {pin arrival} $pins {
        if {$best eq "" || abs($arrival - $mean) < $best_gap} {
            set best $pin
            set best_gap [expr {abs($arrival - $mean)}]
        }
    }
    puts "flat timing: $clock budgets from [get_full_name $best], [format %.1f $mean] ps mean over the top's registers"
    return [list -clock $clock -reference_pin $best]
}
rename source source_file
proc source {file} {
    uplevel 1 [list source_file $file]
    if {[info commands at_mean_arrival] ne ""} {
        rename at_mean_arrival {}
        interp alias {} at_mean_arrival {} top_reference
    }
}

# Time the functional mode on the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename source {}
rename source_file source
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
