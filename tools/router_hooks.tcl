# hold repair
# Without -hold_missed_only the router's hold repair also pads ends that
# already meet the hold margin: in R014 it added 802 buffers for 3 ends
# under the margin, and with the option it resized 3 cells.
set ::tcx_hold_repair_options {-hold_missed_only}

# The platform bars the HB delay cells with every xp cell. Hold repair gets
# them back, since one delay cell does the work of several buffers.
proc ::tcx_free_delay_cells { } {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# The stock stage after global routing calls the repair helper without
# arguments, so the helper passes the options on.
if { [info commands ::tcx_stock_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::tcx_stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::tcx_free_delay_cells
    ::tcx_stock_repair_timing_helper {*}$::tcx_hold_repair_options {*}$args
  }
}
