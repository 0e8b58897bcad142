# Timing repair on the routed design

source [file dirname [info script]]/open_corners.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Read the constraints on the built tree, timed once on ideal clocks first as in the route stage
set ::clock_tree_built 0
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
time_scan_paths
set_propagated_clock [all_clocks]
set reports $::env(LEVEL_DIR)/5_2_eco
file delete $reports.slack.rpt

# Time on the extracted wires
read_spef [file rootname $::env(STAGE_IN)].spef
report_slack $reports.slack.rpt routed

# Count the pins over their slew limit
proc slew_violations {} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    return [regexp -all {VIOLATED} $report]
}

# Pins over their slew limit at any corner
proc slew_pins {} {
    tee -quiet -variable report {report_check_types -max_slew -violators -verbose}
    set pins {}
    foreach {all pin} [regexp -all -inline {Pin (\S+) [\^v] \(corner \S+\)} $report] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    if {![llength $pins] && [slew_violations] > 0} {
        error "eco: slew violations reported but no pin read from the report"
    }
    return $pins
}

# The next stronger cell of a master's kind (the same name with a higher drive), or none
proc stronger_cell {master} {
    if {![regexp {^(.+x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> base drive - vt]} {
        return ""
    }
    set next ""
    foreach lib_cell [get_lib_cells -quiet */${base}*${vt}] {
        set candidate [get_name $lib_cell]
        if {![regexp {^(.+x)(\d+)(f?)(_ASAP7_75t_\w+)$} $candidate -> other_base other - other_vt]
            || $other_base ne $base || $other_vt ne $vt || $other <= $drive} continue
        set barred 0
        foreach pattern $::env(FLOW_DONT_USE) {
            if {[string match $pattern $candidate]} {
                set barred 1
            }
        }
        if {!$barred && ($next eq "" || $other < [lindex $next 0])} {
            set next [list $other $candidate]
        }
    }
    return [lindex $next 1]
}

# Give the driver of each pin over its slew limit the next stronger cell of its kind, until no pin is
# over or no stronger cell is left, and then the given number of steps more, for the difference
# between this extraction and the sign-off's. The wires stay as extracted, so each step is timed on
# them. Used where the level takes no timing repair on the routed design: a full design repair there
# resized 1,275 cells and buffered 1,340 nets for three pins over the limit, and missed setup by
# 136 ps after routing again (flow run top-48).
set slew_buffer BUFx4_ASAP7_75t_R
proc strengthen_slew_drivers {extra_steps} {
    set drivers {}
    for {set round 1} {$round <= 6} {incr round} {
        set stronger 0
        foreach name [slew_pins] {
            set net [get_nets -of_objects [get_pins $name]]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set cell [get_cells -of_objects $driver]

                # Buffer the net of a cell that must keep its master, such as an isolation clamp
                set inst [$::block findInst [get_full_name $cell]]
                if {[$inst isDoNotTouch]} {
                    set loads [get_pins -of_objects $net -filter "direction==input"]
                    set origin [$inst getLocation]
                    set micron [$::block getDbUnitsPerMicron]
                    set location [list [expr {[lindex $origin 0] / double($micron)}] [expr {[lindex $origin 1] / double($micron)}]]
                    insert_buffer -buffer_cell $::slew_buffer -load_pins $loads -location $location \
                        -buffer_name slew_buffer -net_name slew_net
                    puts "eco: [get_full_name $net] of the kept [get_full_name $cell] buffered for $name"
                    incr stronger
                    continue
                }
                dict set drivers [get_full_name $cell] 1
                set master [get_property $cell ref_name]
                set next [stronger_cell $master]
                if {$next eq ""} {
                    puts "eco: no stronger cell than $master for [get_full_name $cell]"
                    continue
                }
                replace_cell $cell $next
                puts "eco: [get_full_name $cell] from $master to $next for $name"
                incr stronger
            }
        }
        if {!$stronger} break
    }
    for {set step 0} {$step < $extra_steps} {incr step} {
        foreach name [dict keys $drivers] {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            set next [stronger_cell $master]
            if {$next ne ""} {
                replace_cell $cell $next
                puts "eco: $name from $master to $next, one step beyond the limit"
            }
        }
    }
    return [dict keys $drivers]
}
set slews [slew_violations]
puts "eco: $slews pins over their slew limit"

# Find the port registers that are still early on the extracted wires
source [file dirname [info script]]/clock_balance.tcl
set early_pins {}
if {[info exists port_skew_target]} {
    set early_pins [early_port_registers eco $balance_setup_room $balance_hold_room]
}

# Find the ports that meet logic directly. The timing repairs may take a port's buffer out, as they
# did on the top's rst_csr_n, and the sign-off wants a buffer at every port.
set bare_ports {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach pin [$net getITerms] {
        if {![regexp {^BUF} [[[$pin getInst] getMaster] getName]]} {
            lappend bare_ports [$port getName]
            break
        }
    }
}
puts "eco: [llength $bare_ports] ports without a buffer: $bare_ports"

# Find the hold buffers on paths near or past their setup limit where every path through them has hold
# to spare
source [file dirname [info script]]/hold_recovery.tcl
set excess {}
if {[info exists hold_recovery_margin]} {
    set excess [excess_hold_chains $hold_recovery_margin $hold_recovery_setup_room $hold_recovery_port_room]
    set count 0
    foreach entry $excess {
        lassign $entry chain setup hold delay
        incr count [llength $chain]
    }
    puts "eco: $count hold buffers in [llength $excess] chains on paths within $hold_recovery_setup_room ps of missing setup\
          ($hold_recovery_port_room ps in front of an output port), with hold to spare"
}

# Stop here when the routed design meets setup, hold and slew at both corners, its port registers
# are balanced and its ports buffered, or where the level takes its routed design as it is
set repair [expr {![info exists eco_repair] || $eco_repair}]
set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slews == 0}]
if {[llength $early_pins] == 0 && [llength $bare_ports] == 0 && [llength $excess] == 0 && $slews == 0 && (!$repair || $met)} {
    puts "eco: nothing to repair, or no repair asked for"
    write_db $::env(STAGE_OUT)
    file copy -force [file rootname $::env(STAGE_IN)].spef [file rootname $::env(STAGE_OUT)].spef
    exit
}

