# The layout is timed by the sign-off constraints, which take their port
# budgets from the built tree, as in the ECO stage.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(TCX_CONSTRAINTS)
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

# extracted parasitics of the routed layout, read once for each corner
foreach scene {slow fast} {
  read_spef -corner $scene [file join $::env(RESULTS_DIR) 6_0_routed.spef]
}

# scan paths, timed as in the ECO stage
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[7]}]

# Setup slack is given away down to 50 ps at SS plus the correlation
# margin. On the layout of release 2.0 the flow's extraction gave every
# endpoint within 200 ps of the worst at least 3 ps less setup slack at SS
# than the sign-off's, and no endpoint more than 7.0 ps more.
# At 1.1 GHz the goal is 20 ps, and 50 ps in the units below.
set setup_margin [expr { $::env(TCX_GRADE) == "tcx_g11" ? 27 : 57 }]

# the hold margin of the ECO stage, for the count of ends it will repair
set hold_margin 14

# Later functional fixes land in these units, through spares with long
# joins that cost up to 55 ps. Every path through them keeps that much more
# setup slack, or what it had where that was less.
set kept_units {u_regs u_counters u_calendar u_ring_cdc}
set fix_cost [expr { $::env(TCX_GRADE) == "tcx_g11" ? 30 : 55 }]

# The wires of a net are routed again where a cell on it changes its pin
# shapes, which moved the endpoints within 100 ps of the margin by up to
# 11 ps against the extraction before. Such a change needs 20 ps more on
# the net.
set reroute_margin 20

proc tcx_recover_unit { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] } {
    return $unit
  }
  return top
}

proc tcx_recover_area { block } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" || [regexp {^(TAPCELL|FILLER)} [$master getName]] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}

# Standard-cell power at SS under the default activity, which serves only to
# compare the layout before and after.
proc tcx_recover_power { } {
  with_output_to_variable text { report_power -scene slow -digits 4 }
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if { ![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> power] } {
      error "tcx recover: no $group line in the power report"
    }
    set total [expr { $total + $power }]
  }
  return [expr { $total * 1e3 }]
}

# worst slack of each endpoint under a limit, in ps
proc tcx_recover_ends { delay scene limit } {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -scene $scene -slack_max $limit \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$end pin]]
    set slack [expr { [$end slack] * 1e12 }]
    if { ![dict exists $ends $pin] || $slack < [dict get $ends $pin] } {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# worst setup (max) or hold (min) slack of the paths through a cell
proc tcx_recover_slack { inst delay } {
  set slack 1e30
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] == "output" } {
      set pin_slack [get_property $pin slack_$delay]
      if { $pin_slack != "" && $pin_slack < $slack } {
        set slack $pin_slack
      }
    }
  }
  return $slack
}

# The functional mode holds scan_en and scan_in low, so its setup figure is
# taken with those constants set again for the moment.
proc tcx_recover_state { block } {
  set state {}
  dict set state setup [worst_slack -max -scene slow]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_in[*]}]
  dict set state func_setup [worst_slack -max -scene slow]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports {scan_in[*]}]
  dict set state hold_fast [worst_slack -min -scene fast]
  dict set state hold_slow [worst_slack -min -scene slow]
  dict set state setup_ends [tcx_recover_ends max slow $::setup_margin]
  dict set state hold_ends [tcx_recover_ends min fast $::hold_margin]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  dict set state electrical [regexp -all -line {\(VIOLATED\)} $text]
  foreach unit $::kept_units {
    dict set state units $unit 1e30
  }
  foreach inst [$block getInsts] {
    set unit [tcx_recover_unit [$inst getName]]
    if { $unit in $::kept_units } {
      set slack [tcx_recover_slack [sta::find_instance [$inst getName]] max]
      dict set state units $unit [expr { min([dict get $state units $unit], $slack) }]
    }
  }
  dict set state area [tcx_recover_area $block]
  dict set state power [tcx_recover_power]
  return $state
}

