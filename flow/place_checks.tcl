set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraint queries
# The constraints are read again with their commands muted, so that each
# query is checked against the netlist and nothing else changes.
namespace eval ::tcx_sdc {
  variable unmatched {}
  foreach command {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_sense
    set_sense set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_logic_zero
    set_logic_one set_driving_cell set_load set_input_transition
    set_max_transition set_max_fanout set_max_capacitance set_timing_derate
    set_disable_timing set_units set_max_area set_operating_conditions
    set_wire_load_model group_path set_ideal_network set_ideal_net
    set_dont_touch set_data_check set_fanout_load set_clock_gating_check
    set_resistance set_max_dynamic_power set_max_leakage_power current_design
    set_max_time_borrow set_min_pulse_width set_port_fanout_number
  } {
    proc $command { args } { }
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    proc $command { args } [string map [list @ $command] {
      variable unmatched
      set quiet [expr { "-quiet" in $args }]
      set found [::@ -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
      if { [llength $found] == 0 && !$quiet } {
        lappend unmatched "@ $args"
      }
      return $found
    }]
  }
}
if { [info exists ::tcx_constraints] } {
  set sdc_file $::tcx_constraints
} else {
  set sdc_file [file join $::env(RESULTS_DIR) 1_2_yosys.sdc]
}
if { ![file readable $sdc_file] } {
  lappend failures "constraints $sdc_file cannot be read"
} else {
  namespace eval ::tcx_sdc [list source $sdc_file]
  foreach query $::tcx_sdc::unmatched {
    lappend failures "constraints: '$query' matches nothing"
  }
}
namespace delete ::tcx_sdc

# timing setup
# Ports without a delay are left to the constraints' own checks, since the
# resets are bounded by set_max_delay alone.
set setup_report [file join $::env(REPORTS_DIR) 3_3_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $setup_report
set stream [open $setup_report]
set setup_text [read $stream]
close $stream
foreach line [split $setup_text "\n"] {
  if { [regexp {^(Warning|Error)} $line] } {
    lappend failures "check_setup: [string trim $line]"
  }
}

# macro legality
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  # the south row is turned upside down
  set orients {R0 MY}
  if { [$box yMin] + [$box yMax] < [$core yMin] + [$core yMax] } {
    set orients {MX R180}
  }
  if { [$inst getOrient] ni $orients } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 17 } {
  lappend failures "[llength $macros] macros placed, 17 expected"
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $expected } {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# The cells are not on their rows yet, so the grid is checked alone here and
# with every cell after detailed placement.
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "power grid $net_name: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "tcx check: $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] placement checks failed"
}
puts "tcx check: constraints, timing setup, macros and supplies pass"
