# scan paths
# The constraints of normal operation hold scan_en and scan_in at 0, so the
# flow would time the scan inputs of the flops by the arcs of normal
# operation and never see the paths from the scan inputs. Here scan_en is
# left free, so that hold on every SI pin is repaired by the worse of its
# arcs, and the scan inputs get the shift mode's minimum input delay of 0 ns
# from the mean clock arrival, less 25 ps. Their setup is left to the shift
# mode's own timing at 10 ns.
# The first flop of a chain can sit on a gated branch whose routed clock
# came out 26 ps later than its estimate (R008), which the repair margin of
# the other paths does not cover, hence the 25 ps.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk] -min -25 $scan_core
set_input_delay {*}[at_mean_arrival ring_clk] -min -25 [get_ports {scan_in[7]}]

# register file pins
# Extraction took 10 to 15 ps of hold from the estimate on 5% of the register
# file data pins, mostly in their own clock arrival (R011), so their clock
# pins carry 10 ps more hold uncertainty in repair.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] \
  -filter "name == rclk || name == wclk"]
