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
