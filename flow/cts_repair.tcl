source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(TCX_CONSTRAINTS)
source [file join [file dirname [info script]] shift_hold.sdc]
estimate_parasitics -placement

# register file clocks
# The macros need 50 ps of hold at every corner, so their clock pins are
# set about 50 ps ahead of the mean register arrival at FF, where hold
# binds. Reads gain that lead and writes lose it, about twice as much at SS.
# The feed search reaches a lead within 35 ps of that on every macro, not
# always within 20 or 30 (R009), and hold repair makes up the rest; leads
# of 6 to 30 ps put about 280 macro inputs behind hold buffers in R003.
set lead 50.0
set ::tcx_macro_lead $lead
set ::tcx_macro_tolerance 35.0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set stage_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
set core [$block getCoreArea]
set core_mid_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# tree nets, those behind an even number of inverters only
set roots {}
foreach entry $::tcx_macro_clocks {
  dict set roots [lindex $entry 2] 1
}
set tree {}
set queue {}
foreach name [dict keys $roots] {
  lappend queue [list [$block findNet $name] 0]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  set driver [$net getFirstOutput]
  if { !$inverted && $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    lassign [[$driver getInst] getLocation] x y
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [tcx_clock_arrival $pin clk fast]
    if { $arrival != "" } {
      lappend tree [list $net $arrival $x $y]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      set output [[$iterm getInst] getFirstOutput]
      lappend queue [list [$output getNet] [expr { $inverted ^ [string match INV* $master] }]]
    }
  }
}
puts "tcx clock: [llength $tree] buffered nets of the register tree"

# Each clock pin gets a buffer of its own at the mouth of its channel, since
# the pins of a north macro sit 26 um into the channel. The buffers stand
# 2 um clear of the macro's corner, where its pin wires turn. A third buffer
# per macro can go in front of the two, because the tree's levels lie about
# 25 ps apart at FF.
set macros {}
foreach entry $::tcx_macro_clocks {
  lassign $entry inst_name pin
  dict lappend macros $inst_name $pin
}
set index 0
set buffers {}
set stages {}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  foreach pin $pins {
    set pin_box [[$inst findITerm $pin] getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    if { $x < ([$box xMin] + [$box xMax]) / 2 } {
      set x [expr { $x - round(2.0 * $dbu) }]
    } else {
      set x [expr { $x + round(2.0 * $dbu) }]
    }
    if { [$box yMin] > $core_mid_y } {
      set y [expr { [$box yMin] - round((2.0 + $row_height) * $dbu) }]
    } else {
      set y [expr { [$box yMax] + round(2.0 * $dbu) }]
    }
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin] connect $net
    dict lappend buffers $inst_name $buffer
    incr index
  }
  set stage [odb::dbInst_create $block $stage_master "macro_clock_stage_$index"]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_stage_net_$index"]
  $net setSigType CLOCK
  [$stage findITerm Y] connect $net
  dict set stages $inst_name $stage
}
global_connect
detailed_placement

proc tcx_connect_feed { buffers stage net depth } {
  set stage_input [$stage findITerm A]
  if { [$stage_input getNet] != "NULL" } {
    $stage_input disconnect
  }
  if { $depth == 2 } {
    $stage_input connect $net
    set net [[$stage findITerm Y] getNet]
  }
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      $input disconnect
    }
    $input connect $net
  }
}

proc tcx_macro_ahead { inst_name mean scene } {
  set rclk [tcx_clock_arrival [get_pins $inst_name/rclk] clk $scene]
  set wclk [tcx_clock_arrival [get_pins $inst_name/wclk] clk $scene]
  return [expr { $mean - ($rclk + $wclk) / 2.0 }]
}

# mean arrival over every sixteenth register, for the many trials below
set ::tcx_mean_sample {}
set index 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] || [string match fakeregfile* $cell] } {
    continue
  }
  if { [incr index] % 16 == 0 } {
    lappend ::tcx_mean_sample $pin
  }
}

