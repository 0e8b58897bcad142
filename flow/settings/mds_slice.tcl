# Slice settings

# Synthesis. The groups of the syndrome and encoder matrices stay apart too, so that no XOR is
# shared between groups and each group's trees can stand beside its own inputs.
set synth_keep {wq encoder syndrome matrix_part read_context kes chien_forney corrector rq slice_ctrl}
set synth_blocks {}
set synth_resets {rst_n}

# Floorplan
set utilisation 0.48
set aspect_ratio 1.4
set core_margin 1.08

# Macros: instances found by master and a regular expression on the name
set macro_halo 2.0
set column_top_gap 12.0
set column_gap 1.08
set write_column {fakeram7_64x256 {^u_wq/}}
set write_tag {fakeram7_64x21 {^u_wq/}}
set read_column {fakeram7_64x256 {^u_rq/}}
set read_status {fakeram7_64x21 {^u_rq/}}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_groups {
    north {0.00 0.50} {wr_valid wr_ready wr_id wr_addr wr_tag wr_data}
    north {0.50 0.56} {clk_core rst_n ecc_enable scan_en scan_in scan_out}
    north {0.56 0.64} {rd_valid rd_ready rd_id rd_addr rd_tag idle ev_corrected ev_uncorrectable ev_tag_mismatch}
    north {0.64 1.00} {rsp_valid rsp_ready rsp_last rsp_id rsp_tag rsp_status rsp_data}
    south {0.00 0.45} {wpull_valid wpull_ready wpull_slot wdata_valid wdata_ready wdata_last wdata_data}
    south {0.45 0.55} {cmd_valid cmd_ready cmd_write cmd_slot cmd_addr}
    south {0.55 1.00} {rdata_valid rdata_ready rdata_last rdata_slot rdata_data}
}

# Power grid
set sram_strap_pitch 1.08
set power_net VDDS
set ground_net VSS
set strap_pitch 5.4

# Taps
set tap_distance 25

# Scan
set scan_enable_net scan_en
set test_ports {scan_en}
set scan_exempt {}
set scan_chains {clk_core 8 0}
set scan_band_height 1.08
set scan_sync_first {*_sync.meta*}
set scan_sync_second {.meta .q}
set scan_block_chains {}

# Placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.62
set route_adjustment 0.25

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

# Routing
set detail_route_threads 8
set route_overflow_limit 200
set route_setup_limit -50
set route_end_iteration 64

# Fill: the rows of each threshold flavour take that flavour's fillers
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
