# LEVELS
# The block is closed at two speed grades from these constraints: the
# 800 MHz level ancona_lsq and the 900 MHz grade ancona_lsq_g900. The
# compact derivative ancona_lsq_compact, the 800 MHz block in a smaller
# outline, takes the 800 MHz level's values exactly. The environment
# variable LSQ_LEVEL names the level, and each level takes its clock
# periods and port budgets, in ps, from this table. Every budget is the
# same share of its clock's period at every level, rounded up to the ps:
# load issue and forward results 65%, store address, store data and drain
# 44.8%, retire and flush 54.4%, dispatch, resets and scan 50%, AXI4-Lite
# 50% of cfg_clk.
set level_values [dict create \
    ancona_lsq      {clk 1250 cfg_clk 2500 load 810 store 560 retire 680 rest 625 axi 1250} \
    ancona_lsq_g900 {clk 1111 cfg_clk 2222 load 723 store 498 retire 605 rest 556 axi 1111}]
dict set level_values ancona_lsq_compact [dict get $level_values ancona_lsq]
set level [dict get $level_values $::env(LSQ_LEVEL)]

# CLOCKS

create_clock -name clk -period [dict get $level clk] [get_ports clk]
create_clock -name cfg_clk -period [dict get $level cfg_clk] [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# cfg_clk is divided from clk outside the block and reaches its pin 0 to 50 ps after clk.
# The window's middle is carried as source latency and its half width as uncertainty
# between the clocks. As a source latency window it also lay between a cfg_clk port and
# its own registers, where the divider's delay is common to both ends.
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

# Functional mode holds scan shift off, which also leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set configuration_clock [at_mean_arrival cfg_clk]

# Load issue and forward results
set timed_inputs [get_ports {ld*_valid ld*_lq_index ld*_addr ld*_mask fwd*_ready}]
set timed_outputs [get_ports {ld*_ready fwd*_valid fwd*_lq_index fwd*_data fwd*_mask fwd*_replay}]
set_input_delay {*}$core_clock -max [dict get $level load] $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max [dict get $level load] $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# Store address and store data
set timed_inputs [get_ports {sta_valid sta_sq_index sta_addr sta_mask std_valid std_sq_index std_data std_mask}]
set timed_outputs [get_ports {sta_ready std_ready}]
set_input_delay {*}$core_clock -max [dict get $level store] $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max [dict get $level store] $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# Dispatch and its response
set timed_inputs [get_ports {disp_valid disp_slot_valid disp_slot_store disp_row disp_slot_column disp_slot_rob_tag disp_resp_ready}]
set timed_outputs [get_ports {disp_ready disp_resp_valid disp_resp_slot_index disp_resp_wait disp_resp_wait_sq_index}]
set_input_delay {*}$core_clock -max [dict get $level rest] $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max [dict get $level rest] $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# Retire and flush
set timed_inputs [get_ports {ret_valid ret_loads ret_stores ret_squash ret_squash_lq_index ret_squash_sq_index flush_ready}]
set timed_outputs [get_ports {ret_ready ret_load_limit flush_valid flush_rob_tag flush_lq_index}]
set_input_delay {*}$core_clock -max [dict get $level retire] $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max [dict get $level retire] $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# Drain
set timed_inputs [get_ports drain_ready]
set timed_outputs [get_ports {drain_valid drain_addr drain_data drain_mask}]
set_input_delay {*}$core_clock -max [dict get $level store] $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max [dict get $level store] $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# AXI4-Lite, on cfg_clk
set timed_inputs [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set timed_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$configuration_clock -max [dict get $level axi] $timed_inputs
set_input_delay {*}$configuration_clock -min 0 $timed_inputs
set_output_delay {*}$configuration_clock -max [dict get $level axi] $timed_outputs
set_output_delay {*}$configuration_clock -min 0 $timed_outputs

# Resets and scan chains 0 to 14 on clk
set chain_inputs {}
set chain_outputs {}
for {set scan_chain 0} {$scan_chain < 15} {incr scan_chain} {
    lappend chain_inputs "scan_in\[$scan_chain\]"
    lappend chain_outputs "scan_out\[$scan_chain\]"
}
set timed_inputs [get_ports [concat rst_n scan_en $chain_inputs]]
set timed_outputs [get_ports $chain_outputs]
set_input_delay {*}$core_clock -max [dict get $level rest] $timed_inputs
set_input_delay {*}$core_clock -min 0 $timed_inputs
set_output_delay {*}$core_clock -max [dict get $level rest] $timed_outputs
set_output_delay {*}$core_clock -min 0 $timed_outputs

# Reset and scan chain 15 on cfg_clk
set timed_inputs [get_ports {cfg_rst_n scan_in[15]}]
set timed_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$configuration_clock -max [dict get $level rest] $timed_inputs
set_input_delay {*}$configuration_clock -min 0 $timed_inputs
set_output_delay {*}$configuration_clock -max [dict get $level rest] $timed_outputs
set_output_delay {*}$configuration_clock -min 0 $timed_outputs

# Leave no variables behind, because the flow reads this file into its own session.
unset level_values level core_clock configuration_clock timed_inputs timed_outputs chain_inputs chain_outputs scan_chain
