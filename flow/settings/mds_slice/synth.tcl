# Slice settings: synthesis

# Synthesis. The groups of the syndrome and encoder matrices stay apart too, so that no XOR is
# shared between groups and each group's trees can stand beside its own inputs.
set synth_keep {wq encoder syndrome matrix_part read_context kes chien_forney corrector rq slice_ctrl}
set synth_blocks {}
set synth_resets {rst_n}
