# Slice settings: power grid

# Strap pitches. The 18 nm rails drop most of the slice's share: a clock buffer's 20 uA over
# 2.5 um of rail costs 1.4 mV. The M5 straps therefore stand 2.7 um apart, so that no cell lies
# more than 1.35 um of rail from a via stack.
set sram_strap_pitch 1.08
set rail_strap_pitch 2.7
set strap_pitch 5.4
