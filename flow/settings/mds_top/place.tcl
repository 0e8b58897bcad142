# Top settings: placement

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
