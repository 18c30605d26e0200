source [file join [file dirname [info script]] scan_cells.tcl]

# The chains are stitched by location before the tree exists. A hop between
# flops on different leaf nets then loses the derate of the tree below their
# common pin, up to 25 ps at FF, and nearly every SI pin under the hold
# margin ends such a hop, while hops within a leaf net keep 20 ps or more.
# Each chain is therefore stitched again, one leaf net at a time. A chain
# keeps its flops, its clock and its first and last flop, so its scan_in net
# and its scan-out gate stay as they are.

set block [ord::get_db_block]
set ::tcx_scenes {fast slow}
set ::tcx_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::tcx_hop_target [expr { $::tcx_hold_margin + 5.0 }]
array unset ::tcx_credit_cache
array unset ::tcx_cost_cache

# early and late arrival of the rising clock edge at a pin
proc tcx_clock_window { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { ![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

# A tree node without an arrival in a scene gives its hops no credit, which
# only makes their hold estimate more cautious.
proc tcx_node_credit { pin scene } {
  if { [catch { tcx_clock_window $pin $scene } window] } {
    puts "tcx scan: no credit at [get_full_name $pin] in scene $scene: $window"
    return 0.0
  }
  lassign $window early late
  return [expr { $late - $early }]
}

# hold slack of every SI pin by scene, keyed by instance
proc tcx_si_slacks { names scene } {
  set pins {}
  set owner {}
  foreach name $names {
    set pin [get_pins $name/SI]
    lappend pins $pin
    dict set owner [get_full_name $pin] $name
  }
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -to $pins -scene $scene \
                      -endpoint_path_count 1 -group_path_count [llength $pins]] {
    set pin_name [get_full_name [get_property $path_end endpoint]]
    dict set slacks [dict get $owner $pin_name] [get_property $path_end slack]
  }
  return $slacks
}

proc tcx_slack { slacks scene name } {
  if { [dict exists $slacks $scene $name] } {
    return [dict get $slacks $scene $name]
  }
  return 1e9
}

proc tcx_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / [tcx_dbu] }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / [tcx_dbu] }]]
}

# chains as stitched
set chain_file [file join $::env(WORK_HOME) scan_chains.txt]
set stream [open $chain_file]
set chains {}
foreach line [split [read $stream] \n] {
  if { [regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count] } {
    dict set chains $chain [list $clock {}]
    set count_of($chain) $count
  } elseif { $line != "" } {
    set inst [$block findInst $line]
    if { $inst == "NULL" } {
      error "$chain_file lists $line, which is no instance"
    }
    dict set chains $chain [list $clock [concat [lindex [dict get $chains $chain] 1] [list $line]]]
  }
}
close $stream
dict for {chain entry} $chains {
  if { [llength [lindex $entry 1]] != $count_of($chain) } {
    error "$chain_file announces $count_of($chain) flops for chain $chain and lists [llength [lindex $entry 1]]"
  }
}

# leaf nets and the tree above them
# A hop between two leaf nets gets back the derate of the tree down to
# their last common pin, its late arrival less its early one.
set ::tcx_leaf_of {}
set parent_of {}
set ::tcx_credit {}
set ::tcx_window {}
set ::tcx_location {}
set names {}
foreach chain [dict keys $chains] {
  foreach name [lindex [dict get $chains $chain] 1] {
    lappend names $name
    set inst [$block findInst $name]
    set pin [get_pins $name/CLK]
    foreach scene $::tcx_scenes {
      dict set ::tcx_window $name $scene [tcx_clock_window $pin $scene]
    }
    dict set ::tcx_location $name [tcx_centre $inst]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      error "$name: its clock net has no driving cell"
    }
    set node [[$driver getInst] getName]/[[$driver getMTerm] getName]
    dict set ::tcx_leaf_of $name $node
    while { ![dict exists $parent_of $node] } {
      set node_inst [$block findInst [lindex [split $node /] 0]]
      foreach scene $::tcx_scenes {
        dict set ::tcx_credit $node $scene [tcx_node_credit [get_pins $node] $scene]
      }
      set input [tcx_clock_input $node_inst]
      set driver "NULL"
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set driver [[$input getNet] getFirstOutput]
      }
      if { $driver == "NULL" } {
        dict set parent_of $node ""
        break
      }
      set parent [[$driver getInst] getName]/[[$driver getMTerm] getName]
      dict set parent_of $node $parent
      set node $parent
    }
  }
}
set ::tcx_ancestors {}
foreach leaf [lsort -unique [dict values $::tcx_leaf_of]] {
  set path {}
  for { set node $leaf } { $node != "" } { set node [dict get $parent_of $node] } {
    set path [linsert $path 0 $node]
  }
  dict set ::tcx_ancestors $leaf $path
}

proc tcx_common_credit { leaf_a leaf_b scene } {
  set key $leaf_a,$leaf_b,$scene
  if { ![info exists ::tcx_credit_cache($key)] } {
    set common ""
    foreach node_a [dict get $::tcx_ancestors $leaf_a] node_b [dict get $::tcx_ancestors $leaf_b] {
      if { $node_a != $node_b } {
        break
      }
      set common $node_a
    }
    set ::tcx_credit_cache($key) [expr { $common == "" ? 0.0 : [dict get $::tcx_credit $common $scene] }]
  }
  return $::tcx_credit_cache($key)
}

