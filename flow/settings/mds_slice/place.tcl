# Slice settings: placement

# Placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.62
set route_adjustment 0.25
