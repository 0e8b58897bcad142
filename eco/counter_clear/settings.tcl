# Counter-clear ECO settings

# The register block's fence, which the new cells join
set eco_fence csr

# Hold margin of the repair (ps): the few ps by which the sign-off's extraction can differ from the
# router's own
set eco_hold_margin 5

# Hold repair: a delay buffer at each failing endpoint a round, at most this many rounds
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_rounds 6
