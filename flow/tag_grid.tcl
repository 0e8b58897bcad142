# Straps over the 64x28 SRAMs

# The 64x28s draw five times the current of the cells on their area, through eight M4 bars a net,
# and the core's M5 straps cross them only every 2.7 um. More straps of each net go between each
# pair of core straps, with vias to the bars of their net. VDD stacks into the M8 strap over the
# macro; VSS gets an M8 strap of its own over the macro's upper half, stacked from every VSS strap
# and joined to the M9 straps above. Every via copies one that the grid stage placed on the same
# layers and widths.
proc add_tag_straps {master between} {
    global block power_net ground_net upper_spacing
    set tech [ord::get_db_tech]
    set m5 [$tech findLayer M5]
    set m8 [$tech findLayer M8]
    set total_straps 0
    set total_vias 0
    set areas {}

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set x_min [$box xMin]
        set y_min [$box yMin]
        set x_max [$box xMax]
        set y_max [$box yMax]
        lappend areas [list $x_min $y_min $x_max $y_max]

        # Collect the straps and vias over the macro, by net
        foreach name [list $power_net $ground_net] {
            set straps5($name) {}
            set straps8($name) {}
            set straps9($name) {}
            set bars($name) {}
            set stack($name) {}
            set wire($name) [lindex [[$block findNet $name] getSWires] 0]
            foreach swire [[$block findNet $name] getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape xMax] < $x_min || [$shape xMin] > $x_max} continue
                    if {[$shape isVia]} {
                        set via [$shape getBlockVia]
                        if {$via eq "NULL"} continue
                        lassign [$shape getViaXY] x y
                        set layers "[[$via getBottomLayer] getName][[$via getTopLayer] getName]"
                        if {$y < $y_min || $y > $y_max} continue
                        if {$layers eq "M4M5"} {
                            dict set bars($name) $y $via
                        } elseif {$layers eq "M5M6" && ![info exists stack_x($name)]} {
                            set stack_x($name) $x
                            set stack_y($name) $y
                        }
                    } elseif {[[$shape getTechLayer] getName] eq "M5" && [$shape yMin] <= $y_min && [$shape yMax] >= $y_max} {
                        lappend straps5($name) [expr {([$shape xMin] + [$shape xMax]) / 2}]
                        set width [expr {[$shape xMax] - [$shape xMin]}]
                    } elseif {[[$shape getTechLayer] getName] eq "M8"} {
                        lappend straps8($name) $shape
                    } elseif {[[$shape getTechLayer] getName] eq "M9" && [$shape yMin] <= $y_max && [$shape yMax] >= $y_max} {
                        lappend straps9($name) $shape
                    }
                }
            }
            # The stack's shapes at one crossing: its vias and the metal that fills out their pads
            if {[info exists stack_x($name)]} {
                foreach swire [[$block findNet $name] getSWires] {
                    foreach shape [$swire getWires] {
                        if {[$shape xMin] > $stack_x($name) || [$shape xMax] < $stack_x($name)} continue
                        if {[$shape yMin] > $stack_y($name) || [$shape yMax] < $stack_y($name)} continue
                        if {[$shape isVia]} {
                            set via [$shape getBlockVia]
                            if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M5 M6 M7}} continue
                            lassign [$shape getViaXY] x y
                            lappend stack($name) [list via $via [expr {$x - $stack_x($name)}] [expr {$y - $stack_y($name)}]]
                        } elseif {[$shape getWireShapeType] ne "STRIPE"} {
                            lappend stack($name) [list wire [$shape getTechLayer] [$shape getWireShapeType] \
                                [expr {[$shape xMin] - $stack_x($name)}] [expr {[$shape yMin] - $stack_y($name)}] \
                                [expr {[$shape xMax] - $stack_x($name)}] [expr {[$shape yMax] - $stack_y($name)}]]
                        }
                    }
                }
            }
            unset -nocomplain stack_x($name) stack_y($name)
        }
        set vias89 {}
        foreach swire [[$block findNet $ground_net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [[[$shape getBlockVia] getBottomLayer] getName] eq "M8"} {
                    set vias89 [$shape getBlockVia]
                    break
                }
            }
            if {$vias89 ne ""} break
        }
        set power_over ""
        foreach strap $straps8($power_net) {
            if {[$strap yMin] >= $y_min && [$strap yMax] <= $y_max} {
                set power_over $strap
            }
        }
        set stack_vias [llength [lsearch -all -index 0 $stack($power_net) via]]
        if {$power_over eq "" || $stack_vias != 3 || $vias89 eq ""} {
            error "tag straps: [$inst getName] has no $power_net M8 strap and stack over it to copy"
        }
        if {[llength $straps5($power_net)] == 0 || [llength $straps5($ground_net)] == 0} {
            error "tag straps: no core M5 strap crosses [$inst getName]"
        }

        # Ground's own M8 strap over the macro, at the wide-metal spacing above the supply's
        set m8_width [expr {[$power_over yMax] - [$power_over yMin]}]
        set ground_low [expr {[$power_over yMax] + round($upper_spacing * 1000)}]
        set ground_high [expr {$ground_low + $m8_width}]
        odb::dbSBox_create $wire($ground_net) $m8 $x_min $ground_low $x_max $ground_high STRIPE
        foreach strap $straps9($ground_net) {
            if {[$strap xMin] < $x_min || [$strap xMax] > $x_max} continue
            odb::dbSBox_create $wire($ground_net) $vias89 [expr {([$strap xMin] + [$strap xMax]) / 2}] \
                [expr {($ground_low + $ground_high) / 2}] STRIPE
            incr total_vias
        }

        # More M5 straps of each net between core straps, with vias to the bars and stacks to M8
        set step [expr {([lindex [lsort -integer $straps5($power_net)] 1] - [lindex [lsort -integer $straps5($power_net)] 0]) / ($between + 1)}]
        foreach name [list $power_net $ground_net] {
            set centre_y [expr {$name eq $power_net ? ([$power_over yMin] + [$power_over yMax]) / 2 : ($ground_low + $ground_high) / 2}]
            set xs {}
            foreach x $straps5($name) {
                lappend xs $x
                for {set index 1} {$index <= $between} {incr index} {
                    lappend xs [expr {$x + $index * $step}] [expr {$x - $index * $step}]
                }
            }
            # Keep 0.6 um clear of the west edge, where the macro's pins are
            foreach x [lsort -integer -unique $xs] {
                if {$x < $x_min + 600 || $x > $x_max - 300} continue
                if {$x ni $straps5($name)} {
                    odb::dbSBox_create $wire($name) $m5 [expr {$x - $width / 2}] $y_min [expr {$x + $width / 2}] $y_max STRIPE
                    incr total_straps
                    dict for {y via} $bars($name) {
                        odb::dbSBox_create $wire($name) $via $x $y STRIPE
                        incr total_vias
                    }
                }
                if {$name eq $power_net && $x in $straps5($name)} continue
                foreach entry $stack($power_net) {
                    if {[lindex $entry 0] eq "via"} {
                        lassign $entry kind via dx dy
                        odb::dbSBox_create $wire($name) $via [expr {$x + $dx}] [expr {$centre_y + $dy}] STRIPE
                        incr total_vias
                    } else {
                        lassign $entry kind layer type x0 y0 x1 y1
                        odb::dbSBox_create $wire($name) $layer [expr {$x + $x0}] [expr {$centre_y + $y0}] \
                            [expr {$x + $x1}] [expr {$centre_y + $y1}] $type
                    }
                }
            }
        }
    }
    puts "tag straps: $total_straps M5 straps and $total_vias vias over the $master SRAMs"

    # Nets whose routes may cross the new straps and pads: those with a route guide on M4 to M7 over
    # one of the macros
    set crossing {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {M4 M5 M6 M7}} continue
            set guide_box [$guide getBox]
            foreach area $areas {
                lassign $area x_min y_min x_max y_max
                if {[$guide_box xMax] < $x_min || [$guide_box xMin] > $x_max} continue
                if {[$guide_box yMax] < $y_min || [$guide_box yMin] > $y_max} continue
                dict set crossing [$net getName] $net
            }
        }
    }
    puts "tag straps: [dict size $crossing] nets have routes over the $master SRAMs"
    return [dict values $crossing]
}
