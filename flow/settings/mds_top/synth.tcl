# Top settings: synthesis

# Synthesis
set synth_keep {request_dist response_merge response_bank csr iso_clamps slice_clock reset_sync}
set synth_blocks {mds_slice}
set synth_resets {rst_core_n rst_csr_n}
