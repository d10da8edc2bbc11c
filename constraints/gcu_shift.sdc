create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have only a typical view, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional ports
# While shifting, the functional ports only need to stay constrained. Each gets the scan
# ports' budget, a fifth of the period.
set inputs [get_ports {cmd_valid cmd_data[*] smem_rd_req_ready smem_rd_rsp_valid smem_rd_rsp_data[*]
  smem_wr_ready l1_req_ready l1_rsp_valid l1_rsp_tag[*] l1_rsp_half l1_rsp_err l1_rsp_data[*] bar_ready}]
set outputs [get_ports {cmd_credit smem_rd_req_valid smem_rd_req_addr[*] smem_wr_valid smem_wr_addr[*]
  smem_wr_data[*] smem_wr_be[*] l1_req_valid l1_req_addr[*] l1_req_tag[*] l1_rsp_ready
  bar_valid bar_addr[*] bar_bytes[*] bar_err}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# reset
# rst_n is asynchronous to the SM and enters a two-flop synchronizer, so it is bounded
# to its first stage within 1 ns, as in functional mode, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# scan_en is no constant here. It falls after the last shift edge and must settle at every SE
# pin and clock gate before the capture edge, and rise again after it, so its tree is timed for
# setup and hold at the shift period with the scan ports' budget.
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
