source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(TCX_CONSTRAINTS)
source [file join [file dirname [info script]] shift_hold.sdc]
estimate_parasitics -placement

# register file clocks
# The macros need 50 ps of hold at every corner, so their clock pins lead
# the mean register arrival at FF, where hold binds. Reads gain the lead and
# writes lose it, about 1.8 times as much at SS. Each macro aims at the
# middle of its group's window.
source [file join [file dirname [info script]] macro_windows.tcl]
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
# 2 um clear of the macro's corner, where its pin wires turn. One or two
# stage buffers per macro can go in front of the two, because the tree's
# levels lie about 25 ps apart at FF and some windows fall between them.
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
  set pair {}
  foreach suffix {a b} {
    set stage [odb::dbInst_create $block $stage_master "macro_clock_stage_${index}_$suffix"]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_stage_net_${index}_$suffix"]
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
    lappend pair $stage
  }
  dict set stages $inst_name $pair
}
global_connect
detailed_placement

proc tcx_connect_feed { buffers stages net depth } {
  foreach stage $stages {
    set stage_input [$stage findITerm A]
    if { [$stage_input getNet] != "NULL" } {
      $stage_input disconnect
    }
  }
  foreach stage [lrange [lreverse $stages] end-[expr { $depth - 2 }] end] {
    [$stage findITerm A] connect $net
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

proc tcx_worst_excess { buffers mean { skip "" } } {
  set worst -1e9
  foreach inst_name [dict keys $buffers] {
    if { $inst_name == $skip } {
      continue
    }
    set excess [tcx_macro_excess $inst_name [tcx_macro_ahead $inst_name $mean fast]]
    if { $excess > $worst } {
      set worst $excess
    }
  }
  return $worst
}

# Feeds within 60 um of a macro's buffers are tried, or the three nearest,
# because a long feed wire slows its whole branch. Each macro in turn keeps
# the feed that comes nearest the middle of its window. Macros share feeds,
# so two more passes revisit those that have drifted by over 5 ps. Up to
# five further passes take a macro still 10 ps or more off to the eight
# nearest feeds at any distance, the tree's root nets included, and to every
# feed behind one or two stages, since those few early nets lie far from
# the macros at the die's corners. There a feed
# is taken only if it leaves every other macro 5 ps inside its window or no
# worse than before, against the mean as that
# feed leaves it, because a feed that suits one macro can load a branch that
# others hang on. A feed takes at most three macros directly: in R009
# twelve piled onto one leaf net, which then came too late for four of them.
# Behind a stage a macro loads the feed with one small input only, and a
# feed takes at most six macros in all.
# The trim below can only delay a macro's clock, by resizing its buffers,
# so a feed that leaves the macro up to 10 ps early counts as exact.
proc tcx_feed_miss { ahead lead } {
  if { $ahead >= $lead } {
    return [expr { max(0.0, $ahead - $lead - 10.0) }]
  }
  return [expr { $lead - $ahead }]
}

set feeds {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set mean [tcx_mean_arrival clk fast]
  if { $pass > 1 } {
    puts [format "tcx clock: pass %d, worst lead %.1f ps outside its window at its start" $pass \
      [tcx_worst_excess $buffers $mean]]
  }
  if { $pass <= 3 } {
    set reach 60.0
    set nearest 3
    set off 5.0
    set early 90.0
  } else {
    if { [tcx_worst_excess $buffers $mean] < -5.0 } {
      break
    }
    set reach 0.0
    set nearest 8
    set off 10.0
    set early 150.0
  }
  dict for {inst_name inst_buffers} $buffers {
    set lead [tcx_macro_target $inst_name]
    set target [expr { $mean - $lead }]
    if { $pass > 1 && abs([tcx_macro_ahead $inst_name $mean fast] - $lead) < $off } {
      continue
    }
    set stage [dict get $stages $inst_name]
    lassign [[lindex $inst_buffers 0] getLocation] bx by
    # A shallow tree can leave no net in the window, which then widens by
    # steps of 60 ps toward the root.
    set near {}
    for { set wider 0.0 } { [llength $near] == 0 && $wider <= 120.0 } { set wider [expr { $wider + 60.0 }] } {
      foreach candidate $tree {
        lassign $candidate net arrival x y
        set distance [expr { (abs($x - $bx) + abs($y - $by)) / double($dbu) }]
        set reach_back [expr { $early + $wider }]
        if { $arrival >= $target - $reach_back && $arrival <= $target - 10.0 } {
          lappend near [list $net 1 $distance]
        }
        if { $arrival >= $target - $reach_back - 30.0 && $arrival <= $target - 35.0 } {
          lappend near [list $net 2 $distance]
        }
        if { $arrival >= $target - $reach_back - 60.0 && $arrival <= $target - 60.0 } {
          lappend near [list $net 3 $distance]
        }
      }
    }
    set sharing {}
    set staged {}
    dict for {other feed} $feeds {
      if { $other == $inst_name } {
        continue
      }
      if { [lindex $feed 1] == 1 } {
        dict incr sharing [[lindex $feed 0] getName]
      } else {
        dict incr staged [[lindex $feed 0] getName]
      }
    }
    set trials {}
    if { $pass > 3 && [dict exists $feeds $inst_name] } {
      lappend trials [dict get $feeds $inst_name]
    }
    foreach candidate [lsort -real -index 2 $near] {
      set name [[lindex $candidate 0] getName]
      set direct [expr { [dict exists $sharing $name] ? [dict get $sharing $name] : 0 }]
      set behind [expr { [dict exists $staged $name] ? [dict get $staged $name] : 0 }]
      if { ([lindex $candidate 1] == 1 && $direct >= 3) || $direct + $behind >= 6 } {
        continue
      }
      if { [lindex $candidate 2] <= $reach || [llength $trials] < $nearest
           || ($pass > 3 && [lindex $candidate 1] > 1) } {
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
        set miss [tcx_feed_miss [tcx_macro_ahead $inst_name $trial_mean fast] $lead]
        set others [tcx_worst_excess $buffers $trial_mean $inst_name]
        if { $best == "" } {
          set others_limit [expr { max($others, -5.0) }]
        } elseif { $others > $others_limit } {
          continue
        }
      } else {
        set miss [tcx_feed_miss [tcx_macro_ahead $inst_name $mean fast] $lead]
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

# trim
# Each macro's clock buffers, and its stages, are resized to the sizes
# whose lead comes nearest the middle of its window. Smaller buffers are
# slower, so this can only take away lead.
set buffer_sizes {BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2}
set stage_sizes {BUFx4f BUFx3 BUFx2}
set mean [tcx_mean_arrival clk fast]
dict for {inst_name inst_buffers} $buffers {
  set lead [tcx_macro_target $inst_name]
  if { [tcx_macro_ahead $inst_name $mean fast] < $lead + 2.0 } {
    continue
  }
  set depth [lindex [dict get $feeds $inst_name] 1]
  set inst_stages [lrange [dict get $stages $inst_name] 0 [expr { $depth - 2 }]]
  set best ""
  foreach stage_size [expr { [llength $inst_stages] ? $stage_sizes : {BUFx4f} }] {
    foreach buffer_size $buffer_sizes {
      foreach stage $inst_stages {
        $stage swapMaster [[ord::get_db] findMaster ${stage_size}_ASAP7_75t_R]
      }
      foreach buffer $inst_buffers {
        $buffer swapMaster [[ord::get_db] findMaster ${buffer_size}_ASAP7_75t_R]
      }
      estimate_parasitics -placement
      set miss [expr { abs([tcx_macro_ahead $inst_name $mean fast] - $lead) }]
      if { $best == "" || $miss < [lindex $best 2] } {
        set best [list $stage_size $buffer_size $miss]
      }
    }
  }
  lassign $best stage_size buffer_size
  foreach stage $inst_stages {
    $stage swapMaster [[ord::get_db] findMaster ${stage_size}_ASAP7_75t_R]
  }
  foreach buffer $inst_buffers {
    $buffer swapMaster [[ord::get_db] findMaster ${buffer_size}_ASAP7_75t_R]
  }
  puts [format "tcx clock: %-44s trimmed to %s stages and %s buffers" $inst_name $stage_size $buffer_size]
}

# stages left out are removed, and what stays is kept from later repair
dict for {inst_name inst_buffers} $buffers {
  set depth [lindex [dict get $feeds $inst_name] 1]
  foreach stage [dict get $stages $inst_name] used [list [expr { $depth >= 2 }] [expr { $depth == 3 }]] {
    if { $used } {
      set_dont_touch [$stage getName]
      continue
    }
    set net [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
  foreach buffer $inst_buffers {
    set_dont_touch [$buffer getName]
  }
}
detailed_placement
estimate_parasitics -placement

dict for {inst_name feed} $feeds {
  lassign $feed net depth
  puts [format "tcx clock: %-44s %d stage(s) from %s" $inst_name $depth [$net getName]]
}
source [file join [file dirname [info script]] macro_clock_check.tcl]

# scan chains again, by leaf net of the tree
source [file join [file dirname [info script]] scan_restitch.tcl]

# setup and hold repair behind the tree, with the router's own options
source $::env(TCX_ROUTER_HOOKS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::tcx_stage cts
source [file join [file dirname [info script]] timing_summary.tcl]

# the stage's report and metrics again, now after repair
report_metrics 4 "cts final"
