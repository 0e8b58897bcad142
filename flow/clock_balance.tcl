# Port-register clock balance

# Find the port registers whose clock arrives more than the level's target before the mean of their
# clock's port registers, at the slow corner. Only flops of the functional ports count: the scan
# enable reaches every flop, and the slices' clock gates stand high in the tree by design, so a
# buffer there would delay a whole slice. A register is kept only where its own paths have room,
# because the buffer makes every path that it launches later and every hold check at its inputs
# tighter. An empty hold room leaves the inputs to a hold repair that follows.
proc early_port_registers {stage setup_room hold_room} {
    global block port_skew_target test_ports

    # Collect the registers of the functional ports
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni $test_ports && ![string match scan_* [get_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_name $port]]} {
            lappend outputs $port
        }
    }
    set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                           [get_fanin -to $outputs -startpoints_only -only_cells]]

    # Clock arrival at each of them, by clock
    set arrivals {}
    foreach cell [lsort -unique $port_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getSigType] ne "CLOCK"} continue
            set clock [clock_root [$term getNet]]
            if {![dict exists $port_skew_target $clock]} continue
            set pin [sta::find_pin [$term getName]]
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                dict lappend arrivals $clock $pin $arrival
            }
        }
    }

    # Keep the early ones that have room
    set early_pins {}
    dict for {clock list} $arrivals {
        set total 0.0
        foreach {pin arrival} $list {
            set total [expr {$total + $arrival}]
        }
        set mean [expr {$total / ([llength $list] / 2)}]
        set target [dict get $port_skew_target $clock]
        set count 0
        set kept 0
        foreach {pin arrival} $list {
            if {$arrival >= $mean - $target} continue
            incr count
            set room 1
            foreach other [get_pins -of_objects [$pin instance]] {
                set direction [get_property $other direction]
                if {$direction eq "output"} {
                    set slack [get_property $other slack_max]
                    if {[string is double -strict $slack] && $slack < $setup_room} { set room 0 }
                } elseif {$other ne $pin && $hold_room ne ""} {
                    set slack [get_property $other slack_min]
                    if {[string is double -strict $slack] && $slack < $hold_room} { set room 0 }
                }
            }
            if {$room} {
                lappend early_pins $pin
                incr kept
            }
        }
        puts "$stage: $clock, [expr {[llength $list] / 2}] port registers, mean clock arrival [format %.1f $mean] ps,\
              $count more than $target ps early, $kept of them with room for a clock buffer"
    }
    return $early_pins
}

# Delay the given clock pins by one buffer between their leaf net and the pins
proc delay_clock_pins {stage pins} {
    global clock_balance_buffer
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {leaf leaf_pins} $leaves {
        insert_buffer -buffer_cell $clock_balance_buffer -load_pins $leaf_pins -buffer_name clock_balance \
            -net_name clock_balance
        puts "$stage: [llength $leaf_pins] port registers on $leaf delayed by a $clock_balance_buffer"
    }
}