proc tcx_recover_print { label state } {
  puts [format "tcx recover: %s, SS setup worst %.1f ps (func %.1f ps), FF hold worst %.1f ps, SS hold worst %.1f ps" \
    $label [dict get $state setup] [dict get $state func_setup] [dict get $state hold_fast] [dict get $state hold_slow]]
  puts [format "tcx recover: %s, %d ends under %d ps of setup at SS, %d ends under %d ps of hold at FF" \
    $label [dict size [dict get $state setup_ends]] $::setup_margin [dict size [dict get $state hold_ends]] $::hold_margin]
  puts [format "tcx recover: %s, %d slew, capacitance or fanout violations" $label [dict get $state electrical]]
  puts [format "tcx recover: %s, cell area %.1f um2, standard-cell power %.3f mW at SS" \
    $label [dict get $state area] [dict get $state power]]
}

set before [tcx_recover_state $block]
tcx_recover_print "routed layout" $before

# cells left as they are
# The marks are taken off again before the layout is written, except from
# the spares and port buffers, which the flow marked itself.
set kept 0
set marked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set keep [expr { [$master isSequential] || [$inst isDoNotTouch]
                   || [regexp {^(ICG|HB|TIEHI|TIELO)} [$master getName]]
                   || [regexp {^(spare_|port_buffer_)} $name]
                   || [tcx_recover_unit $name] in $kept_units }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      set keep 1
    }
  }
  if { $keep } {
    incr kept
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
}
puts "tcx recover: $kept cells kept as they are"

# logic on the paths through the kept units, found from their cells
# forwards and backwards up to registers, register files and ports
proc tcx_recover_stops { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] != "CORE" || [$master isSequential] }]
}

# The timer gives names without the escapes of the database, so the set
# holds them without.
set guarded {}
set seeds {}
foreach inst [$block getInsts] {
  if { [tcx_recover_unit [$inst getName]] in $kept_units } {
    dict set guarded [string map {\\ {}} [$inst getName]] 1
    lappend seeds $inst
  }
}
foreach {from to} {isOutputSignal isInputSignal isInputSignal isOutputSignal} {
  set queue $seeds
  while { [llength $queue] > 0 } {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm $from] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [string map {\\ {}} [$other_inst getName]]
        if { ![$other $to] || [dict exists $guarded $other_name] } {
          continue
        }
        dict set guarded $other_name 1
        if { ![tcx_recover_stops $other_inst] } {
          lappend queue $other_inst
        }
      }
    }
  }
}
puts "tcx recover: [dict size $guarded] cells on paths through the kept units"

proc tcx_recover_margin { name } {
  if { [dict exists $::guarded [string map {\\ {}} $name]] } {
    return [expr { $::setup_margin + $::fix_cost }]
  }
  return $::setup_margin
}

remove_fillers

# The netlist before the stage, written as the flow writes its netlists,
# for the equivalence check.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [file join $::env(RESULTS_DIR) 6_0_routed.v]

set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# variants of each cell: the same function and pins at another size or Vt,
# RVT ranked first as it leaks least
# The platform bars the xp and x1p sizes, which synthesis keeps to. Like the
# ECO stage, this stage does not read that list: the router's repair in the
# earlier stages left about 1,300 cells of those sizes, which route cleanly
# and passed sign-off in release 2.0.
proc tcx_recover_vt { master_name } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour] } {
    return [lsearch -exact {R L SL} $flavour]
  }
  return -1
}

set slow_scene [sta::find_scene slow]
set variants {}
set family_of {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [$master getType] != "CORE" || [$master isSequential]
         || ![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> family] } {
      continue
    }
    set cell [sta::find_liberty_cell $name]
    if { $cell == "NULL" || [get_property $cell dont_use] } {
      continue
    }
    set ports {}
    set loads {}
    foreach port [get_lib_pins -of_objects $cell] {
      set direction [get_property $port direction]
      lappend ports [list [get_name $port] $direction [get_property $port function]]
      if { $direction == "input" } {
        lappend loads [get_name $port] [sta::LibertyPort_capacitance $port $slow_scene max]
      }
    }
    set key [list $family [lsort $ports]]
    dict set family_of $name $key
    dict lappend variants $key [list $name [get_property $cell area] [tcx_recover_vt $name] $loads]
  }
}

