# Routing of an ECO's changed nets

# Read the kit, the blocks and the patched design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Read the nets to route
set changed {}
set list [open $::env(NETS_FILE)]
while {[gets $list line] >= 0} {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_changed: net $name is not in $::env(DEF_IN)"
    }
    if {[$net isSpecial]} {
        error "route_changed: net $name is a special net"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "route_changed: net $name has fewer than two pins"
    }
    dict set changed $name $net
}
close $list
if {![dict size $changed]} {
    error "route_changed: no nets in $::env(NETS_FILE)"
}
puts "route_changed: [dict size $changed] nets to route"

# Count the changed nets that keep wiring. The router extends or reroutes it as it needs, so a net
# that only gains a pin, such as a clock leaf, can keep its wiring.
set kept 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        incr kept
    }
}
puts "route_changed: $kept of them keep their wiring"

# Release the held nets near the places where an earlier attempt failed: over a pin that it could
# not reach ("pin CELL/PIN", the pin's cell) or around a violation that it left ("box X1 Y1 X2 Y2"
# in um, widened by 1 um). They keep their wiring, and the router may move it.
set release_boxes {}
if {[info exists ::env(RELEASE)] && [file exists $::env(RELEASE)]} {
    set places [open $::env(RELEASE)]
    set micron [$block getDbUnitsPerMicron]
    while {[gets $places line] >= 0} {
        set words [string trim $line]
        if {$words eq ""} continue
        switch [lindex $words 0] {
            pin {
                set name [lindex $words 1]
                set inst [$block findInst [file dirname $name]]
                if {$inst eq "NULL"} {
                    error "route_changed: no cell for the shut-in pin $name"
                }
                set box [$inst getBBox]
                set reach [expr {$micron / 5}]
                lappend release_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
            box {
                lassign [lrange $words 1 4] x1 y1 x2 y2
                lappend release_boxes [list [expr {round(($x1 - 1) * $micron)}] [expr {round(($y1 - 1) * $micron)}] \
                                            [expr {round(($x2 + 1) * $micron)}] [expr {round(($y2 + 1) * $micron)}]]
            }
            default {
                error "route_changed: unread release line: $line"
            }
        }
    }
    close $places
}
set release_layers {M1 V1 M2 V2 M3}
set released {}

# Hold every other routed net. The router moves the wires of ordinary nets, whether FIXED or
# dont_touch, to make way, so each such net is made special and its wires special wires, which
# it keeps. Their shapes are taken with end extensions and patches, as drawn.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    if {[llength $release_boxes]} {
        set over 0
        $iterator begin $wire
        while {!$over && [$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
                if {$layer eq "M1"} {
                    set layer V1
                }
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $release_layers} continue
            foreach box $release_boxes {
                lassign $box x1 y1 x2 y2
                if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
                    set over 1
                    break
                }
            }
        }
        if {$over} {
            dict set changed [$net getName] $net
            lappend released [$net getName]
            continue
        }
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route_changed: $held nets held, $held_shapes shapes, [llength $released] released over shut-in pins"

# Write the nets that this attempt routes, released ones included, for the splice
set routed_list [open [file rootname $::env(DEF_OUT)].nets w]
puts $routed_list [join [dict keys $changed] "\n"]
close $routed_list

# Stop on unrouted nets that are not listed, because the router would route them as well
if {[llength $unrouted]} {
    error "route_changed: [llength $unrouted] unrouted nets with two or more pins are not listed,\
        first [lrange $unrouted 0 9]"
}

# Route globally on the top's layers and adjustment
set reports [file rootname $::env(DEF_OUT)]
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt

# Route in detail
set violations_file $reports.drc.rpt
file delete $violations_file
detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1

# Count the violations in a report of the router or the checker
proc count_violations {file} {
    set count 0
    if {[file exists $file]} {
        set report [open $file]
        while {[gets $report line] >= 0} {
            if {[regexp -nocase {^\s*violation type} $line]} {
                incr count
            }
        }
        close $report
    }
    return $count
}
set violations [count_violations $violations_file]
puts "route_changed: detailed route, $violations violations"

# Check the whole die again, held wires included, since the router's report covers the nets that
# it routed
set die_file $reports.die_drc.rpt
file delete $die_file
drt::check_drc -output_file $die_file
set die_violations [count_violations $die_file]
puts "route_changed: $die_violations violations on the whole die"

# Root of a node in a forest of joined nodes
proc find_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Pins of a net that its wiring leaves apart from the first pin. Shapes join where they touch on
# a layer, and the shapes of one pin or one via count as joined.
proc unconnected_pins {net} {
    set shapes {}
    set pins {}
    set node 0
    foreach pin [$net getITerms] {
        set transform [[$pin getInst] getTransform]
        foreach mpin [[$pin getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                dict lappend shapes [$layer getName] [list $node [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend pins $node "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        incr node
    }
    foreach port [$net getBTerms] {
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] [list $node [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $node [$port getName]
        incr node
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    dict lappend shapes [[$box getTechLayer] getName] [list $node [expr {[$box xMin] + $x}] \
                        [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                dict lappend shapes [[$shape getTechLayer] getName] \
                    [list $node [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            incr node
        }
    }

    # Join the nodes of touching shapes
    for {set index 0} {$index < $node} {incr index} {
        set parent($index) $index
    }
    dict for {layer boxes} $shapes {
        set count [llength $boxes]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $boxes $first] a ax1 ay1 ax2 ay2
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $boxes $second] b bx1 by1 bx2 by2
                if {$bx1 <= $ax2 && $ax1 <= $bx2 && $by1 <= $ay2 && $ay1 <= $by2} {
                    set parent([find_root parent $a]) [find_root parent $b]
                }
            }
        }
    }
    set apart {}
    set first [find_root parent [lindex $pins 0]]
    foreach {index name} $pins {
        if {[find_root parent $index] != $first} {
            lappend apart $name
        }
    }
    return $apart
}

# Count the changed nets left open
set open {}
dict for {name net} $changed {
    set apart [unconnected_pins $net]
    if {[llength $apart]} {
        lappend open $name
        puts "route_changed: net $name leaves [llength $apart] pins apart: [lrange $apart 0 4]"
    }
}
puts "route_changed: [llength $open] changed nets left open"
set antennas [check_antennas]
puts "route_changed: $antennas antenna violations"

# Stop on any violation or open, because the sign-off counts each one. The routed design is then
# kept beside the output for a look, not as the output.
if {$violations > 0 || $die_violations > 0 || [llength $open] > 0} {
    write_def $reports.failed.def
    error "route_changed: $violations violations after routing (listed in $violations_file),\
        $die_violations on the die ($die_file), [llength $open] open nets ([lrange $open 0 9])"
}
write_def $::env(DEF_OUT)