proc tcx_sampled_mean { } {
  set total 0.0
  set count 0
  foreach pin $::tcx_mean_sample {
    set arrival [tcx_clock_arrival $pin clk fast]
    if { $arrival != "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $total / $count }]
}

proc tcx_worst_miss { buffers mean lead { skip "" } } {
  set worst 0.0
  foreach inst_name [dict keys $buffers] {
    if { $inst_name == $skip } {
      continue
    }
    set miss [expr { abs([tcx_macro_ahead $inst_name $mean fast] - $lead) }]
    if { $miss > $worst } {
      set worst $miss
    }
  }
  return $worst
}

# Feeds within 60 um of a macro's buffers are tried, or the three nearest,
# because a long feed wire slows its whole branch. Each macro in turn keeps
# the feed that comes nearest the lead. Macros share feeds, so two more
# passes revisit those that have drifted by over 5 ps. Up to five further
# passes take a macro still 10 ps or more off to the eight nearest feeds at
# any distance, the tree's root nets included. There a feed is taken only if it leaves every other macro
# within the tolerance or no worse than before, against the mean as that
# feed leaves it, because a feed that suits one macro can load a branch that
# others hang on. A feed takes at most three macros: in R009 twelve piled
# onto one leaf net, which then came too late for four of them.
set feeds {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set mean [tcx_mean_arrival clk fast]
  set target [expr { $mean - $lead }]
  if { $pass > 1 } {
    puts [format "tcx clock: pass %d, worst lead miss %.1f ps at its start" $pass [tcx_worst_miss $buffers $mean $lead]]
  }
  if { $pass <= 3 } {
    set reach 60.0
    set nearest 3
    set off 5.0
    set early 90.0
  } else {
    if { [tcx_worst_miss $buffers $mean $lead] < $::tcx_macro_tolerance - 5.0 } {
      break
    }
    set reach 0.0
    set nearest 8
    set off 10.0
    set early 150.0
  }
  dict for {inst_name inst_buffers} $buffers {
    if { $pass > 1 && abs([tcx_macro_ahead $inst_name $mean fast] - $lead) < $off } {
      continue
    }
    set stage [dict get $stages $inst_name]
    lassign [[lindex $inst_buffers 0] getLocation] bx by
    set near {}
    foreach candidate $tree {
      lassign $candidate net arrival x y
      set distance [expr { (abs($x - $bx) + abs($y - $by)) / double($dbu) }]
      if { $arrival >= $target - $early && $arrival <= $target - 10.0 } {
        lappend near [list $net 1 $distance]
      }
      if { $arrival >= $target - $early - 30.0 && $arrival <= $target - 35.0 } {
        lappend near [list $net 2 $distance]
      }
    }
    set sharing {}
    dict for {other feed} $feeds {
      if { $other != $inst_name } {
        dict incr sharing [[lindex $feed 0] getName]
      }
    }
    set trials {}
    if { $pass > 3 && [dict exists $feeds $inst_name] } {
      lappend trials [dict get $feeds $inst_name]
    }
    foreach candidate [lsort -real -index 2 $near] {
      set name [[lindex $candidate 0] getName]
      if { [dict exists $sharing $name] && [dict get $sharing $name] >= 3 } {
        continue
      }
      if { [lindex $candidate 2] <= $reach || [llength $trials] < $nearest } {
        lappend trials [lrange $candidate 0 1]
      }
    }
    set best ""
    set others_limit 0.0
    foreach trial $trials {
      tcx_connect_feed $inst_buffers $stage {*}$trial
      estimate_parasitics -placement
      if { $pass > 3 } {
        set trial_mean [tcx_sampled_mean]
        set miss [expr { abs([tcx_macro_ahead $inst_name $trial_mean fast] - $lead) }]
        set others [tcx_worst_miss $buffers $trial_mean $lead $inst_name]
        if { $best == "" } {
          set others_limit [expr { max($others, $::tcx_macro_tolerance - 5.0) }]
        } elseif { $others > $others_limit } {
          continue
        }
      } else {
        set miss [expr { abs([tcx_macro_ahead $inst_name $mean fast] - $lead) }]
      }
      if { $best == "" || $miss < [lindex $best 2] } {
        set best [concat $trial $miss]
      }
    }
    if { $best == "" } {
      error "$inst_name: no tree net to feed its clock buffers"
    }
    tcx_connect_feed $inst_buffers $stage {*}[lrange $best 0 1]
    estimate_parasitics -placement
    dict set feeds $inst_name [lrange $best 0 1]
  }
}

# stages left out are removed, and what stays is kept from later repair
dict for {inst_name inst_buffers} $buffers {
  set stage [dict get $stages $inst_name]
  if { [lindex [dict get $feeds $inst_name] 1] == 1 } {
    set net [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  } else {
    set_dont_touch [$stage getName]
  }
  foreach buffer $inst_buffers {
    set_dont_touch [$buffer getName]
  }
}
estimate_parasitics -placement

dict for {inst_name feed} $feeds {
  lassign $feed net depth
  puts [format "tcx clock: %-44s %d stage(s) from %s" $inst_name $depth [$net getName]]
}
source [file join [file dirname [info script]] macro_clock_check.tcl]

# setup and hold repair behind the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::tcx_stage cts
source [file join [file dirname [info script]] timing_summary.tcl]

# the stage's report and metrics again, now after repair
report_metrics 4 "cts final"
