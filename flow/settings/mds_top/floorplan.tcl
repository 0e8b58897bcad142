# Top settings: floorplan, macros, pins and taps

# Supplies
set power_net VDD
set ground_net VSS
set slice_power_net VDDS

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

# Macros: instances found by master and a regular expression on the name. Each bank's two 64x256
# face a channel that holds the bank's registers. The banks stand 16 um above their slices, so that
# the write and read request buses on their way to the far slices pass below them on M2, M4 and M6,
# where over the SRAMs only M6 is free. The gap also puts an M8 strap of each rail over every 64x28.
set macro_halo 2.0
set bank_gap 16.0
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

# Taps
set tap_distance 25
