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
