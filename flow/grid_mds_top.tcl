# Top grid: rails on M1 and M2, straps on M5, M7 over the slices, M8 and M9

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $slice_power_net -inst_pattern {^u_slice\d$} -pin_pattern {^VDDS$} -power
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $slice_power_net

# Find the rows that the slices span and the core around them
set slice_low ""
set slice_high ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_block} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / 1000.0}]
    set high [expr {[$box yMax] / 1000.0}]
    if {$slice_low eq "" || $low < $slice_low} { set slice_low $low }
    if {$slice_high eq "" || $high > $slice_high} { set slice_high $high }
}
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / 1000.0}]
set core_high [expr {[$core yMax] / 1000.0}]

# Cells: rails on M1 and M2, and M5 straps 2.7 um apart, which carry the rails up to M8. Over the
# SRAMs the same straps meet the macros' M4 supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3 -nets [list $power_net $ground_net]

# M8 and M9 carry no signals, so their straps are as wide as the deck allows (2 um), at its 1 um
# spacing for wide metal. M8 runs east to west, so its nets follow the rows: the top's supply and
# ground across the south band and the north band, and over the slices mostly the slices' supply
# and ground, with one strap in eight of the top's supply for the channels between the slices. In
# the north band a pair of straps stands every 12 um only, because each M5 strap meets each M8 strap
# of its net in a stack whose M6 pad blocks M6 tracks, and M6 carries the band's buses. Pairs every
# 6 um overflowed the band's M6 by 1,000 to 1,900 tracks at global route.
set upper_step [expr {$upper_width + $upper_spacing}]
set south_sets [expr {int(($slice_low - $core_low + $upper_spacing) / (2 * $upper_step))}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch [expr {2 * $upper_step}] \
    -offset $core_low -number_of_straps $south_sets -nets [list $power_net $ground_net]
set slice_offset [expr {$slice_low + $upper_spacing / 2}]
set slice_sets [expr {round(($slice_high - $slice_low) / (8 * $upper_step))}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch [expr {8 * $upper_step}] \
    -offset $slice_offset -number_of_straps $slice_sets \
    -nets [list $slice_power_net $ground_net $slice_power_net $ground_net $slice_power_net $ground_net $power_net $ground_net]
set north_offset [expr {$slice_offset + $slice_sets * 8 * $upper_step}]
set north_sets [expr {int(($core_high - $north_offset + $upper_spacing) / (4 * $upper_step))}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$upper_spacing + $upper_step}] -pitch [expr {4 * $upper_step}] \
    -offset $north_offset -number_of_straps $north_sets -nets [list $power_net $ground_net]

# M9 runs north to south across both regions, so it carries the three nets in equal shares
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch [expr {3 * $upper_step}] \
    -offset 2.0 -nets [list $power_net $ground_net $slice_power_net]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Two rows of cuts a via: each further row widens the M6 pad of every stack by one more M6 track,
# and three rows overflowed the band's M6 by 1,000 tracks at global route
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps join their M6 pins to the M8 straps above. The halo keeps the core's M5 straps
# clear of the slice's pins along its edges; without it the router left 1,254 violations there.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_block \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.8 -pitch $slice_strap_pitch -offset 2.0 \
    -nets [list $slice_power_net $ground_net]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMs: their M4 supply bars meet the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_64x28} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

