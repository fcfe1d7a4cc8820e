# CLOCKS

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# cfg_clk keeps the outside divider's delay of 0 to 50 ps behind clk while shifting,
# carried as in func mode.
set_clock_latency -source 25 [get_clocks cfg_clk]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 65
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 33
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 65
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 33

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both SRAM types have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE

# scan_en is left free and timed as an input at the shift period, so that its tree to
# every scan flop and every clock gate's test enable is checked here.

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set configuration_clock [at_mean_arrival cfg_clk]

# Ports on clk, scan chains 0 to 14 among them
set chain_inputs {}
set chain_outputs {}
for {set scan_chain 0} {$scan_chain < 15} {incr scan_chain} {
    lappend chain_inputs "scan_in\[$scan_chain\]"
    lappend chain_outputs "scan_out\[$scan_chain\]"
}
set timed_inputs [get_ports [concat {ld*_valid ld*_lq_index ld*_addr ld*_mask fwd*_ready} \
    {sta_valid sta_sq_index sta_addr sta_mask std_valid std_sq_index std_data std_mask} \
    {disp_valid disp_slot_valid disp_slot_store disp_row disp_slot_column disp_slot_rob_tag disp_resp_ready} \
    {ret_valid ret_loads ret_stores ret_squash ret_squash_lq_index ret_squash_sq_index flush_ready drain_ready} \
    rst_n scan_en $chain_inputs]]
set timed_outputs [get_ports [concat {ld*_ready fwd*_valid fwd*_lq_index fwd*_data fwd*_mask fwd*_replay} \
    {sta_ready std_ready} \
    {disp_ready disp_resp_valid disp_resp_slot_index disp_resp_wait disp_resp_wait_sq_index} \
    {ret_ready ret_load_limit flush_valid flush_rob_tag flush_lq_index drain_valid drain_addr drain_data drain_mask} \
    $chain_outputs]]
set_input_delay {*}$core_clock -max 5000 $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max 5000 $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# Ports on cfg_clk: AXI4-Lite, its reset and scan chain 15
set timed_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready cfg_rst_n scan_in[15]}]
set timed_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp scan_out[15]}]
set_input_delay {*}$configuration_clock -max 5000 $timed_inputs
set_input_delay {*}$configuration_clock -min 0 $timed_inputs
set_output_delay {*}$configuration_clock -max 5000 $timed_outputs
set_output_delay {*}$configuration_clock -min 0 $timed_outputs

# Leave no variables behind, because the flow reads this file into its own session.
unset core_clock configuration_clock timed_inputs timed_outputs chain_inputs chain_outputs scan_chain
