# The grade's periods in ps: 1000 and 4000 for the 1.0 GHz grade (tcx), 909
# and 3636 for the 1.1 GHz grade (tcx_g11), where the ring is timed at the
# four core periods that the bench gives it (Design specification, section
# Grades). Every reader of this file sets both; none is assumed.
foreach grade_period {TCX_CLK_PS TCX_RING_PS} {
    if {![info exists ::env($grade_period)]} {
        error "constraints: $grade_period is not set, so the grade is unknown"
    }
}
set clk_period $::env(TCX_CLK_PS)
set ring_period $::env(TCX_RING_PS)

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# test controls
# scan_en is 0 in normal operation, so scan flops load their D pins and
# every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
# scan_mode is 0 in normal operation, so both reset synchronizers drive the
# internal resets
set_case_analysis 0 [get_ports scan_mode]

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

# ingress
set ingress [get_ports {ing_valid[*] ing_client[*] ing_block[*]}]
set_input_delay {*}$core -max 400 $ingress
set_input_delay {*}$core -min 0 $ingress

# egress
set egress [get_ports {egr_valid egr_block[*] egr_crc[*] egr_client[*] egr_last}]
set_output_delay {*}$core -max 500 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 450 [get_ports egr_credit]
set_input_delay {*}$core -min 0 [get_ports egr_credit]

# control ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 1800 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1800 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains
# the tester ties scan_in low in normal operation
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out is held low by scan_en outside shift, so it needs no output delay here

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous and reach only the first stage of
# their two-flop synchronizers, so only that delay is bounded
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous and every crossing ends in a synchronizer
# or a held handshake word, so the path is bounded to one clk period. The
# largest ring_clk period rests on that bound for core ready (Design
# specification, section Resets).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound towards the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# an asynchronous capture has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same towards the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
