# The 1.0 final database is timed by the sign-off constraints with the
# flow's extraction, scan paths included, as in the flow's own ECO stage.
# Only the FF corner is loaded: with SS beside it, the session read 484
# endpoints under 10 ps of hold at FF where FF alone reads 223, as the
# sign-off's own timing of each corner does.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(TCX_CONSTRAINTS)
source $::env(TCX_FLOW_DIR)/clock_arrival.tcl

set block [ord::get_db_block]
source $::env(TCX_ROUTER_HOOKS)

set scenes $::env(CORNERS)
foreach scene $scenes {
  read_spef -corner $scene [file join $::env(RESULTS_DIR) 6_0_start.spef]
}

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[7]}]

proc tcx_eco1_report { label } {
  foreach scene $::scenes {
    puts [format "tcx eco1: %s, %s setup worst %.1f ps, hold worst %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

proc tcx_eco1_find { kind name } {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [$::block find$kind $candidate]
    if { $object != "NULL" } {
      return $object
    }
  }
  error "tcx eco1: no [string tolower $kind] $name in the start database"
}

proc tcx_eco1_pin { instance pin } {
  set iterm [[tcx_eco1_find Inst $instance] findITerm $pin]
  if { $iterm == "NULL" } {
    error "tcx eco1: no pin $instance/$pin"
  }
  return $iterm
}

tcx_eco1_report "start"
remove_fillers

# cells as they stand in 1.0, fill aside
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# functional change: the edit table from the netlist's own logic
set edits [split [string trim [read [open $::env(TCX_ECO_EDITS)]]] "\n"]
set changed_nets {}
set tie_nets {}
foreach line $edits {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    add {
      lassign $fields - master_name name
      set master [[ord::get_db] findMaster $master_name]
      if { $master == "NULL" } {
        error "tcx eco1: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      set xs {}
      set ys {}
      foreach connection [lrange $fields 3 end] {
        lassign [split $connection "="] pin net_name
        set net [$block findNet $net_name]
        if { $net == "NULL" } {
          set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] $net
        foreach iterm [$net getITerms] {
          if { [$iterm getInst] != $inst && [[$iterm getInst] isPlaced] } {
            lassign [$iterm getAvgXY] found x y
            if { $found } {
              lappend xs $x
              lappend ys $y
            }
          }
        }
      }
      # the new cell starts at the middle of the cells that it joins
      if { [llength $xs] > 0 } {
        $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
          [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      }
      $inst setPlacementStatus PLACED
      puts "tcx eco1: added $master_name $name"
    }
    tie {
      lassign $fields - value instance pin old_net
      set iterm [tcx_eco1_pin $instance $pin]
      lassign [$iterm getAvgXY] - x y
      # the nearest tie cell of the value drives the pin, so that no cell is added
      set pattern [expr { $value ? "TIEHI*" : "TIELO*" }]
      set best ""
      foreach inst [$block getInsts] {
        if { [string match $pattern [[$inst getMaster] getName]] } {
          lassign [$inst getLocation] tx ty
          set distance [expr { abs($tx - $x) + abs($ty - $y) }]
          if { $best == "" || $distance < [lindex $best 0] } {
            set best [list $distance $inst]
          }
        }
      }
      if { $best == "" } {
        error "tcx eco1: no tie cell of value $value"
      }
      set tie [lindex $best 1]
      set tie_net ""
      foreach tie_iterm [$tie getITerms] {
        if { [$tie_iterm isOutputSignal] } {
          set tie_net [$tie_iterm getNet]
        }
      }
      # tie nets are kept from buffering, so the guard is lifted for the join
      set old [$iterm getNet]
      set guarded [$tie_net isDoNotTouch]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tie_net
      $tie_net setDoNotTouch $guarded
      dict set changed_nets [$old getName] $old
      dict set changed_nets [$tie_net getName] $tie_net
      puts [format "tcx eco1: %s/%s tied to %d by %s, %.1f um away" $instance $pin $value [$tie getName] \
        [expr { [lindex $best 0] / double([$block getDbUnitsPerMicron]) }]]
    }
    connect {
      lassign $fields - instance pin net_name old_net
      set iterm [tcx_eco1_pin $instance $pin]
      set old [$iterm getNet]
      set net [$block findNet $net_name]
      $iterm disconnect
      $iterm connect $net
      dict set changed_nets [$old getName] $old
      dict set changed_nets $net_name $net
      puts "tcx eco1: $instance/$pin moved from [$old getName] to $net_name"
    }
    freed {
      # cells left without loads stay in place, as a metal-only change would leave them
      lassign $fields - master_name instance
      tcx_eco1_find Inst $instance
      puts "tcx eco1: $instance ($master_name) has no load left and stays in place"
    }
    default {
      error "tcx eco1: unread edit line: $line"
    }
  }
}
global_connect
tcx_eco1_report "functional change"

# Hold is repaired to the chip's margin with the flow's extraction. On the
# endpoints under 10 ps, the sign-off's extraction gave up to 2.9 ps less
# hold at FF than the flow's, so the repair aims 4 ps above the chip's 6 ps.
set hold_margin $::env(TCX_ECO_HOLD_MARGIN)
set setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::tcx_hold_repair_options
if { [worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin $setup_margin
}
tcx_eco1_report "hold repair"

# only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lindex [dict get $start $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net of a new, resized or moved cell is routed again
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $start $name] } {
    incr added
  } else {
    lassign [dict get $start $name] old_master old_x old_y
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
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $start {
  if { [$block findInst $name] == "NULL" } {
    incr removed
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "tcx eco1: $added cells added, $resized resized, $moved moved, $removed removed,\
  [dict size $changed_nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if { ![design_is_routed] } {
  error "tcx eco1: the layout has unrouted nets after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
