# Slice settings: scan

# Scan
set scan_enable_net scan_en
set test_ports {scan_en}
set scan_exempt {}
set scan_chains {clk_core 8 0}
set scan_band_height 1.08
set scan_sync_first {*_sync.meta*}
set scan_sync_second {.meta .q}
set scan_block_chains {}