# Band M9: no cell of the north band draws the slices' supply, so above the slices the M9 straps of
# that supply go to the top's supply and ground in turn, each with a via to every M8 strap of its
# net. The top's own nets then have half the band's M9 in place of a third.
proc finish_grid {} {
    global block power_net ground_net slice_power_net slice_high upper_spacing
    set tech [ord::get_db_tech]
    set cut [expr {round($slice_high * 1000)}]
    set start [expr {$cut + round($upper_spacing * 1000)}]

    # Find each net's M8 straps, M9 straps, special wire and M8 to M9 via
    foreach name [list $power_net $ground_net $slice_power_net] {
        set net [$block findNet $name]
        set wires($name) [lindex [$net getSWires] 0]
        set straps8($name) {}
        set straps9($name) {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
                        set vias($name) $via
                        if {$name eq $slice_power_net && [lindex [$box getViaXY] 1] > $cut} {
                            error "grid: a via of $name stands above the slices"
                        }
                    }
                } elseif {[[$box getTechLayer] getName] eq "M8"} {
                    lappend straps8($name) $box
                } elseif {[[$box getTechLayer] getName] eq "M9"} {
                    lappend straps9($name) $box
                }
            }
        }
    }

    # Cut the slice supply's straps at the slices' north edge and give the rest to the top's nets
    set upper {}
    foreach box $straps9($slice_power_net) {
        if {[$box yMax] > $start} {
            lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
        }
    }
    set turn 0
    set vias_made 0
    foreach entry [lsort -integer -index 0 $upper] {
        lassign $entry x_min y_min x_max y_max box
        set layer [$box getTechLayer]
        set swire [$box getSWire]
        odb::dbSBox_destroy $box
        if {$y_min < $cut} {
            odb::dbSBox_create $swire $layer $x_min $y_min $x_max $cut STRIPE
        }
        set name [expr {$turn % 2 == 0 ? $power_net : $ground_net}]
        incr turn
        set y_low [expr {max($y_min, $start)}]
        odb::dbSBox_create $wires($name) $layer $x_min $y_low $x_max $y_max STRIPE
        set x_centre [expr {($x_min + $x_max) / 2}]
        foreach strap $straps8($name) {
            if {[$strap xMin] > $x_min || [$strap xMax] < $x_max} continue
            if {[$strap yMin] < $y_low || [$strap yMax] > $y_max} continue
            odb::dbSBox_create $wires($name) $vias($name) $x_centre [expr {([$strap yMin] + [$strap yMax]) / 2}] STRIPE
            incr vias_made
        }
    }
    puts "grid: [llength $upper] M9 straps of $slice_power_net above the slices given to $power_net and $ground_net, $vias_made vias to M8"

    # Fill the gaps between the band's M8 straps with as many more straps as the spacing allows, the
    # nets in turn. These meet M9 alone, so they carry current along the band without an M6 pad.
    set m8 [[lindex $straps8($power_net) 0] getTechLayer]
    set width [expr {[[lindex $straps8($power_net) 0] yMax] - [[lindex $straps8($power_net) 0] yMin]}]
    set spacing [expr {round($upper_spacing * 1000)}]
    set edges {}
    set x_low ""
    foreach name [list $power_net $ground_net] {
        foreach strap $straps8($name) {
            if {[$strap yMin] < $cut} continue
            lappend edges [list [$strap yMin] [$strap yMax]]
            if {$x_low eq "" || [$strap xMin] < $x_low} { set x_low [$strap xMin] }
            if {$x_low eq [$strap xMin]} { set x_high [$strap xMax] }
        }
    }
    set core [$block getCoreArea]
    lappend edges [list [$core yMax] [$core yMax]]
    set edges [lsort -integer -index 0 $edges]
    set previous $start
    set added 0
    foreach edge $edges {
        lassign $edge low high
        set count [expr {($low - $previous - $spacing) / ($width + $spacing)}]
        set first [expr {($previous + $low - $count * ($width + $spacing) + $spacing) / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$added % 2 == 0 ? $power_net : $ground_net}]
            set y_min [expr {$first + $index * ($width + $spacing)}]
            set y_min [expr {$y_min - $y_min % 2}]
            odb::dbSBox_create $wires($name) $m8 $x_low $y_min $x_high [expr {$y_min + $width}] STRIPE
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                    if {[$box yMin] > $y_min || [$box yMax] < $y_min + $width} continue
                    odb::dbSBox_create $wires($name) $vias($name) [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {$y_min + $width / 2}] STRIPE
                    incr vias_made
                }
            }
            incr added
        }
        set previous [expr {max($previous, $high)}]
    }
    puts "grid: $added M8 straps added between the band's pairs, joined to M9"

    # Pins: every M9 strap of each net, as the grid stage gives them
    foreach name [list $power_net $ground_net $slice_power_net] {
        set net [$block findNet $name]
        set term [$block findBTerm $name]
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $term]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        $pin setPlacementStatus FIRM
    }
}
