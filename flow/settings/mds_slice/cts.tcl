# Slice settings: clock tree

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_sink_slew 60
set sram_leaf_buffer {}
set cts_setup_margin 0
# The hold margin leaves room for the top, where flat timing reads hold inside a block a few
# picoseconds worse than the block alone, and for the sign-off's own extraction
set cts_hold_margin 20

# The SRAMs hang on the nearest register leaf net itself
set sram_clock_level 0