# cells on the other side of a cell's input or output pins, flops and
# register files left out on the output side
proc tcx_recover_neighbours { inst direction } {
  set found {}
  set other [expr { $direction == "output" ? "input" : "output" }]
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] != $direction } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach neighbour [get_pins -quiet -of_objects $net] {
      if { [get_property $neighbour direction] != $other || [get_property $neighbour is_port] } {
        continue
      }
      set neighbour_inst [get_cells -of_objects $neighbour]
      if { $direction == "output" && ([get_property $neighbour_inst is_sequential]
                                      || [get_property $neighbour_inst is_macro]) } {
        continue
      }
      dict set found [get_full_name $neighbour_inst] $neighbour_inst
    }
  }
  return $found
}

# pins and ports on the nets that a cell drives
proc tcx_recover_driven { inst } {
  set driven {}
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      lappend driven {*}[get_pins -quiet -of_objects $net] {*}[get_ports -quiet -of_objects $net]
    }
  }
  return $driven
}

# Cells whose paths a change of the cell may harm, each with the slack it
# must keep: setup further down, where its slower output edge may set the
# worst input slew, and hold at the cells that drive it, which its lighter
# inputs speed up. Setup is watched at those drivers too, since a variant's
# load is compared on its larger edge only. Cells with a wide margin are not
# watched.
proc tcx_recover_watch { inst } {
  set name [get_full_name $inst]
  set downstream [tcx_recover_neighbours $inst output]
  dict for {load_name load} $downstream {
    set downstream [dict merge $downstream [tcx_recover_neighbours $load output]]
  }
  set upstream [tcx_recover_neighbours $inst input]
  dict for {driver_name driver} $upstream {
    set upstream [dict merge $upstream [tcx_recover_neighbours $driver output]]
  }
  set watched {}
  foreach {delay cells band} [list max $downstream 30.0 max $upstream 30.0 min $upstream 10.0] {
    dict for {cell_name cell} $cells {
      if { $cell_name == $name } {
        continue
      }
      set margin [expr { $delay == "max" ? [tcx_recover_margin $cell_name] : $::hold_margin }]
      set slack [tcx_recover_slack $cell $delay]
      if { $slack < $margin + $band } {
        lappend watched [list $cell $delay [expr { min($slack, $margin) }]]
      }
    }
  }
  return $watched
}

# pin and routing shapes of a master, which a Vt swap keeps
proc tcx_recover_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { [$layer getType] in {ROUTING CUT} } {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set shapes {}
proc tcx_recover_reshapes { old new } {
  foreach master_name [list $old $new] {
    if { ![dict exists $::shapes $master_name] } {
      dict set ::shapes $master_name [tcx_recover_shapes [$::db findMaster $master_name]]
    }
  }
  return [expr { [dict get $::shapes $old] != [dict get $::shapes $new] }]
}

# setup slack on the nets into a cell, against the margin of each net
proc tcx_recover_input_room { inst } {
  set room 1e30
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    set margin $::setup_margin
    set slack 1e30
    foreach other [get_pins -quiet -of_objects $net] {
      set other_inst [get_cells -of_objects $other]
      set margin [expr { max($margin, [tcx_recover_margin [get_full_name $other_inst]]) }]
      if { [get_property $other direction] == "output" } {
        set slack [tcx_recover_slack $other_inst max]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set port_slack [get_property $port slack_max]
      if { $port_slack != "" } {
        set slack $port_slack
      }
    }
    set room [expr { min($room, $slack - $margin) }]
  }
  return $room
}

# worst slew on the nets into a cell
proc tcx_recover_input_slew { inst } {
  set slew 0.0
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set slew [expr { max($slew, [get_property $object slew_max]) }]
      }
    }
  }
  return $slew
}

