# Top settings

# Synthesis
set synth_keep {request_dist response_merge response_bank csr iso_clamps slice_clock reset_sync}
set synth_blocks {mds_slice}
set synth_resets {rst_core_n rst_csr_n}

# Floorplan
set core_margin 1.08
set west_margin 2.0
set slice_gap 12.0
set south_band 12.0
set east_strip 44.0
set pll_size 40.0
set keep_out_layers {M1 M2 M3 M4 M5 M6 M7}
set csr_width 40.0

# Register block at the west end of the north band. Its synchronisers stay inside, since the clamps
# and clock gates take their enables from copies beside each slice.
set csr_cells {^u_csr/}

# North band: nets across its worst cut, and the share of M4 and M6 tracks that they may take
set host_response_bits 540
set band_track_share 0.6

# Macros: instances found by master and a regular expression on the name. Each bank stands 4 um
# above its slice, its two 64x256 facing a channel that holds the bank's registers.
set macro_halo 2.0
set bank_gap 4.0
set bank_channel 24.0
set slice_block mds_slice
set slices {mds_slice {^u_slice\d$}}
set bank_data {fakeram7_64x256 {g_bank\[%d\]\.u_bank/u_half}}
set bank_tag {fakeram7_64x28 {g_bank\[%d\]\.u_bank/u_meta}}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_groups {
    north {0.25 0.41} {host_wr_valid host_wr_ready host_wr_id host_wr_addr host_wr_tag host_wr_data}
    north {0.41 0.45} {host_rd_valid host_rd_ready host_rd_id host_rd_addr host_rd_tag host_cpl_valid host_cpl_ready host_cpl_id}
    north {0.45 0.46} {clk_core}
    north {0.46 0.60} {host_rsp_id host_rsp_tag host_rsp_status host_rsp_data[0:255] host_rsp_valid host_rsp_ready host_rsp_data[256:511]}
    south {slice0 0.00 0.45} {mem0_wpull_* mem0_wdata_*}
    south {slice0 0.45 0.55} {mem0_cmd_*}
    south {slice0 0.55 1.00} {mem0_rdata_*}
    south {slice1 0.00 0.45} {mem1_wpull_* mem1_wdata_*}
    south {slice1 0.45 0.55} {mem1_cmd_*}
    south {slice1 0.55 1.00} {mem1_rdata_*}
    south {slice2 0.00 0.45} {mem2_wpull_* mem2_wdata_*}
    south {slice2 0.45 0.55} {mem2_cmd_*}
    south {slice2 0.55 1.00} {mem2_rdata_*}
    south {slice3 0.00 0.45} {mem3_wpull_* mem3_wdata_*}
    south {slice3 0.45 0.55} {mem3_cmd_*}
    south {slice3 0.55 1.00} {mem3_rdata_*}
    west {0.72 0.98} {clk_csr rst_csr_n csr_* rst_core_n test_mode scan_en scan_in scan_out}
}

# Power grid
set power_net VDD
set ground_net VSS
set slice_power_net VDDS
set strap_pitch 10.8
set upper_pitch 20.0
set upper_width 2.0
set slice_strap_pitch 10.8

# Taps
set tap_distance 25

# Scan
set scan_enable_net scan_en
set test_ports {scan_en test_mode}
set scan_exempt {u_core_reset/* u_csr_reset/*}

# Eight chains on the core clock and one on the register clock, on ports 0 to 8. Ports 9 to 40
# carry the slices' chains, eight a slice in instance order.
set scan_chains {clk_core 8 0 clk_csr 1 8}
set scan_band_height 2.16
set scan_sync_first {*_sync.meta*}
set scan_sync_second {.meta .q}
set scan_block_chains [list {^u_slice\d$} 9 $::env(BUILD_DIR)/mds_slice/scan_chains.txt]

# Placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.60
set route_adjustment 0.25

# The top's wires across the north band run up to 500 um, and the slew repair alone leaves them
# with weak repeaters, so placement ends with a setup repair. The repair leaves the isolation
# clamps and gates as instantiated, because the UPF and the isolation mode name them.
set place_repair_setup 1
set kept_cells {u_clamps*/g_*.u_and u_clamps*/u_idle}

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

# Routing. The first full pass routes the top however its global route ends, so that every class
# of miss is seen at sign-off; the usual limits are 200 tracks and -50 ps.
set detail_route_threads 8
set route_overflow_limit 5000
set route_setup_limit -500
set route_end_iteration 64

# Routed repair: none. Each repair on the extracted wires rerouted 6,700 to 9,600 nets of the
# crowded north band, and the new wires took the worst setup slack from -31 ps to -116 to -255 ps.
set eco_repair 0

# Fill: the rows of each threshold flavour take that flavour's fillers
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Bumps: on the specification's 50 um pitch, centred on the die, fed into the M9 straps
set bump_pitch 50.0
set bump_edge 25.0
set bump_layer M9