# delay from a flop's clock to the SI pin it drives, less the SI hold time
# and the uncertainty, taken from its present hop
# Flops whose hop runs through buffers, and the last flop of each chain,
# take the mean of the others.
set before {}
foreach scene $::tcx_scenes {
  dict set before $scene [tcx_si_slacks $names $scene]
}
set ::tcx_reach {}
foreach scene $::tcx_scenes {
  set total 0.0
  set count 0
  dict for {chain entry} $chains {
    set order [lindex $entry 1]
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      set driver [[[[$block findInst $capture] findITerm SI] getNet] getFirstOutput]
      if { $driver == "NULL" || [[$driver getInst] getName] != $launch
           || ![dict exists $before $scene $capture] } {
        continue
      }
      set value [expr { [dict get $before $scene $capture] - [lindex [dict get $::tcx_window $launch $scene] 0] \
        + [lindex [dict get $::tcx_window $capture $scene] 1] \
        - [tcx_common_credit [dict get $::tcx_leaf_of $launch] [dict get $::tcx_leaf_of $capture] $scene] }]
      dict set ::tcx_reach $launch $scene $value
      set total [expr { $total + $value }]
      incr count
    }
  }
  set mean_reach($scene) [expr { $total / $count }]
}
foreach name $names {
  foreach scene $::tcx_scenes {
    if { ![dict exists $::tcx_reach $name $scene] } {
      dict set ::tcx_reach $name $scene $mean_reach($scene)
    }
  }
}

proc tcx_hop_forecast { launch capture } {
  set worst 1e9
  foreach scene $::tcx_scenes {
    set slack [expr { [lindex [dict get $::tcx_window $launch $scene] 0] + [dict get $::tcx_reach $launch $scene] \
      - [lindex [dict get $::tcx_window $capture $scene] 1] \
      + [tcx_common_credit [dict get $::tcx_leaf_of $launch] [dict get $::tcx_leaf_of $capture] $scene] }]
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

proc tcx_gap { from to } {
  lassign [dict get $::tcx_location $from] x1 y1
  lassign [dict get $::tcx_location $to] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}

# A hop whose forecast is under the margin costs as much as 50 um of wire,
# and one within 5 ps above it as much as 10 um, which leaves room for the
# routed estimate.
proc tcx_hop_cost { launch capture } {
  set key "$launch $capture"
  if { ![info exists ::tcx_cost_cache($key)] } {
    set cost [tcx_gap $launch $capture]
    set forecast [tcx_hop_forecast $launch $capture]
    if { $forecast < $::tcx_hold_margin } {
      set cost [expr { $cost + 50.0 }]
    } elseif { $forecast < $::tcx_hop_target } {
      set cost [expr { $cost + 10.0 }]
    }
    set ::tcx_cost_cache($key) $cost
  }
  return $::tcx_cost_cache($key)
}

# flops of one leaf net from the one given, nearest first, then shortened
# by reversing stretches
proc tcx_leaf_tour { first members } {
  set tour [list $first]
  set left [lsearch -all -inline -exact -not $members $first]
  while { [llength $left] > 0 } {
    set best ""
    foreach name $left {
      set distance [tcx_gap [lindex $tour end] $name]
      if { $best == "" || $distance < $best_distance } {
        set best $name
        set best_distance $distance
      }
    }
    lappend tour $best
    set left [lsearch -all -inline -exact -not $left $best]
  }

  set count [llength $tour]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 1 } { $i < $count - 1 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        set before [lindex $tour $i-1]
        set head [lindex $tour $i]
        set tail [lindex $tour $j]
        set old [tcx_gap $before $head]
        set new [tcx_gap $before $tail]
        if { $j + 1 < $count } {
          set after [lindex $tour $j+1]
          set old [expr { $old + [tcx_gap $tail $after] }]
          set new [expr { $new + [tcx_gap $head $after] }]
        }
        if { $new < $old - 1e-6 } {
          set tour [lreplace $tour $i $j {*}[lreverse [lrange $tour $i $j]]]
          set improved 1
        }
      }
    }
  }
  return $tour
}

# Each leaf net's run of flops is tried between every other two runs, either
# way round, and moved where it saves most. The first and the last run stay.
proc tcx_move_runs { runs } {
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set moved 0
    for { set i 1 } { $i < [llength $runs] - 1 } { incr i } {
      set run [lindex $runs $i]
      set before [lindex $runs $i-1 end]
      set after [lindex $runs $i+1 0]
      set saved [expr { [tcx_hop_cost $before [lindex $run 0]] + [tcx_hop_cost [lindex $run end] $after] \
        - [tcx_hop_cost $before $after] }]
      set rest [lreplace $runs $i $i]
      set best_change -1e-6
      set best_place ""
      for { set j 0 } { $j < [llength $rest] - 1 } { incr j } {
        set left [lindex $rest $j end]
        set right [lindex $rest $j+1 0]
        foreach candidate [list $run [lreverse $run]] {
          set change [expr { [tcx_hop_cost $left [lindex $candidate 0]] + [tcx_hop_cost [lindex $candidate end] $right] \
            - [tcx_hop_cost $left $right] - $saved }]
          if { $change < $best_change } {
            set best_change $change
            set best_place [expr { $j + 1 }]
            set best_run $candidate
          }
        }
      }
      if { $best_place != "" } {
        set runs [linsert $rest $best_place $best_run]
        incr moved
      }
    }
    if { !$moved } {
      break
    }
  }
  return $runs
}

