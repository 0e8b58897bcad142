# Top, slices isolated

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_csr -period 8000 [get_ports clk_csr]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 240 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The response buffer SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# Hold test off: scan multiplexers pass functional data, and the clamps follow isolate alone
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Slices off: the clamp enables come from synchronised isolate bits, which case analysis can't
# reach through the flops, so the clamps' own enable pins are held. Every slice output is then
# clamped (idle to 1, all else to 0), and every valid and ready into a slice is held low.
set_case_analysis 0 [get_pins {u_clamps*/g_clamp*.u_and/B}]
set_case_analysis 0 [get_pins {u_clamps*/g_gate*.u_and/B}]
set_case_analysis 1 [get_pins {u_clamps*/u_idle/B}]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set csr [at_mean_arrival clk_csr]

# Host side: the CXL controller is across the die
set host_inputs [get_ports {host_wr_valid host_wr_id* host_wr_addr* host_wr_tag* host_wr_data*
                            host_rd_valid host_rd_id* host_rd_addr* host_rd_tag* host_rsp_ready host_cpl_ready}]
set host_outputs [get_ports {host_wr_ready host_rd_ready host_rsp_valid host_rsp_id* host_rsp_data* host_rsp_tag*
                             host_rsp_status* host_cpl_valid host_cpl_id*}]
set_input_delay {*}$core -max 550 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 550 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# Memory side, four subchannels
set memory_inputs [get_ports {mem*_cmd_ready mem*_wpull_valid mem*_wpull_slot* mem*_wdata_ready
                              mem*_rdata_valid mem*_rdata_data* mem*_rdata_slot* mem*_rdata_last}]
set memory_outputs [get_ports {mem*_cmd_valid mem*_cmd_write mem*_cmd_addr* mem*_cmd_slot* mem*_wpull_ready
                               mem*_wdata_valid mem*_wdata_data* mem*_wdata_last mem*_rdata_ready}]
set_input_delay {*}$core -max 450 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 450 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$csr -max 3600 $csr_inputs
set_input_delay {*}$csr -min 0 $csr_inputs
set_output_delay {*}$csr -max 3600 $csr_outputs
set_output_delay {*}$csr -min 0 $csr_outputs

# Test ports: chain 8 shifts on clk_csr, the other 40 chains on clk_core. Shift data means nothing
# in this mode, so the scan ports carry only a token outside budget here; the shift mode gives
# them theirs.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
    if {$chain != 8} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max 100 [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core -min 0 [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$csr -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$csr -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$csr -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$csr -min 0 [get_ports {scan_out[8]}]

# The resets are asynchronous at the pins and pass reset synchronisers: bound the delay to them, no hold check
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$csr 0 [get_ports rst_csr_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_csr_n]
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]

# clk_core and clk_csr are asynchronous. Control bits cross through two-flop synchronisers and the
# counter copies under a toggle handshake, so each crossing is bounded to one core period, with no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
