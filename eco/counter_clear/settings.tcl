# Counter-clear ECO settings

# The register block's fence, which the new cells join
set eco_fence csr

# Hold margin of the repair (ps): the few ps by which the sign-off's extraction can differ from the
# router's own
set eco_hold_margin 5