proc tcx_chain_length { scan_in order } {
  set box [$scan_in getBBox]
  set x [expr { double([$box xMin]) / [tcx_dbu] }]
  set y [expr { double([$box yMin]) / [tcx_dbu] }]
  set length 0.0
  foreach name $order {
    lassign [dict get $::tcx_location $name] next_x next_y
    set length [expr { $length + abs($next_x - $x) + abs($next_y - $y) }]
    set x $next_x
    set y $next_y
  }
  return $length
}

# order
# Leaf nets are visited one at a time. From the last flop placed, every
# flop of every leaf net not yet visited is priced by its distance and by
# the forecast of the hop to it, and the cheapest opens the next leaf net.
# The leaf net of the last flop comes last.
set orders {}
dict for {chain entry} $chains {
  set order [lindex $entry 1]
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups {}
  foreach name [lrange $order 1 end-1] {
    dict lappend groups [dict get $::tcx_leaf_of $name] $name
  }
  set final_leaf [dict get $::tcx_leaf_of $last]
  set first_leaf [dict get $::tcx_leaf_of $first]
  set members [list $first]
  if { [dict exists $groups $first_leaf] } {
    lappend members {*}[dict get $groups $first_leaf]
    set groups [dict remove $groups $first_leaf]
  }
  set runs [list [tcx_leaf_tour $first $members]]
  while { [dict size $groups] > 0 } {
    set open [dict keys $groups]
    if { [llength $open] > 1 } {
      set open [lsearch -all -inline -exact -not $open $final_leaf]
    }
    set launch [lindex $runs end end]
    set best ""
    foreach leaf $open {
      foreach name [dict get $groups $leaf] {
        set cost [tcx_hop_cost $launch $name]
        if { $best == "" || $cost < $best_cost } {
          set best $name
          set best_leaf $leaf
          set best_cost $cost
        }
      }
    }
    lappend runs [tcx_leaf_tour $best [dict get $groups $best_leaf]]
    set groups [dict remove $groups $best_leaf]
  }
  lappend runs [list $last]
  set new_order [concat {*}[tcx_move_runs $runs]]
  if { [lsort $new_order] != [lsort $order] || [lindex $new_order 0] != $first || [lindex $new_order end] != $last } {
    error "chain $chain: the new order does not hold the flops of the old one between the same ends"
  }
  dict set orders $chain $new_order
}

# stitch
# Each SI pin moves to the QN net of its new predecessor. Buffers that
# served only the old SI pins are removed with their nets.
set released {}
dict for {chain new_order} $orders {
  foreach launch [lrange $new_order 0 end-1] capture [lrange $new_order 1 end] {
    set si [[$block findInst $capture] findITerm SI]
    set net [[[$block findInst $launch] findITerm QN] getNet]
    set old [$si getNet]
    if { $old == $net } {
      continue
    }
    $si disconnect
    $si connect $net
    dict set released [$old getName] 1
  }
}
set removed 0
set queue [dict keys $released]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch] } {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if { $input_net != "NULL" } {
    lappend queue [$input_net getName]
  }
}
estimate_parasitics -placement

# chain report and forecast
set after {}
foreach scene $::tcx_scenes {
  dict set after $scene [tcx_si_slacks $names $scene]
}
set stream [open $chain_file w]
set under_before 0
set under_after 0
dict for {chain entry} $chains {
  lassign $entry clock order
  set new_order [dict get $orders $chain]
  puts $stream "chain $chain $clock [llength $new_order]"
  foreach name $new_order {
    puts $stream $name
  }
  set chain_before 0
  set chain_after 0
  foreach name $order {
    if { min([tcx_slack $before fast $name], [tcx_slack $before slow $name]) < $::tcx_hold_margin } {
      incr chain_before
    }
    if { min([tcx_slack $after fast $name], [tcx_slack $after slow $name]) < $::tcx_hold_margin } {
      incr chain_after
    }
  }
  incr under_before $chain_before
  incr under_after $chain_after
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  puts [format "tcx scan: chain %d on %s, %d flops, %.0f um from scan_in (%.0f um in the placement order), %d SI pins under %s ps (%d)" \
    $chain $clock [llength $new_order] [tcx_chain_length $scan_in $new_order] [tcx_chain_length $scan_in $order] \
    $chain_after $::tcx_hold_margin $chain_before]
}
close $stream
puts "tcx scan: $under_after SI pins under the $::tcx_hold_margin ps hold margin at FF or SS after stitching by leaf net, $under_before in the placement order; $removed buffers of old hops removed"
