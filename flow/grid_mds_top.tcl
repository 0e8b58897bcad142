# Top grid: rails on M1 and M2, straps on M5, M8 and M9, and M7 over the slices

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $slice_power_net -inst_pattern {^u_slice\d$} -pin_pattern {^VDDS$} -power
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $slice_power_net

# Cells: M5 straps carry the rails up to M8. The M8 and M9 straps are as wide as the layers allow,
# and the M9 straps also carry the slice supply.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3 -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing 1.0 -pitch $upper_pitch -offset 2.0 \
    -nets [list $power_net $ground_net]
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing 1.0 -pitch $upper_pitch -offset 2.0 \
    -nets [list $power_net $ground_net $slice_power_net $ground_net]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# At most six rows of cuts, so that the M6 pads of the stacks stay within the 640 nm that the deck
# allows across M6's direction
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their own M8 straps, joined to the M6 pins by M7 straps, since M6 and M8 both run east to west
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_block \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.8 -pitch $slice_strap_pitch -offset 2.0 \
    -nets [list $slice_power_net $ground_net]
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.0 -pitch $upper_pitch -offset 2.0 \
    -nets [list $slice_power_net $ground_net]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply bars meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_64x28} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
