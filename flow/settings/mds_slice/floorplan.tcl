# Slice settings: floorplan, macros, pins and taps

# Supplies
set power_net VDDS
set ground_net VSS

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

# Taps
set tap_distance 25
