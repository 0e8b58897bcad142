# Power intent of mds_top
upf_version 2.1
set_design_top mds_top

# Domains: the top always on, the four slices on a rail that the board switches off
create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDDS -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE -function {power VDDS} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_SLICE -handle PD_SLICE.primary

# Supply states. VDDS is switched off-chip, so the design holds no power switch.
add_power_state SS_TOP -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state SS_SLICE -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
                         -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}
add_power_state PD_TOP -state RUN {-logic_expr {SS_TOP == ON}}
add_power_state PD_SLICE -state RUN {-logic_expr {SS_SLICE == ON}} \
                         -state DOWN {-logic_expr {SS_SLICE == OFF}}

# Isolation. Every slice output is clamped in PD_TOP by an ordinary AND or OR gate that the RTL
# instantiates (u_clamps0 to u_clamps3, enabled by the core-clock copy of the isolate bit, or on the
# command and write data channels by their open flops, while test_mode is low), because the kit has
# no isolation cell. No tool may insert another.
set_isolation slice_outputs -domain PD_SLICE -applies_to outputs -no_isolation

# The slice inputs are driven from PD_TOP, which stays on, and need no isolation
set_isolation slice_inputs -domain PD_SLICE -applies_to inputs -no_isolation
