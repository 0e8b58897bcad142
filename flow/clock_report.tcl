# Clock tree report

foreach name {STAGE_IN SDC_FILE} {
    if {![file exists $::env($name)]} {
        error "clock report: $name $::env($name) not found"
    }
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    if {![file exists $lib]} {
        error "clock report: library $lib not found"
    }
}
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef_file ne "" && ![file exists $spef_file]} {
    error "clock report: SPEF_FILE $spef_file not found"
}
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]
set level $::env(LEVEL)
set report_file $::env(REPORT)

foreach settings_file $::env(SETTINGS) {
    source $settings_file
}
set_thread_count $::env(THREADS)

# Read one corner and the database
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock report: $level, $::env(STAGE_IN), corner $::env(CORNER)"

# Time the built tree without the derates, so that latencies are nominal
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate

# Take the wires from the extraction, or estimate them from the placement as the tree stage does
if {$spef_file ne ""} {
    read_spef $spef_file
    set wires "extracted ([file tail $spef_file])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires "placement estimate, clock wires on $clock_wire_layer"
}
puts "clock report: wires from $wires"

# Sink groups of each level. A sink goes to the first group that takes it.
proc host_port_registers {} {
    set found {}
    set inputs [get_ports -quiet host_* -filter "direction == input"]
    set outputs [get_ports -quiet host_* -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} {
        return $found
    }
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

proc sink_group {level inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {$level eq "mds_top"} {
        if {[$master getName] eq "mds_slice"} { return "slice clock pins" }
        if {[$master isBlock]} { return "SRAM clock pins" }
        if {[string match ICG* [$master getName]]} {
            return [expr {[string match u_slice_clock/* $name] ? "slice clock gates" : "other clock gates"}]
        }
        if {[dict exists $::host_registers $name]} { return "host port registers" }
        if {[string match u_clamps*/south_* $name]} { return "south band clamp copies" }
        if {[regexp {^(u_request_dist|u_response_merge|u_csr)/} $name]} { return "north band registers" }
        return "other registers"
    }
    if {[$master isBlock]} { return "SRAM clock pins" }
    if {[string match ICG* [$master getName]]} { return "clock gates" }
    return "registers"
}
set required_groups(mds_top) {
    "slice clock pins" "slice clock gates" "north band registers" "host port registers"
    "south band clamp copies" "SRAM clock pins"
}
set required_groups(mds_slice) {"registers" "SRAM clock pins"}
if {![info exists required_groups($level)]} {
    error "clock report: no sink groups for level $level"
}
set ::host_registers [host_port_registers]
puts "clock report: [dict size $::host_registers] host port registers"

# Length of a routed net by layer, in um
proc wire_by_layer {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set last ""
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $lengths
}

# Nominal arrival of a rising clock edge at a pin, in ps
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        error "clock report: no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# Walk the tree from the clock port, level by level. Buffers, inverters and clock gates are levels of
# the tree; every other pin on a clock net is a sink.
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    error "clock report: no port $clock_name"
}
set port_pin [get_ports $clock_name]
set frontier [list [list [$port getNet] 0 "" 0.0 0.0]]
set stages [dict create [[$port getNet] getName] [list "" $clock_name port 0.0 0.0]]
set nets {}
set sinks {}
set cells_by_level {}
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net depth driver_pin cell_delay wire_delay
        set start [expr {$driver_pin eq "" ? 0.0 : [arrival $driver_pin]}]
        set leaf 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin [sta::db_to_sta_pin $term]
            set at [arrival $pin]
            set wire [expr {$wire_delay + $at - $start}]
            if {![$master isBlock] && [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                set output ""
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        set output $out
                    }
                }
                if {$output eq ""} continue
                set out_pin [sta::db_to_sta_pin $output]
                set cell [expr {$cell_delay + [arrival $out_pin] - $at}]
                dict lappend cells_by_level [expr {$depth + 1}] [$master getName]
                lappend next [list [$output getNet] [expr {$depth + 1}] $out_pin $cell $wire]
                dict set stages [[$output getNet] getName] \
                    [list [$net getName] [string map {\\ {}} [$inst getName]] [$master getName] $at [arrival $out_pin]]
                if {[string match ICG* [$master getName]]} {
                    lappend sinks [list [sink_group $::env(LEVEL) $inst] [get_full_name $pin] $depth $at $cell_delay $wire \
                        [$net getName]]
                }
            } else {
                set leaf 1
                lappend sinks [list [sink_group $::env(LEVEL) $inst] [get_full_name $pin] $depth $at $cell_delay $wire \
                    [$net getName]]
            }
        }
        dict set nets [$net getName] [list $depth $leaf [wire_by_layer $net]]
    }
    set frontier $next
    puts "clock report: level [expr {[llength $frontier] ? [lindex $frontier 0 1] : "end"}], [llength $frontier] nets"
}
puts "clock report: [dict size $nets] clock nets, [llength $sinks] sinks"

# Check the groups
set by_group {}
foreach sink $sinks {
    dict lappend by_group [lindex $sink 0] $sink
}
foreach group $required_groups($level) {
    if {![dict exists $by_group $group]} {
        error "clock report: sink group \"$group\" matched nothing on $clock_name"
    }
}

