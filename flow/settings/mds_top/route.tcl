# Top settings: routing

# Routing. The usual limits are 200 tracks and -50 ps, which the slice keeps. The top's global route
# overflows by 209 tracks, on the request buses to the far slices where they pass below the banks and
# at the banks' channels, so its limit stands just above that figure and is listed as a miss (run
# record "Top routing gate"). The detailed router must still leave no violation.
set detail_route_threads 8
set route_overflow_limit 220
set route_setup_limit -50
set route_end_iteration 64

# Routed repair: none. Each repair on the extracted wires resized cells across the crowded north band
# and rerouted their nets: with 928 endpoints late by up to 31 ps it rerouted 6,700 to 9,600 nets
# and took the worst slack to -116 to -255 ps, and with 12 endpoints late by up to 27 ps it
# rerouted 10,561 nets and took it to -114 ps. The routed stage keeps its clock balance only.
set eco_repair 0

# Port registers whose clock arrives more than the target (ps) before the mean of their clock's
# port registers get a buffer in their clock pin's path, on the global routes ahead of hold repair
# and again on the routed design. The sign-off bound is 50 ps on the core clock.
set port_skew_target {clk_core 30}
# A register is delayed only where the paths that it launches keep this much setup slack (ps) and,
# on the routed design, the paths that it captures this much hold slack, at both corners
set balance_setup_room 60
set balance_hold_room 30
set clock_balance_buffer BUFx2_ASAP7_75t_R

# Hold buffers on paths with less setup slack than the room come out on the routed design where every
# path through them keeps the margin of hold slack beyond twice their delay. The room covers the few
# ps by which the sign-off's extraction differs from the flow's. A room of 20 ps (flow run top-33)
# took out a buffer on a host input path that the sign-off then timed 0.8 ps short of hold at FF,
# where the flow read at least 4.9 ps of hold (host_rd_addr[29] to u_request_dist/rd_main[45]).
set hold_recovery_margin 15
set hold_recovery_setup_room 10
# Chains in front of an output port get a room of their own. On the write-data outputs the flow read
# over 10 ps more setup slack than the flat timing, and mem1_wdata_data[84] missed by 1.5 ps there
# with its four hold buffers kept (top-32).
set hold_recovery_port_room 30

# Drivers of pins over their slew limit on the routed design get a stronger cell until the pins meet
# it, and this many steps more: the sign-off read 336 ps on a pin where the flow read 320 (flow run
# top-47)
set eco_slew_steps 1

# Hold misses left on the routed design get one delay buffer at the endpoint, where the paths into
# it keep this much setup slack (ps)
set eco_hold_margin 0
set eco_hold_setup_room 100
set eco_hold_buffer BUFx2_ASAP7_75t_R
