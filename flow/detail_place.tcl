set failures {}
if { [catch { check_placement -verbose -report_file_name [file join $::env(REPORTS_DIR) 3_5_check_placement.rpt] } message] } {
  lappend failures "check_placement: $message"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -error_file [file join $::env(REPORTS_DIR) 3_5_grid_$net_name.rpt] } message] } {
    lappend failures "power grid $net_name: $message"
  }
}
foreach failure $failures {
  puts "tcx check: $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] detailed placement checks failed"
}
puts "tcx check: placement legal, supplies connected"
