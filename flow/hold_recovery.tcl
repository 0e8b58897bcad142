# Hold buffers that the routed design no longer needs

# Group the hold repair's buffers into chains, a chain being the buffers that feed one another. On
# each chain that lies on a path with less setup slack than the room given, choose the buffers that
# can come out with hold still met at both corners, and return them with the chain's slacks and the
# delay they take out.
proc excess_hold_chains {margin setup_room port_room} {
    global block
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match hold* [lindex [split $name /] end]] && [[$inst getMaster] getType] eq "CORE"} {
            dict set members $name 1
        }
    }
    set chains {}
    set seen {}
    set ::hold_recovery_kept {}
    dict for {name _} $members {
        if {[dict exists $seen $name]} continue
        # Walk the chain both ways through nets that join two hold buffers
        set chain {}
        set todo [list $name]
        while {[llength $todo]} {
            set todo [lassign $todo current]
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            lappend chain $current
            foreach pin [get_pins -of_objects [get_cells $current]] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                foreach other [get_pins -quiet -of_objects $net] {
                    set other_cell [get_full_name [$other instance]]
                    if {[dict exists $members $other_cell] && ![dict exists $seen $other_cell]} {
                        lappend todo $other_cell
                    }
                }
            }
        }
        # Judge the chain by its worst setup slack, and by its hold slack and delay at each corner:
        # the late arrivals give the slow corner's delay and the early ones the fast corner's
        set setup 1e30
        set delay {slow 0.0 fast 0.0}
        set buffers {}
        set single 1
        foreach cell $chain {
            set in [get_pins -of_objects [get_cells $cell] -filter "direction==input"]
            set out [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
            if {[llength $in] != 1 || [llength $out] != 1} {
                set single 0
                break
            }
            foreach property {slack_max_rise slack_max_fall} {
                set value [get_property $out $property]
                if {[string is double -strict $value] && abs($value) < 1e29} { set setup [expr {min($setup, $value)}] }
            }
            set cell_delays {}
            foreach {corner side} {slow max fast min} {
                set cell_delay 0.0
                foreach edge {rise fall} {
                    set a [get_property $out arrival_${side}_$edge]
                    set b [get_property $in arrival_${side}_$edge]
                    # An edge that no path reaches has an infinite arrival
                    if {[string is double -strict $a] && [string is double -strict $b] && abs($a) < 1e29 && abs($b) < 1e29} {
                        set cell_delay [expr {max($cell_delay, $a - $b)}]
                    }
                }
                dict set delay $corner [expr {[dict get $delay $corner] + $cell_delay}]
                lappend cell_delays $cell_delay
            }
            lappend buffers [list $cell {*}$cell_delays]
        }
        # A chain in front of an output port gets the port's room: there the sign-off's timer counts
        # the budget from the reference register's late arrival, where this one takes the early
        set room $setup_room
        if {$single && $setup < $port_room} {
            set out [get_pins -of_objects [get_cells [lindex $chain end]] -filter "direction==output"]
            foreach path [find_timing_paths -path_delay max -through $out -group_path_count 1 -endpoint_path_count 1] {
                if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
                    set room $port_room
                }
            }
        }
        if {!$single || $setup >= $room} continue
        set hold {}
        foreach corner {slow fast} {
            set worst 1e30
            foreach cell $chain {
                set out [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
                foreach path [find_timing_paths -path_delay min -through $out -corner $corner \
                                  -group_path_count 1 -endpoint_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
            }
            dict set hold $corner $worst
        }
        # Take out the slowest buffers first, as many as leave every path through the chain more hold
        # slack at each corner than twice the delay taken out and the margin. Twice, because a path
        # can run through two chains that both lose buffers, one on each side of a gate.
        set chosen {}
        set taken {slow 0.0 fast 0.0}
        foreach buffer [lsort -real -decreasing -index 1 $buffers] {
            lassign $buffer cell slow fast
            set next_slow [expr {[dict get $taken slow] + $slow}]
            set next_fast [expr {[dict get $taken fast] + $fast}]
            if {[dict get $hold slow] >= 1e29 || [dict get $hold fast] >= 1e29} break
            if {[dict get $hold slow] <= 2 * $next_slow + $margin} continue
            if {[dict get $hold fast] <= 2 * $next_fast + $margin} continue
            lappend chosen $cell
            set taken [list slow $next_slow fast $next_fast]
        }
        if {[llength $chosen]} {
            lappend chains [list $chosen $setup $hold $taken]
        }
        if {[llength $chosen] < [llength $chain]} {
            lappend ::hold_recovery_kept [list $setup [lindex $chain 0] [llength $chain] [llength $chosen] $hold $delay]
        }
    }

    # Note the chains on the worst setup paths that stay, with their hold slack and delay
    foreach entry [lrange [lsort -real -index 0 $::hold_recovery_kept] 0 19] {
        lassign $entry setup first length taken hold delay
        puts "hold recovery: chain of $length at $first, $taken taken out, setup [format %.1f $setup] ps,\
              hold [dict map {corner value} $hold {format %.1f $value}] ps against a chain delay of\
              [dict map {corner value} $delay {format %.1f $value}] ps"
    }
    return $chains
}