set out [open $report_file w]
puts $out "clock $clock_name level $level corner $::env(CORNER)"
puts $out "database $::env(STAGE_IN)"
puts $out "wires $wires"
puts $out "latency nominal (derates removed), rising edge, ps"

# Report buffers by level
puts $out "\nlevel cells"
foreach depth [lsort -integer [dict keys $cells_by_level]] {
    set counts {}
    foreach master [dict get $cells_by_level $depth] {
        dict incr counts $master
    }
    set text {}
    dict for {master count} $counts {
        lappend text "$master:$count"
    }
    puts $out "level $depth [llength [dict get $cells_by_level $depth]] [join [lsort $text] { }]"
}

# Report wire by layer, trunk and leaf nets apart
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
puts $out "\nwire_um kind level nets [join $layers { }] total"
set net_counts {}
set lengths_by_key {}
dict for {name entry} $nets {
    lassign $entry depth leaf lengths
    set key "[expr {$leaf ? "leaf" : "trunk"}] $depth"
    dict incr net_counts $key
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
        dict lappend lengths_by_key $key $length
    }
}
foreach kind {trunk leaf} {
    set kind_sums [lrepeat [llength $layers] 0.0]
    foreach key [lsort -dictionary [dict keys $net_counts "$kind *"]] {
        set sums [lrepeat [llength $layers] 0.0]
        set index 0
        foreach length [dict get $lengths_by_key $key] {
            lset sums $index [expr {[lindex $sums $index] + $length}]
            lset kind_sums $index [expr {[lindex $kind_sums $index] + $length}]
            set index [expr {($index + 1) % [llength $layers]}]
        }
        puts $out "wire_um $key [dict get $net_counts $key] [join [lmap sum $sums { format %.1f $sum }] { }] [format %.1f [tcl::mathop::+ {*}$sums]]"
    }
    puts $out "wire_um $kind all - [join [lmap sum $kind_sums { format %.1f $sum }] { }] [format %.1f [tcl::mathop::+ {*}$kind_sums]]"
}

# Report insertion delay by sink group, with its cell and wire parts
puts $out "\ngroup sinks levels min mean max mean_cell mean_wire"
foreach group [concat $required_groups($level) [lsort [dict keys $by_group]]] {
    if {[info exists reported($group)]} continue
    set reported($group) 1
    set members [dict get $by_group $group]
    set times [lmap sink $members { lindex $sink 3 }]
    set depths [lmap sink $members { lindex $sink 2 }]
    set count [llength $members]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set cell [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 4 }]] / $count}]
    set wire [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 5 }]] / $count}]
    puts $out [format "group {%s} %d %d-%d %.1f %.1f %.1f %.1f %.1f" $group $count \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $cell $wire]
}

# Report named sinks: the first of each group by name, and the earliest and latest
puts $out "\nsink group pin levels arrival cell wire"
set paths {}
foreach group [lsort [dict keys $by_group]] {
    set members [lsort -index 1 [dict get $by_group $group]]
    set picks [list [lindex $members 0]]
    set ordered [lsort -real -index 3 $members]
    lappend picks [lindex $ordered 0] [lindex $ordered end]
    foreach sink [lsort -unique $picks] {
        lassign $sink name pin depth at cell wire net
        puts $out [format "sink {%s} %s %d %.1f %.1f %.1f" $group $pin $depth $at $cell $wire]
        lappend paths [list $pin $net $at]
    }
}

# Add the sinks that the caller names, to compare their paths between runs
if {[info exists ::env(CLOCK_SINKS)]} {
    foreach name $::env(CLOCK_SINKS) {
        set index [lsearch -exact -index 1 $sinks $name]
        if {$index < 0} {
            error "clock report: $name is no sink of $clock_name"
        }
        lassign [lindex $sinks $index] group pin depth at cell wire net
        puts $out [format "sink {%s} %s %d %.1f %.1f %.1f" $group $pin $depth $at $cell $wire]
        lappend paths [list $pin $net $at]
    }
}

# Report the path to each named sink: each driver's input and output arrival, then its net's wire
puts $out "\npath sink stage driver cell in out net_um layers"
foreach path $paths {
    lassign $path pin net at
    set chain {}
    while {$net ne ""} {
        lassign [dict get $stages $net] parent driver master input output
        set chain [linsert $chain 0 [list $net $driver $master $input $output]]
        set net $parent
    }
    set index 0
    foreach stage $chain {
        lassign $stage net driver master input output
        set lengths [lindex [dict get $nets $net] 2]
        set total 0.0
        set layer_text {}
        foreach layer [lsort -dictionary [dict keys $lengths]] {
            set length [expr {[dict get $lengths $layer] / double($dbu)}]
            set total [expr {$total + $length}]
            lappend layer_text "$layer:[format %.0f $length]"
        }
        puts $out [format "path %s %d %s %s %.1f %.1f %.1f %s" $pin $index $driver $master $input $output $total [join $layer_text ,]]
        incr index
    }
    puts $out [format "path %s end %s - %.1f - - -" $pin $pin $at]
}
close $out
puts "clock report: wrote $report_file"