# Repair setup, hold and then slew on the extracted wires, so that the slew repair also covers the
# buffers that the timing repair added, and note every net whose pins change
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Delay the early port registers by one buffer between their leaf net and their clock pins
delay_clock_pins eco $early_pins

# Take out the hold buffers that the routed design no longer needs. The nets around each chain join
# into one, so the instances on them are noted now and their nets routed again below.
set joined {}
set names {}
foreach entry $excess {
    lassign $entry chain setup hold delay
    foreach cell $chain {
        foreach pin [get_pins -of_objects [get_cells $cell]] {
            foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                set other_cell [get_full_name [$other instance]]
                if {$other_cell ni $chain} { dict set joined $other_cell 1 }
            }
        }
        lappend names $cell
    }
    puts "eco: chain of [llength $chain] hold buffers taken out, setup [format %.1f $setup] ps,\
          hold [format %.1f [dict get $hold slow]] and [format %.1f [dict get $hold fast]] ps against\
          [format %.1f [dict get $delay slow]] and [format %.1f [dict get $delay fast]] ps of delay at the\
          slow and fast corners: [lindex $chain 0]"
}
if {[llength $names]} {
    # remove_buffers with no names would take out every buffer of the design
    set count_before [llength [$block getInsts]]
    remove_buffers {*}$names
    set removed [expr {$count_before - [llength [$block getInsts]]}]
    if {$removed > [llength $names]} {
        error "eco: [llength $names] hold buffers named for removal, $removed cells removed"
    }
    set kept [lmap name $names { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
    puts "eco: $removed hold buffers taken out; kept by the resizer: $kept"
}

# Buffer the bare ports
set port_buffer BUFx4_ASAP7_75t_R
foreach name $bare_ports {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer \
        -net_name port_buffer
    puts "eco: port $name buffered"
}

if {$repair} {
    repair_timing -setup -setup_margin $cts_setup_margin
    repair_timing -hold -hold_margin $cts_hold_margin
}

# Repair slew with the design, or where the level takes no timing repair here, at the drivers of the
# few pins near or over their limit
if {$repair} {
    repair_design
} elseif {$slews > 0} {
    strengthen_slew_drivers [expr {[info exists eco_slew_steps] ? $eco_slew_steps : 0}]
}

# Mend the hold misses left on the extracted wires with one delay buffer at each failing endpoint,
# where the level takes no timing repair here. The router's hold repair buffers far beyond the
# failing paths. The margin covers the difference to the sign-off's extraction.
if {!$repair && [info exists eco_hold_margin] && [sta::worst_slack_cmd min] < 0} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [get_property $path endpoint]]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        if {$setup < $eco_hold_setup_room} {
            error "eco: hold misses at $pin with [format %.1f $setup] ps of setup slack, too little for a delay buffer"
        }
        puts "eco: hold [format %.1f [get_property $path slack]] ps at $pin, one delay buffer added"
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
            -buffer_name hold_endpoint -net_name hold_endpoint_net
        incr count
    }
    estimate_parasitics -placement
    puts "eco: $count delay buffers at hold endpoints, worst hold now [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
detailed_placement
check_placement -verbose

# Take the wires off each net that touches a new, resized or moved cell, so that it is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $joined] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets in detail, extract and time again
set_thread_count $detail_route_threads
set violations_file $reports.drc.rpt
file delete $violations_file
detailed_route -output_drc $violations_file -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $::env(THREADS)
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
puts "eco: detailed route, $violations violations"
set summary [open $reports.summary.rpt w]
puts $summary "eco_nets_rerouted [dict size $touched]"
puts $summary "eco_route_violations $violations"
close $summary

# Stop on any violation that the router leaves, because the sign-off counts each one
if {$violations > 0} {
    error "eco: the router left $violations violations, listed in $violations_file"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
read_spef [file rootname $::env(STAGE_OUT)].spef
report_slack $reports.slack.rpt repaired
puts "eco: [slew_violations] pins over their slew limit after repair"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports.timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $reports.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.timing.rpt
report_design_area

check_constrained
check_supplies $power_nets [list $ground_net]

write_db $::env(STAGE_OUT)
