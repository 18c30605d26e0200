# hold repair
# Without -hold_missed_only the router's hold repair also pads ends that
# already meet the hold margin: in R014 it added 802 buffers for 3 ends
# under the margin, and with the option it resized 3 cells.
set ::tcx_hold_repair_options {-hold_missed_only}

# The stock stage after global routing calls the repair helper without
# arguments, so the helper passes the options on.
if { [info commands ::tcx_stock_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::tcx_stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::tcx_stock_repair_timing_helper {*}$::tcx_hold_repair_options {*}$args
  }
}
