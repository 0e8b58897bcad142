# Top settings: clock tree

# Clock tree. The slices' clock pins carry the slice's insertion delay from its timing model, and
# the tree balances them against the top's own registers.
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_sink_slew 60
set sram_leaf_buffer {BUFx16f_ASAP7_75t_R}
set cts_setup_margin 0
set cts_hold_margin 10

# The SRAMs hang on the net one buffer above the nearest register leaf, so that their clock comes
# about 25 ps (FF) to 40 ps (SS) before the registers'. Their inputs need 50 ps of hold, and on the
# leaf itself each took about five hold buffers: 5,389 of the 9,421 after the tree stood in the
# banks' channels.
set sram_clock_level 1