# candidates, those with the most setup slack first
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isDoNotTouch] || ![dict exists $family_of [[$inst getMaster] getName]] } {
    continue
  }
  set slack [tcx_recover_slack [sta::find_instance $name] max]
  if { $slack >= [tcx_recover_margin $name] } {
    lappend candidates [list $name $slack]
  }
}
puts "tcx recover: [llength $candidates] cells with setup slack above their margin"

# Each cell takes the cheapest variant, by area and then leakage, that
# keeps the paths through it at its margin, harms no watched neighbour and
# adds no slew or capacitance violation. A variant never loads an input
# more than the cell did. A variant is not tried where a faster one has
# failed, and a cell stays after six failures.
# Slews on the nets that a cell drives are held to 80% of the library's
# limit, or to what they were where already above, and the nets of a cell
# that changes its pin shapes must all be under that limit, since their
# wires are routed again: a new route raised one slew from 90% of the
# limit to 101%. The violation counts, at that limit for the moment, cover
# the nets further down.
set slew_limit [sta::max_slew_check_limit]
set slew_ceiling [expr { 0.8 * $slew_limit }]
set_max_transition $slew_ceiling [current_design]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

set trials 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  set inst [sta::find_instance $name]
  set master_name [get_property $inst ref_name]
  set margin [tcx_recover_margin $name]
  if { [tcx_recover_slack $inst max] < $margin } {
    continue
  }
  set watched [tcx_recover_watch $inst]
  set slews {}
  foreach object [tcx_recover_driven $inst] {
    lappend slews $object [get_property $object slew_max]
  }
  set reroute_room [expr { [tcx_recover_input_room $inst] >= $reroute_margin
                           && [tcx_recover_input_slew $inst] <= $slew_ceiling }]

  set key [dict get $family_of $master_name]
  foreach variant [dict get $variants $key] {
    if { [lindex $variant 0] == $master_name } {
      lassign $variant - area vt loads
    }
  }
  set options {}
  foreach variant [dict get $variants $key] {
    lassign $variant option option_area option_vt option_loads
    if { $option == $master_name || $option_area > $area + 1e-9 || $option_vt > $vt } {
      continue
    }
    set lighter 1
    dict for {port load} $option_loads {
      if { $load > [dict get $loads $port] * 1.0001 } {
        set lighter 0
      }
    }
    set reshaped [tcx_recover_reshapes $master_name $option]
    if { $lighter && (!$reshaped || $reroute_room) } {
      lappend options [list $option $option_area $option_vt $reshaped]
    }
  }

  set cell [sta::find_liberty_cell $master_name]
  set failed {}
  foreach option [lsort -real -index 1 [lsort -integer -index 2 $options]] {
    lassign $option option option_area option_vt reshaped
    set slower 0
    foreach failure $failed {
      if { $option_area <= [lindex $failure 0] + 1e-9 && $option_vt <= [lindex $failure 1] } {
        set slower 1
      }
    }
    if { $slower } {
      continue
    }
    replace_cell $inst [sta::find_liberty_cell $option]
    incr trials
    set held [expr { [tcx_recover_slack $inst max] >= $margin + ($reshaped ? $reroute_margin : 0) }]
    foreach entry $watched {
      lassign $entry neighbour delay floor
      if { $held && [tcx_recover_slack $neighbour $delay] < $floor - 0.001 } {
        set held 0
      }
    }
    foreach {object slew} $slews {
      set ceiling [expr { $reshaped ? $slew_ceiling : max($slew, $slew_ceiling) }]
      if { $held && [get_property $object slew_max] > $ceiling + 0.01 } {
        set held 0
      }
    }
    if { $held && ([sta::max_slew_violation_count] > $slew_violations
                   || [sta::max_capacitance_violation_count] > $capacitance_violations) } {
      set held 0
    }
    if { $held } {
      break
    }
    replace_cell $inst $cell
    lappend failed [list $option_area $option_vt]
    if { [llength $failed] == 6 } {
      break
    }
  }
}
puts "tcx recover: $trials variants tried"
set_max_transition $slew_limit [current_design]

foreach inst $marked {
  $inst setDoNotTouch 0
}

