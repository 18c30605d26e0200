source [file join [file dirname [info script]] clock_arrival.tcl]

# Figures of a stage for the run records, printed with the prefix
# "tcx summary" and kept in REPORTS_DIR/tcx_summary_STAGE.txt. The stage
# name comes from ::tcx_stage.

set summary_lines {}

# slack by corner
foreach scene {slow fast} {
  set setup_wns [worst_slack -max -scene $scene]
  set setup_tns [total_negative_slack -max -scene $scene]
  set hold_wns [worst_slack -min -scene $scene]
  set hold_tns [total_negative_slack -min -scene $scene]
  lappend summary_lines [format "%s setup worst %.1f ps, total negative %.1f ps" $scene $setup_wns $setup_tns]
  lappend summary_lines [format "%s hold worst %.1f ps, total negative %.1f ps" $scene $hold_wns $hold_tns]
}

# clock arrival at the registers and at the port registers
# Port registers are those a port reaches through buffers and inverters
# alone. Their spread about the mean is what the port budgets rest on.
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  foreach scene {slow fast} {
    set summary_mean($clock,$scene) [tcx_mean_arrival $clock $scene]
    lappend summary_lines [format "%s %s mean register arrival %.1f ps" $scene $clock $summary_mean($clock,$scene)]
  }
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name in {clk ring_clk rst_n ring_rst_n scan_en scan_mode} } {
    continue
  }
  set kind [expr { [string match scan_* $name] ? "scan" : "port" }]
  set nets [list [$bterm getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      set steps {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend steps $iterm
        }
      }
    } else {
      set steps [list [$net getFirstOutput]]
    }
    foreach iterm $steps {
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDFH|DFF)} $master] } {
        dict set port_registers [$inst getName] $kind
      } elseif { [regexp {^(BUF|INV)} $master] } {
        if { [$bterm getIoType] == "INPUT" } {
          lappend nets [[$inst getFirstOutput] getNet]
        } else {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
}

foreach scene {slow fast} {
  set spread {}
  dict for {name kind} $port_registers {
    set pin [get_pins $name/CLK]
    foreach clock {clk ring_clk} {
      set arrival [tcx_clock_arrival $pin $clock $scene]
      if { $arrival != "" } {
        dict lappend spread "$clock $kind" [list $name [expr { $arrival - $summary_mean($clock,$scene) }]]
      }
    }
  }
  foreach key [lsort [dict keys $spread]] {
    set offsets [lmap entry [dict get $spread $key] { list [expr { abs([lindex $entry 1]) }] {*}$entry }]
    lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] distance name offset
    lappend summary_lines [format "%s %s registers %d, farthest %+.1f ps from the mean (%s)" \
      $scene $key [llength $offsets] $offset $name]
  }
}

# cells and area
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match TAPCELL* [$master getName]]
       || [string match FILLER* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
lappend summary_lines [format "cells %d (no macros, taps or fill), cell area %.1f um2" $cells $area]
with_output_to_variable design_area { report_design_area }
lappend summary_lines [string trim $design_area]

set summary_file [file join $::env(REPORTS_DIR) tcx_summary_$::tcx_stage.txt]
set stream [open $summary_file w]
foreach line $summary_lines {
  puts "tcx summary $::tcx_stage: $line"
  puts $stream $line
}
close $stream
