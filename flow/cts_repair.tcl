source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(TCX_CONSTRAINTS)
source [file join [file dirname [info script]] shift_hold.sdc]
estimate_parasitics -placement

# register file clocks
# The macros must keep the hold floor of 15 ps at every corner, so their
# clock pins lead the mean register arrival at FF, where hold binds. Reads
# gain the lead and writes lose it, about 1.8 times as much at SS. Each macro
# aims at the middle of its group's window.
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

proc tcx_sampled_mean { scene } {
  set total 0.0
  set count 0
  foreach pin $::tcx_mean_sample {
    set arrival [tcx_clock_arrival $pin clk $scene]
    if { $arrival != "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $total / $count }]
}

proc tcx_worst_excess { buffers slow_mean { skip "" } } {
  set worst -1e9
  foreach inst_name [dict keys $buffers] {
    if { $inst_name == $skip } {
      continue
    }
    set excess [tcx_macro_excess $inst_name $slow_mean]
    if { $excess > $worst } {
      set worst $excess
    }
  }
  return $worst
}

# tree nets shared with each group's registers
# A feed must lie on the clock path of a register that writes or reads the
# group, so that the common path keeps its derate credit. The registers of
# a group are the start points of its inputs and the end points of its
# outputs, and every tree net above their clock pins qualifies.
proc tcx_clock_ancestors { net } {
  set found {}
  while { $net != "NULL" && ![dict exists $found [$net getName]] } {
    dict set found [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        set input $iterm
        break
      }
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return [dict keys $found]
}

set group_nets {}
dict for {inst_name pins} $macros {
  regexp {^(u_[^.]+)\.} $inst_name -> group
  set inputs {}
  set outputs {}
  foreach pin [tcx_macro_data_pins $inst_name] {
    if { [get_property $pin direction] == "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set ends [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
  foreach pin $ends {
    if { [catch { get_cells -of_objects $pin } cell] || [llength $cell] != 1 } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
      continue
    }
    set leaf [[$clock_iterm getNet] getName]
    if { [dict exists $group_nets $group $leaf] } {
      continue
    }
    foreach name [tcx_clock_ancestors [$clock_iterm getNet]] {
      dict set group_nets $group $name 1
    }
  }
}
set shared_tree {}
foreach candidate $tree {
  foreach group [dict keys $group_nets] {
    if { [dict exists $group_nets $group [[lindex $candidate 0] getName]] } {
      dict lappend shared_tree $group $candidate
    }
  }
}
foreach group [dict keys $group_nets] {
  puts [format "tcx clock: %s, %d of %d tree nets shared with its registers" $group \
    [llength [dict get $shared_tree $group]] [llength $tree]]
}

# Feeds within 60 um of a macro's buffers are tried, or the three nearest,
# because a long feed wire slows its whole branch. Each macro in turn keeps
# the feed that leaves it deepest inside its window, judged by its own hold
# slack at both corners and its lead at SS. Macros share feeds, so two more
# passes revisit those under 5 ps inside. Up to five further passes take a
# macro still outside to the eight nearest feeds at any distance, the tree's
# root nets included, and to every feed behind one or two stages, since
# those few early nets lie far from the macros at the die's corners, and to
# nets up to 25 ps later than the aim, since the trials are measured. There a
# feed is taken only if it leaves every other macro 5 ps inside its window or
# no worse than before, against the mean as that feed leaves it, because a
# feed that suits one macro can load a branch that others hang on. A feed
# takes at most three macros directly: in R009 twelve piled onto one leaf
# net, which then came too late for four of them. Behind a stage a macro
# loads the feed with one small input only, and a feed takes at most six
# macros in all. The later passes allow four and twelve, since every trial
# there is measured against the other macros. The trim below can delay a
# macro's clock by up to about 10 ps, so a lead that far over the high side
# counts as inside.
proc tcx_feed_miss { inst_name slow_mean } {
  lassign [tcx_macro_margins $inst_name $slow_mean] low high
  return [expr { -min($low, $high + 10.0) }]
}

set feeds {}
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set mean [tcx_mean_arrival clk fast]
  set slow_mean [tcx_mean_arrival clk slow]
  if { $pass > 1 } {
    puts [format "tcx clock: pass %d, worst macro %.1f ps outside its window at its start" $pass \
      [tcx_worst_excess $buffers $slow_mean]]
  }
  if { $pass <= 3 } {
    set reach 60.0
    set nearest 3
    set early 90.0
    set late 0.0
    set direct_cap 3
    set total_cap 6
  } else {
    if { [tcx_worst_excess $buffers $slow_mean] < -5.0 } {
      break
    }
    set reach 0.0
    set nearest 8
    set early 150.0
    set late 25.0
    set direct_cap 4
    set total_cap 12
  }
  dict for {inst_name inst_buffers} $buffers {
    if { $pass > 1 && [tcx_macro_excess $inst_name $slow_mean] <= -5.0 } {
      continue
    }
    set target [expr { $mean - [tcx_macro_aim $inst_name $mean $slow_mean] }]
    regexp {^(u_[^.]+)\.} $inst_name -> group
    set stage [dict get $stages $inst_name]
    lassign [[lindex $inst_buffers 0] getLocation] bx by
    # A shallow tree can leave no net in the range, which then widens by
    # steps of 60 ps toward the root, and then by steps of 25 ps the other
    # way.
    set near {}
    foreach {wider later} {0 0 60 0 120 0 120 25 120 50 120 100} {
      foreach candidate [dict get $shared_tree $group] {
        lassign $candidate net arrival x y
        set distance [expr { (abs($x - $bx) + abs($y - $by)) / double($dbu) }]
        set reach_back [expr { $early + $wider }]
        set reach_on [expr { $late + $later }]
        if { $arrival >= $target - $reach_back && $arrival <= $target + $reach_on - 10.0 } {
          lappend near [list $net 1 $distance]
        }
        if { $arrival >= $target - $reach_back - 30.0 && $arrival <= $target + $reach_on - 35.0 } {
          lappend near [list $net 2 $distance]
        }
        if { $arrival >= $target - $reach_back - 60.0 && $arrival <= $target + $reach_on - 60.0 } {
          lappend near [list $net 3 $distance]
        }
      }
      if { [llength $near] > 0 } {
        break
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
    # Where every candidate is full, the nearest are tried all the same.
    foreach capped {1 0} {
      foreach candidate [lsort -real -index 2 $near] {
        set name [[lindex $candidate 0] getName]
        set direct [expr { [dict exists $sharing $name] ? [dict get $sharing $name] : 0 }]
        set behind [expr { [dict exists $staged $name] ? [dict get $staged $name] : 0 }]
        if { $capped && (([lindex $candidate 1] == 1 && $direct >= $direct_cap) || $direct + $behind >= $total_cap) } {
          continue
        }
        if { [lindex $candidate 2] <= $reach || [llength $trials] < $nearest
             || ($pass > 3 && [lindex $candidate 1] > 1) } {
          lappend trials [lrange $candidate 0 1]
        }
      }
      if { [llength $trials] > 0 } {
        break
      }
    }
    set best ""
    set others_limit 0.0
    foreach trial $trials {
      tcx_connect_feed $inst_buffers $stage {*}$trial
      estimate_parasitics -placement
      if { $pass > 3 } {
        set trial_mean [tcx_sampled_mean slow]
        set miss [tcx_feed_miss $inst_name $trial_mean]
        set others [tcx_worst_excess $buffers $trial_mean $inst_name]
        if { $best == "" } {
          set others_limit [expr { max($others, -5.0) }]
        } elseif { $others > $others_limit } {
          continue
        }
      } else {
        set miss [tcx_feed_miss $inst_name $slow_mean]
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
# Each macro's clock buffers, then its stages, are resized to the sizes that
# leave it deepest inside its window. Larger ones take a few picoseconds off
# a branch that lags, smaller ones add to one that leads too far.
set buffer_sizes {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2}
set stage_sizes {BUFx12f BUFx8 BUFx6f BUFx4f BUFx3 BUFx2}
set slow_mean [tcx_mean_arrival clk slow]
proc tcx_trim_inside { inst_name slow_mean } {
  estimate_parasitics -placement
  lassign [tcx_macro_margins $inst_name $slow_mean] low high
  return [expr { min($low, $high) }]
}
dict for {inst_name inst_buffers} $buffers {
  lassign [tcx_macro_margins $inst_name $slow_mean] low high
  if { abs($low - $high) < 2.0 } {
    continue
  }
  set depth [lindex [dict get $feeds $inst_name] 1]
  set inst_stages [lrange [dict get $stages $inst_name] 0 [expr { $depth - 2 }]]
  set best [list [[[lindex $inst_buffers 0] getMaster] getName] [tcx_trim_inside $inst_name $slow_mean]]
  foreach size $buffer_sizes {
    foreach buffer $inst_buffers {
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    }
    set inside [tcx_trim_inside $inst_name $slow_mean]
    if { $inside > [lindex $best 1] } {
      set best [list ${size}_ASAP7_75t_R $inside]
    }
  }
  foreach buffer $inst_buffers {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  set buffer_size [lindex $best 0]
  set stage_size none
  if { [llength $inst_stages] > 0 } {
    set best [list [[[lindex $inst_stages 0] getMaster] getName] [tcx_trim_inside $inst_name $slow_mean]]
    foreach size $stage_sizes {
      foreach stage $inst_stages {
        $stage swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
      }
      set inside [tcx_trim_inside $inst_name $slow_mean]
      if { $inside > [lindex $best 1] } {
        set best [list ${size}_ASAP7_75t_R $inside]
      }
    }
    foreach stage $inst_stages {
      $stage swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    set stage_size [lindex $best 0]
  }
  puts [format "tcx clock: %-44s trimmed to %s stages and %s buffers, %.1f ps inside" $inst_name \
    [regsub {_ASAP7.*} $stage_size {}] [regsub {_ASAP7.*} $buffer_size {}] [lindex $best 1]]
}
estimate_parasitics -placement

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

# register file windows again, with setup on their own pins
set ::tcx_macro_check_repaired 1
source [file join [file dirname [info script]] macro_clock_check.tcl]

set ::tcx_stage cts
source [file join [file dirname [info script]] timing_summary.tcl]

# the stage's report and metrics again, now after repair
report_metrics 4 "cts final"
