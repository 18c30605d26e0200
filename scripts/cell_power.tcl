proc fail_power { message } {
  puts "POWER FAIL: $message"
  exit 1
}

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST_IN)
link_design tcx
read_sdc $::env(SDC_IN)
if { $::env(SPEF_IN) != "" } {
  read_spef $::env(SPEF_IN)
  set parasitics "extracted, $::env(SPEF_IN)"
} else {
  set parasitics "none, pin capacitance only"
}

# every pin must take its activity from the simulation
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_IN)
set annotation [file rootname $::env(RESULT_OUT)].annotation
report_activity_annotation > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if { ![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated] } {
  fail_power "unparsed activity annotation in $annotation"
}
if { $annotated == 0 || $unannotated != 0 } {
  fail_power "$annotated pins annotated from $::env(VCD_IN), $unannotated without activity"
}

report_power

# standard cells alone, the register files left out
set power [sta::design_power [sta::cmd_scene]]
if { [llength $power] < 20 } {
  fail_power "unexpected power result '$power'"
}
set total [lindex $power 3]
set macros [lindex $power 19]
set cells [expr { $total - $macros }]
if { ![string is double -strict $cells] || $cells <= 0.0 } {
  fail_power "standard-cell power '$cells' from total '$total' and macros '$macros'"
}

set channel [open $::env(RESULT_OUT) w]
puts $channel "standard_cell_watts $cells"
puts $channel "macro_watts $macros"
puts $channel "annotated_pins $annotated"
puts $channel "netlist $::env(NETLIST_IN)"
puts $channel "parasitics $parasitics"
puts $channel "activity $::env(VCD_IN)"
close $channel
puts [format "power: standard cells %.3f mW, register files %.3f mW, %d pins annotated, parasitics %s" \
  [expr { $cells * 1e3 }] [expr { $macros * 1e3 }] $annotated $parasitics]
exit 0
