# Top settings: scan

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
