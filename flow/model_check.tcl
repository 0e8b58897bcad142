# Slice boundary timing, flat, at one corner

set_thread_count $::env(THREADS)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(SLICE_DB)

# Read the constraints as the views were written, without port drivers. The port delays go too,
# because every input is timed from the clock edge at its port.
set dropped {set_driving_cell set_input_delay set_output_delay}
foreach command $dropped {
    rename $command ${command}_kept
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach command $dropped {
    rename $command {}
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]

# Time the scan paths, which the model keeps
unset_case_analysis [get_ports scan_en]

# Time the single clock without uncertainty, which the model leaves to the top
set clock [all_clocks]
if {[llength $clock] != 1} {
    error "model check: [llength $clock] clocks in $::env(SDC_FILE), expected one"
}
set clock_port [get_property $clock sources]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]

# Set the load before the parasitics, which a later load would miss
set load 10
set_load $load [all_outputs]
read_spef $::env(SPEF_FILE)

set values [open $::env(VALUES) w]
puts $values "corner $::env(CORNER)"
puts $values "period $period"
puts $values "load $load"

# Write a port's rise and fall figures, a dash where no path runs
proc port_line {values kind port slew properties scale offset} {
    set line "$kind [get_full_name $port] $slew"
    foreach property $properties {
        set figure [get_property $port $property]
        if {![string is double -strict $figure] || abs($figure) > 1e20} {
            append line " -"
        } else {
            append line " [format %.3f [expr {$scale * $figure + $offset}]]"
        }
    }
    puts $values $line
}

# Write the setup and hold constraint of every input at each slew. The checks keep the derates,
# because the top derates no check arc of the model.
set slews {0 40}
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach port [all_inputs -no_clocks] {
        port_line $values setup $port $slew {slack_max_rise slack_max_fall} -1 $period
        port_line $values hold $port $slew {slack_min_rise slack_min_fall} -1 0
    }
    puts "model check: inputs timed at $slew ps"
}

# Write the clock-to-output delays and the insertion delay without derates, because the top
# derates the model's delay arcs with its own
unset_timing_derate
set clock_pins [all_registers -clock_pins]
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    foreach port [all_outputs] {
        port_line $values late $port $slew {arrival_max_rise arrival_max_fall} 1 0
        port_line $values early $port $slew {arrival_min_rise arrival_min_fall} 1 0
    }
    set line "tree [get_full_name $clock_port] $slew"
    foreach {property extreme edge} {arrival_max_rise max 0 arrival_max_fall max 1 \
                                     arrival_min_rise min 0 arrival_min_fall min 1} {
        set figures {}
        foreach pin $clock_pins {
            lappend figures [get_property $pin $property]
        }
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] $edge]]
        append line " [format %.3f [expr {[tcl::mathfunc::$extreme {*}$figures] - $edge_time}]]"
    }
    puts $values $line
    puts "model check: outputs timed at $slew ps"
}
puts $values "end"
close $values
puts "model check: [llength [all_inputs -no_clocks]] inputs, [llength [all_outputs]] outputs and\
    [llength $clock_pins] clock pins written to $::env(VALUES)"
