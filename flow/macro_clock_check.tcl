source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] macro_windows.tcl]

# Every register file must keep the hold floor on its own pins at FF and at
# SS, and lead the mean register arrival by at most the high end at SS and
# its allowance. Once the stage's repair has run, the floor is the goal with
# its margin, and setup on its own pins at SS, which the high end stands for,
# must keep the repair's margin, or the group's own bar where that is lower.
# A miss is reported for each register file and the run goes on, so that a
# layout outside its windows still reaches routing and is measured; the
# routed check (make check-macro-window) judges the final layout. Its bad
# cases set ::tcx_macro_check_stops, so that a miss stops the session.
set check_repaired [expr { [info exists ::tcx_macro_check_repaired] && $::tcx_macro_check_repaired }]
set check_hold_floor [expr { $check_repaired ? $::tcx_macro_hold_floor : $::tcx_macro_hold_start }]
set check_setup_floor [expr { [info exists ::env(SETUP_SLACK_MARGIN)] ? double($::env(SETUP_SLACK_MARGIN)) : 40.0 }]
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
      set check_ahead($scene) ""
      continue
    }
    set check_ahead($scene) [expr { $check_mean($scene) - ([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0 }]
    set check_hold($scene) [tcx_macro_scene_slack $name min $scene]
    append line [format " %s lead %.1f hold %s" $scene $check_ahead($scene) \
      [expr { $check_hold($scene) == "" ? "none" : [format %.1f $check_hold($scene)] }]]
  }
  if { $check_ahead(fast) == "" || $check_ahead(slow) == "" } {
    puts $line
    continue
  }
  if { abs($check_ahead(fast)) > 1.0 } {
    append line [format " ratio %.2f" [expr { $check_ahead(slow) / $check_ahead(fast) }]]
  }
  if { $check_repaired } {
    set check_setup [tcx_macro_scene_slack $name max slow]
    append line [format " setup %s" [expr { $check_setup == "" ? "none" : [format %.1f $check_setup] }]]
    set check_setup_bar [expr { min($check_setup_floor, [tcx_macro_setup_bar $name]) }]
    if { $check_setup == "" || $check_setup < $check_setup_bar } {
      lappend check_misses [format "%s has %s ps of setup at SS on its own pins, under %.0f" $name $check_setup $check_setup_bar]
    }
  }
  puts "$line ps"
  foreach scene {fast slow} corner {FF SS} {
    if { $check_hold($scene) == "" || $check_hold($scene) < $check_hold_floor } {
      lappend check_misses [format "%s has %s ps of hold at %s on its own pins, under %.0f" $name \
        [expr { $check_hold($scene) == "" ? "no path" : [format %.1f $check_hold($scene)] }] $corner $check_hold_floor]
    }
  }
  set check_high [expr { [tcx_macro_high $name] + $::tcx_macro_lead_allowance }]
  if { !$check_repaired && $check_ahead(slow) > $check_high } {
    lappend check_misses [format "%s leads by %.1f ps at SS, over %.0f" $name $check_ahead(slow) $check_high]
  }
}
foreach miss $check_misses {
  puts "tcx clock: $miss"
}
if { [llength $check_misses] > 0 && [info exists ::tcx_macro_check_stops] && $::tcx_macro_check_stops } {
  error [format "%d register files are clocked outside their windows" [llength $check_misses]]
} elseif { [llength $check_misses] > 0 } {
  puts [format "tcx clock: %d misses of the register file windows %s; the run goes on to routing" \
    [llength $check_misses] [expr { $check_repaired ? "after the repair" : "before the repair" }]]
} else {
  puts [format "tcx clock: every register file within its window %s" \
    [expr { $check_repaired ? "after the repair" : "before the repair" }]]
}
