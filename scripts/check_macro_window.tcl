proc fail_window { message } {
  puts "MACRO WINDOW FAIL: $message"
  exit 1
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail_window "$variable is not set"
  }
  if { ![file readable $::env($variable)] } {
    fail_window "$variable names $::env($variable), which does not exist"
  }
  return $::env($variable)
}

proc input_number { variable } {
  if { ![info exists ::env($variable)] || ![string is double -strict $::env($variable)] } {
    fail_window "$variable must be a number"
  }
  return $::env($variable)
}

# inputs
set layout [input_file DEF_IN]
set spef_file [input_file SPEF_IN]
set sdc_file [input_file SDC_IN]
set platform $::env(PLATFORM_DIR)
if { ![file isdirectory $platform/lef] } {
  fail_window "PLATFORM_DIR must name the platform, with its LEF files in lef/"
}
set corner $::env(CORNER)

# the flow's windows for the grade: the hold floor at each corner, each
# group's own setup bar at SS, and the high end of the lead at SS, which the
# 1.0 GHz grade judges; at 1.1 GHz the bars on the register files' own
# slack are the specification's, and the lead is reported beside its high end
source [input_file WINDOWS_TCL]
set hold_floor $::tcx_macro_hold_floor
set lead_high {}
set lead_judged [expr { $::env(TCX_GRADE) == "tcx" }]
if { $corner == "SS" } {
  set lead_high $::tcx_macro_windows
}
if { ![info exists ::env(TABLE_OUT)] || $::env(TABLE_OUT) == "" } {
  fail_window "TABLE_OUT is not set"
}
if { ![info exists ::env(LIBERTY_FILES)] || [llength $::env(LIBERTY_FILES)] == 0 } {
  fail_window "LIBERTY_FILES is not set"
}

# The register-file views are in ns and the cell libraries in ps, which the
# constraints assume, so the register files are read last.
set macro_libraries {}
foreach liberty $::env(LIBERTY_FILES) {
  if { ![file readable $liberty] } {
    fail_window "Liberty file $liberty does not exist"
  }
  if { [string match fakeregfile* [file tail $liberty]] } {
    lappend macro_libraries $liberty
  } else {
    read_liberty $liberty
  }
}
foreach liberty $macro_libraries {
  read_liberty $liberty
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
# Unused outputs of the register files, spares and ties have no wire. A
# driver with loads but without parasitics fails the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail_window "no parasitic annotation report"
}
set loaded {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s*(\S+/\S+)\s*$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    fail_window "unannotated driver $name is not a pin of the layout"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend loaded $name
  }
}
if { [llength $loaded] > 0 } {
  fail_window "[llength $loaded] drivers with loads have no parasitics in $spef_file, such as [lrange $loaded 0 2]"
}
puts "$unannotated drivers without parasitics, none of them with loads"

# mean rising arrival of clk at its registers, midway between the derates
proc clock_midway { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if { ![string is double -strict $time] || abs($time) > 1e9 } {
      return ""
    }
  }
  return [expr { ($early + $late) / 2.0 }]
}

set total 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] || [string match fakeregfile* $cell] } {
    continue
  }
  set arrival [clock_midway $pin]
  if { $arrival != "" } {
    set total [expr { $total + $arrival }]
    incr count
  }
}
if { $count == 0 } {
  fail_window "no register is clocked by clk"
}
set mean [expr { $total / $count }]

# each register file's own pins
set table [open $::env(TABLE_OUT) w]
puts $table "macro\tcorner\tlead_ps\thold_ps\tsetup_ps"
set misses {}
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
if { [llength $macros] != 17 } {
  fail_window "[llength $macros] register files found, 17 expected"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set arrivals {}
  foreach clock_pin {rclk wclk} {
    lappend arrivals [clock_midway [get_pins $name/$clock_pin]]
  }
  if { "" in $arrivals } {
    lappend misses "$name is not clocked"
    continue
  }
  set lead [expr { $mean - ([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0 }]
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects $macro] {
    if { [get_property $pin lib_pin_name] in {rclk wclk} } {
      continue
    }
    foreach {property variable} {slack_min hold slack_max setup} {
      set slack [get_property $pin $property]
      if { [string is double -strict $slack] && abs($slack) < 1e6 && $slack < [set $variable] } {
        set $variable $slack
      }
    }
  }
  if { $hold == 1e9 || $setup == 1e9 } {
    lappend misses "$name has no timed data pin"
    continue
  }
  puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name $corner $lead $hold $setup]
  puts [format "%-44s %s lead %6.1f ps, hold %6.1f ps, setup %6.1f ps" $name $corner $lead $hold $setup]
  if { $hold < $hold_floor } {
    lappend misses [format "%s: hold %.1f ps at %s, under %.0f" $name $hold $corner $hold_floor]
  }
  set setup_floor [tcx_macro_setup_bar $name]
  if { $setup < $setup_floor } {
    lappend misses [format "%s: setup %.1f ps at %s, under %.0f" $name $setup $corner $setup_floor]
  }
  regexp {^(u_[^.]+)\.} $name -> group
  if { [dict exists $lead_high $group] && $lead > [dict get $lead_high $group] } {
    if { $lead_judged } {
      lappend misses [format "%s: lead %.1f ps at %s, over %.0f" $name $lead $corner [dict get $lead_high $group]]
    } else {
      puts [format "%s: lead %.1f ps at %s, over the high end of %.0f (reported)" $name $lead $corner [dict get $lead_high $group]]
    }
  }
}
close $table

if { [llength $misses] > 0 } {
  fail_window "[llength $misses] misses at $corner: [join $misses {; }]"
}
puts [format "MACRO WINDOW PASS: %d register files at %s (grade %s), hold at least %.0f ps and setup at least its group's bar (%s) on their own pins" \
  [llength $macros] $corner $::env(TCX_GRADE) $hold_floor [join [lmap {group bar} $::tcx_macro_setup_bars { format "%s %.0f ps" $group $bar }] ", "]]
