# The grade's core period in ps bounds the crossings and the resets as in
# normal operation: 1000 for tcx, 909 for tcx_g11 (Design specification,
# section Grades). Every reader of this file sets it; none is assumed.
if {![info exists ::env(TCX_CLK_PS)]} {
    error "constraints: TCX_CLK_PS is not set, so the grade is unknown"
}
set clk_period $::env(TCX_CLK_PS)

# clocks
# the tester drives both clocks at 10 ns, each shifting its own chains
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# test controls
# scan_en is 1 while shifting, so scan flops load their SI pins and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan_mode is 1 in test, which holds both internal resets inactive
set_case_analysis 1 [get_ports scan_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ports on clk: ingress, egress and chains 0 to 6
set core_inputs [get_ports {ing_valid[*] ing_client[*] ing_block[*] egr_credit
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {egr_valid egr_block[*] egr_crc[*] egr_client[*] egr_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on ring_clk: control ring and chain 7
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n still reach the synchronizers' first stages while
# scan_mode holds the internal resets, so only that delay is bounded
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# the chains never cross between clk and ring_clk, and the functional
# crossings keep their bound of one clk period from normal operation
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound towards the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# an asynchronous capture has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same towards the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
