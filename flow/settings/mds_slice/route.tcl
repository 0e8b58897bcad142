# Slice settings: routing

# Routing
set detail_route_threads 8
set route_overflow_limit 200
set route_setup_limit -50
set route_end_iteration 64
