source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] macro_windows.tcl]

# Every register file's clock pins must lead the mean register arrival by
# at least the low end of its group's window at FF and at most the high end
# at SS.
foreach scene {slow fast} {
  set check_mean($scene) [tcx_mean_arrival clk $scene]
}
set check_misses {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set line [format "tcx clock: %-44s" $name]
  foreach scene {fast slow} {
    set arrivals {}
    foreach pin {rclk wclk} {
      lappend arrivals [tcx_clock_arrival [get_pins $name/$pin] clk $scene]
    }
    if { "" in $arrivals } {
      lappend check_misses "$name is not clocked by clk"
      set ahead($scene) ""
      continue
    }
    set ahead($scene) [expr { $check_mean($scene) - ([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0 }]
    append line [format " %s %.1f" $scene $ahead($scene)]
  }
  puts "$line ps ahead"
  lassign [tcx_macro_window $name] low high
  if { $ahead(fast) != "" && $ahead(fast) < $low } {
    lappend check_misses [format "%s leads by %.1f ps at FF, under %.0f" $name $ahead(fast) $low]
  }
  if { $ahead(slow) != "" && $ahead(slow) > $high } {
    lappend check_misses [format "%s leads by %.1f ps at SS, over %.0f" $name $ahead(slow) $high]
  }
}
foreach miss $check_misses {
  puts "tcx clock: $miss"
}
if { [llength $check_misses] > 0 } {
  error [format "%d register files are clocked outside their windows" [llength $check_misses]]
}