# changes by unit and kind
# Every change keeps the cell's origin. A cell whose pins changed shape is
# set back for the moment, so that the incremental global route sees it
# change, while a Vt swap keeps its wires.
set counts {}
set reshaped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $routed $name] } {
    error "tcx recover: $name was added"
  }
  lassign [dict get $routed $name] old_master x y
  if { [list {*}[$inst getLocation]] != [list $x $y] } {
    error "tcx recover: $name moved"
  }
  if { $old_master == $master_name } {
    continue
  }
  set unit [tcx_recover_unit $name]
  regsub {_ASAP7_75t_(R|L|SL)$} $old_master {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  if { $old_base == $base } {
    dict incr counts "$unit Vt swap"
  } else {
    dict incr counts "$unit downsize"
  }
  if { [tcx_recover_reshapes $old_master $master_name] } {
    lappend reshaped [list $inst $master_name]
    replace_cell [sta::find_instance $name] [sta::find_liberty_cell $old_master]
  }
}
dict for {name entry} $routed {
  if { [$block findInst $name] == "NULL" } {
    error "tcx recover: $name was removed"
  }
}

global_route -start_incremental

set touched {}
foreach change $reshaped {
  lassign $change inst master_name
  replace_cell [sta::find_instance [$inst getName]] [sta::find_liberty_cell $master_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "tcx recover: [llength $reshaped] cells changed pin shapes, [dict size $touched] nets routed again"

# the netlist after the stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} [file join $::env(RESULTS_DIR) 6_1_fill.v]

global_route -end_incremental
set drc_report [file join $::env(REPORTS_DIR) 6_0_recover_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations 0
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "tcx recover: $violations routing violations after detailed routing"
if { $violations > 0 } {
  error "tcx recover: the router left $violations violations"
}
if { ![design_is_routed] } {
  error "tcx recover: the layout has unrouted nets after the recovery"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The figures after the stage are taken on its own extraction, as the
# final report makes it, once the layout is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extraction [file join $::env(OBJECTS_DIR) 6_1_recover.spef]
write_spef $extraction
foreach scene {slow fast} {
  read_spef -corner $scene $extraction
}
set after [tcx_recover_state $block]
tcx_recover_print "recovered layout" $after

# ends under the setup margin, and paths through the kept units
set worst_loss 0.0
dict for {pin slack} [dict get $after setup_ends] {
  set floor $setup_margin
  if { [dict exists $before setup_ends $pin] } {
    set floor [dict get $before setup_ends $pin]
  }
  set worst_loss [expr { max($worst_loss, $floor - $slack) }]
}
puts [format "tcx recover: ends under the setup margin lost at most %.1f ps" $worst_loss]
foreach unit $kept_units {
  puts [format "tcx recover: %s, worst setup through the unit %.1f ps before, %.1f ps after" $unit \
    [dict get $before units $unit] [dict get $after units $unit]]
}
if { [dict get $after electrical] > [dict get $before electrical] } {
  puts "tcx recover: warning, the recovery added slew, capacitance or fanout violations, which the ECO stage repairs"
}

# report by unit and kind
set kinds {{Vt swap} downsize}
set units {}
foreach key [dict keys $counts] {
  lappend units [lindex $key 0]
}
foreach unit [lsort -unique $units] {
  set line {}
  foreach kind $kinds {
    if { [dict exists $counts "$unit $kind"] } {
      lappend line "[dict get $counts "$unit $kind"] $kind"
    }
  }
  puts "tcx recover: $unit: [join $line {, }]"
}
foreach kind $kinds {
  set total 0
  dict for {key count} $counts {
    if { [lrange $key 1 end] == $kind } {
      incr total $count
    }
  }
  puts "tcx recover: all units: $total $kind"
}
puts "tcx recover: all units: 0 buffers removed, 0 cells added or moved"
puts [format "tcx recover: cell area %.1f um2 before, %.1f um2 after (%+.1f um2)" \
  [dict get $before area] [dict get $after area] [expr { [dict get $after area] - [dict get $before area] }]]
puts [format "tcx recover: stage time %d s" [expr { [clock seconds] - $start_time }]]
