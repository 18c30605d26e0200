# The layout is timed by the sign-off constraints, which take their port
# budgets from the built tree, and not by those that the flow carried along
# with its repair margins.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(TCX_CONSTRAINTS)
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
source $::env(TCX_ROUTER_HOOKS)

# extracted parasitics of the routed layout, read once for each corner
# The stage runs twice: with both corners for setup and the electrical
# limits, then with the fast corner alone for hold. With both corners loaded
# the fast corner takes the port budgets' reference arrival from the slow
# one, which hid hold misses of 5 to 8 ps at the ingress inputs (R098).
set ::scenes $::env(CORNERS)
foreach scene $::scenes {
  read_spef -corner $scene [file join $::env(RESULTS_DIR) 6_0_routed.spef]
}

# Scan paths are timed beside the functional ones: with scan_en free, each
# SI pin is held by the worse of its arcs, and scan_in gets the shift mode's
# budget. Setup of those paths is easier in shift at 10 ns.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[7]}]

# port hold at the fast corner as the sign-off times it
# The router's timer launched the ingress inputs 11 ps after the early clock
# arrival at their reference pin, where the sign-off launches them at that
# early arrival, so it saw 19 ps of hold on a path that the sign-off gave
# 5.6 ps (R098). The fast corner's pass gives every data input that early
# arrival as its minimum budget, which the sign-off's timing then matches.
proc tcx_early_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if { $name == $clock } {
      return $early
    }
  }
  error "tcx eco: no early arrival of $clock at [get_full_name $pin]"
}

if { $::scenes == "fast" } {
  foreach {clock ports} [list clk {ing_valid[*] ing_client[*] ing_block[*] egr_credit} \
                              ring_clk {ring_in_data[*] ring_in_frame}] {
    set reference [lindex [at_mean_arrival $clock] end]
    set early [tcx_early_arrival $reference $clock]
    set_input_delay -clock $clock -min $early [get_ports $ports]
    puts [format "tcx eco: %s inputs launched at %.1f ps, the early arrival at %s" $clock $early \
      [get_full_name $reference]]
  }
}

# On the endpoints within 20 ps of a hold miss, the sign-off's extraction
# at FF gave at most 3.0 ps less hold slack than the flow's (R013). The base
# keeps 10 ps at sign-off, so hold is held to 14 ps here and setup to none.
set setup_margin 0
set hold_margin 14

# The router's timer leaves out the slew of nets that case analysis holds,
# where the sign-off's counts it: an INVx1 on scan_mode drove three pins at
# 342 to 361 ps at SS against 320 (R084). Slew, capacitance and fanout are
# checked and repaired with scan_mode free, and timing with it held again.
proc tcx_eco_free_scan_mode { } {
  unset_case_analysis [get_ports scan_mode]
}

proc tcx_eco_hold_scan_mode { } {
  set_case_analysis 0 [get_ports scan_mode]
}

proc tcx_eco_state { } {
  set state {}
  foreach scene $::scenes {
    dict set state $scene setup [worst_slack -max -scene $scene]
    dict set state $scene hold [worst_slack -min -scene $scene]
  }
  tcx_eco_free_scan_mode
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  tcx_eco_hold_scan_mode
  dict set state electrical [regexp -all -line {\(VIOLATED\)} $text]
  return $state
}

proc tcx_eco_print { label state } {
  foreach scene $::scenes {
    puts [format "tcx eco: %s, %s setup worst %.1f ps, hold worst %.1f ps" $label $scene \
      [dict get $state $scene setup] [dict get $state $scene hold]]
  }
  puts [format "tcx eco: %s, %d slew, capacitance or fanout violations" $label [dict get $state electrical]]
}

set before [tcx_eco_state]
tcx_eco_print "routed layout" $before

set setup_miss 0
set hold_miss 0
foreach scene $::scenes {
  if { [dict get $before $scene setup] < $setup_margin } {
    set setup_miss 1
  }
  if { [dict get $before $scene hold] < $hold_margin } {
    set hold_miss 1
  }
}
set electrical_miss [expr { [dict get $before electrical] > 0 }]

if { !$setup_miss && !$hold_miss && !$electrical_miss } {
  puts "tcx eco: nothing to repair, the layout is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

remove_fillers

# cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

if { $electrical_miss } {
  tcx_eco_free_scan_mode
  repair_design
  tcx_eco_hold_scan_mode
}
if { $setup_miss } {
  repair_timing -setup -setup_margin $setup_margin
}
if { $hold_miss } {
  tcx_free_delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$::tcx_hold_repair_options
}

# Only new and resized cells may move, so the rest are locked around the
# legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $routed $name] && [lindex [dict get $routed $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net that reaches a new, resized or moved cell are routed again
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $routed $name] } {
    incr added
  } else {
    lassign [dict get $routed $name] old_master old_x old_y
    lassign [$inst getLocation] x y
    if { $old_master != $master } {
      incr resized
    } elseif { $old_x != $x || $old_y != $y } {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $routed {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "tcx eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if { ![design_is_routed] } {
  error "tcx eco: the layout has unrouted nets after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
