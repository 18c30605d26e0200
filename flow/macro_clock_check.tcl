source [file join [file dirname [info script]] clock_arrival.tcl]

# register file clock lead
# Every register file's clock pins must lead the mean register arrival at
# FF by the lead of the clock plan, within the tolerance.
if { ![info exists ::tcx_macro_lead] } {
  set ::tcx_macro_lead 50.0
}
if { ![info exists ::tcx_macro_tolerance] } {
  set ::tcx_macro_tolerance 35.0
}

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
  if { $ahead(fast) != "" && abs($ahead(fast) - $::tcx_macro_lead) > $::tcx_macro_tolerance } {
    lappend check_misses [format "%s leads by %.1f ps at FF" $name $ahead(fast)]
  }
}
foreach miss $check_misses {
  puts "tcx clock: $miss"
}
if { [llength $check_misses] > 0 } {
  error [format "%d register files are clocked outside %.0f +- %.0f ps ahead at FF" \
    [llength $check_misses] $::tcx_macro_lead $::tcx_macro_tolerance]
}
