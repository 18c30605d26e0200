# arrival of a clock's rising edge at a pin, midway between early and late,
# as the port budgets take it; empty when the clock does not reach the pin
proc tcx_clock_arrival { pin clock scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if { $name == $clock } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return ""
}

# mean arrival at the rising-edge registers of a clock, clock gates and
# register files left out, as the port budgets count it
proc tcx_mean_arrival { clock scene } {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] || [string match fakeregfile* $cell] } {
      continue
    }
    set arrival [tcx_clock_arrival $pin $clock $scene]
    if { $arrival != "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register reached by $clock"
  }
  return [expr { $total / $count }]
}
