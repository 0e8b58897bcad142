# Slice, functional mode

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21}]

# Hold scan shift off: the scan multiplexers pass functional data in this mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Top side: requests, drain, status and the slice controls, all from or to top flops. The top's
# wires to the farthest slice take most of the cycle, so the slice keeps the request and response
# registers beside their pins. The drain ready and the controls keep the wider budget, because the
# ready reaches the load enables of the drain register directly.
set top_inputs [get_ports {wr_valid wr_id* wr_addr* wr_tag* wr_data* rd_valid rd_id* rd_addr* rd_tag*}]
set top_controls [get_ports {rsp_ready ecc_enable rst_n}]
set top_outputs [get_ports {wr_ready rd_ready rsp_valid rsp_last rsp_data* rsp_id* rsp_tag* rsp_status* idle ev_*}]
set_input_delay {*}$core -max 600 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_input_delay {*}$core -max 400 $top_controls
set_input_delay {*}$core -min 0 $top_controls
set_output_delay {*}$core -max 600 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Memory side: the top adds a clamp or gate and a port buffer to the memory side's 450 ps
set memory_inputs [get_ports {cmd_ready wpull_valid wpull_slot* wdata_ready rdata_valid rdata_data* rdata_slot* rdata_last}]
set memory_outputs [get_ports {cmd_valid cmd_write cmd_addr* cmd_slot* wpull_ready wdata_valid wdata_data* wdata_last rdata_ready}]
set_input_delay {*}$core -max 570 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 570 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Test ports, on the top side's budget, since each chain ends on a flop
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
