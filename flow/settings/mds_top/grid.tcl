# Top settings: power grid

# Straps. The pitches and widths follow from the drop budget in the specification's power grid
# section.
set strap_pitch 2.7
set upper_width 2.0
set upper_spacing 1.0
set slice_strap_pitch 5.4

# Bumps: on the specification's 50 um pitch, centred on the die, fed into the M9 straps
set bump_pitch 50.0
set bump_edge 25.0
set bump_layer M9

# Over the 64x28s, three M5 straps of each net go between each pair of the core's, with an M8 strap of
# VSS (flow/tag_grid.tcl). With two, the 64x28s 16 um higher in the band read 2.016% of VDD drop. They stand in the grid from the start, so the placement, tree and routes
# are made around them. In release 1.2 they were added after routing, because the tree of that
# release moved with the placement that they changed (flow runs top-34 and top-35).
set tag_strap_sram fakeram7_64x28
set tag_straps_between 3
