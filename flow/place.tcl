# Global placement

source [file dirname [info script]]/open.tcl

# Spread the cells, timing- and congestion-driven
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location on this first placement
source [file dirname [info script]]/stitch.tcl

# Buffer the ports, the scan enable among them, and repair slew and load. The test ports are
# released from their case analysis for this, because a constant net has no slew to repair, and
# they switch in the shift mode.
estimate_parasitics -placement
foreach port $test_ports {
    unset_case_analysis [get_ports $port]
}
buffer_ports

# A net that is tied by case analysis gets no wire estimate, so the nets of the test ports that stay
# tied in every later stage are estimated again once released. Without it the clamps' test_mode
# net kept its 96 loads on one inverter and routed with a 4.4 ns slew.
set held_ports [lsearch -all -inline -not -exact $test_ports $scan_enable_net]
if {[llength $held_ports]} {
    estimate_parasitics -placement
}
repair_design -case_ports
read_constraints $::env(SDC_FILE)

# Hold the buffer trees of the test ports that stay tied in every later stage. The timing repairs
# see such a net as constant and took its buffers out again, which left the clamps' test_mode net
# with 96 loads on one driver. The scan enable is timed from the clock tree on, so it stays free.
foreach port $held_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    set held 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 1
            incr held
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "place: $held buffers and inverters of $port held"
}

# Size and buffer the late paths where the level asks for it. The cells that the design instantiates
# by name, such as the isolation clamps, keep their cell, name and pin order.
if {[info exists place_repair_setup] && $place_repair_setup} {
    set_dont_touch [get_cells $kept_cells]
    report_worst_slack -max -digits 1
    repair_timing -setup
}

# Legalise
detailed_placement
check_placement -verbose

# Report timing at the slow corner: worst slack, total negative slack, the ten worst paths
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/3_place
report_worst_slack -max -digits 1
report_tns -digits 1
set timing [open $reports.timing.rpt w]
puts $timing "worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $timing "total_negative_slack_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $reports.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.timing.rpt
report_design_area
report_design_area > $reports.area.rpt

# Count the logic cells by threshold flavour, taps left out
set flavours {LVT 0 RVT 0 SLVT 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
        dict incr flavours ${tag}VT
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set area [open $reports.area.rpt a]
dict for {flavour count} $flavours {
    set line [format "%-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    puts $line
    puts $area $line
}
close $area

# Check the placed design: every endpoint timed, macros legal, every supply pin on its net
check_constrained
check_macros
check_supplies $power_nets [list $ground_net]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
