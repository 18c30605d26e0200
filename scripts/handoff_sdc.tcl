set corner $::env(CORNERS)
set mode $::env(MODE)
set step $::env(SDC_STEP)
set out $::env(HANDOFF_DIR)
set record $::env(SDC_RECORD)
set plain $out/tcx_${mode}_$corner.sdc

proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name ni $clock_ports } {
      dict lappend groups [list [regsub {\[\d+\]$} $name {}] [get_property $port direction]] $port
    }
  }
  set slacks {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key bus direction
    set side [expr { $direction == "input" ? "-from" : "-to" }]
    set line [list $bus $direction]
    foreach delay {max min} {
      set paths [find_timing_paths $side [dict get $groups $key] -path_delay $delay -group_path_count 1 -sort_by_slack]
      if { $paths == {} } {
        lappend line none
      } else {
        lappend line [format %.2f [get_property [lindex $paths 0] slack]]
      }
    }
    lappend slacks $line
  }
  return $slacks
}

proc setup_warnings {} {
  with_output_to_variable text {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops
  }
  return [lsort [lsearch -all -inline -not [split $text "\n"] {}]]
}

# layout
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_verilog $out/tcx.v
link_design tcx
read_spef $out/tcx.spef

# real constraints, their port slacks and the plain file
if { $step == "write" } {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_IN)

  # The sign-off times a port against the register nearest the mean clock
  # arrival, taking its late arrival for -max and its early one for -min. The
  # plain file adds exactly those, because the mean alone would leave out the
  # spread of the clock tree's derates, 10% of its insertion delay.
  set arrivals {}
  foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set index [lsearch $words -reference_pin]
    if { $index < 0 } {
      error "handoff sdc: no register found for $clock"
    }
    set pin [lindex $words $index+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set arrivals $clock [list $early $late]
    puts [format "sdc %s %s: %s mean arrival %.1f ps, register %s early %.1f late %.1f" \
      $mode $corner $clock [mean_clock_arrival $clock] [get_full_name $pin] $early $late]
  }

  # the constraints, with the port sets and arrivals written out
  set channel [open $::env(SDC_IN)]
  set source [split [read $channel] "\n"]
  close $channel
  set clocks {}
  set port_sets {}
  set grade_values {}
  set lines {}
  set command ""
  foreach line $source {
    append command $line
    if { ![info complete $command] } {
      append command "\n"
      continue
    }
    set text $command
    set command ""
    foreach {name value} $grade_values {
      set text [string map [list "\$$name " "$value "] $text]
    }
    if { [regexp {^\s*(#.*)?$} $text] } {
      lappend lines $text
    } elseif { [regexp {^foreach grade_period } $text] || [regexp {^if \{!\[info exists ::env\(} $text] } {
      continue
    } elseif { [regexp {^set (\w+) \$::env\((\w+)\)$} $text -> name variable] } {
      lappend grade_values $name $::env($variable)
    } elseif { [regexp {^source } $text] } {
      lappend lines "# the delays below include the clock arrival at the register nearest the mean,"
      lappend lines [format "# late in -max and early in -min: clk %.1f and %.1f ps, ring_clk %.1f and %.1f ps" \
        {*}[dict get $arrivals clk] {*}[dict get $arrivals ring_clk]]
    } elseif { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock] } {
      dict set clocks $name $clock
    } elseif { [regexp {^set (\w+) (\[get_ports .*\])$} $text -> name ports] } {
      dict set port_sets $name $ports
    } elseif { [regexp {^if \{\[info exists ::clock_tree_built\][^\n]*\n(.*)\}$} $text -> body] } {
      lappend lines [string trim $body]
    } elseif { [regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (?:-(max|min) )?([-0-9.]+) (.*)$} \
                  $text -> name variable bound value target] } {
      set clock [dict get $clocks $variable]
      if { [string index $target 0] == "\$" } {
        set target [dict get $port_sets [string range $target 1 end]]
      }
      foreach side [expr { $bound == "" ? {max min} : $bound }] {
        set arrival [lindex [dict get $arrivals $clock] [expr { $side == "max" }]]
        set delay [expr { $name == "set_input_delay" ? $value + $arrival : $value - $arrival }]
        lappend lines [format "%s -clock %s -%s %.1f %s" $name $clock $side $delay $target]
      }
    } else {
      lappend lines $text
    }
  }
  set text [string trimright [join $lines "\n"]]
  set commands [regsub -all -line {^\s*#.*$} $text {}]
  foreach pattern {{\$} {(?n)^\s*(source|proc|set|if)\M} {at_mean_arrival|clock_tree_built} {(^|[\s\{"])/\w}} {
    if { [regexp $pattern $commands found] } {
      error "handoff sdc: '[string trim $found]' left in $plain"
    }
  }
  set channel [open $plain w]
  puts $channel $text
  close $channel

  # the original's figures for the check
  set channel [open $record w]
  puts $channel [list [port_slacks] [setup_warnings]]
  close $channel
  puts "sdc $mode $corner: wrote $plain"
  exit 0
}

# the plain file read back in a session of its own
set channel [open $record]
lassign [read $channel] original_slacks original_warnings
close $channel
sta::redirect_string_begin
set failed [catch { read_sdc $plain } error]
set messages [string trim [sta::redirect_string_end]]
if { $failed } {
  error "handoff sdc: $plain: $error"
}
set failures {}
if { $messages != "" } {
  lappend failures "reading $plain: $messages"
}
foreach warning [setup_warnings] {
  if { $warning ni $original_warnings } {
    lappend failures "new: $warning"
  }
}

# worst port slacks, original against plain
set tolerance 2.0
puts "sdc $mode $corner: worst slack in ps, setup and hold, with the original and the plain constraints"
foreach old $original_slacks new [port_slacks] {
  lassign $old bus direction old_setup old_hold
  lassign $new new_bus new_direction new_setup new_hold
  if { $bus != $new_bus } {
    error "handoff sdc: port groups differ, $bus and $new_bus"
  }
  foreach before [list $old_setup $old_hold] after [list $new_setup $new_hold] {
    if { ($before == "none") != ($after == "none") } {
      lappend failures "$bus: slack $before with the original, $after with the plain file"
    } elseif { $before != "none" && abs($after - $before) > $tolerance } {
      lappend failures "$bus: slack $before with the original, $after with the plain file"
    }
  }
  puts [format "sdc %s %s: %-16s %-6s %9s %9s %9s %9s" $mode $corner $bus $direction $old_setup $new_setup $old_hold $new_hold]
}

foreach failure $failures {
  puts "sdc $mode $corner: $failure"
}
if { [llength $failures] > 0 } {
  puts "HANDOFF SDC FAIL: tcx_${mode}_$corner.sdc, [llength $failures] differences from the original"
  exit 1
}
puts "HANDOFF SDC PASS: tcx_${mode}_$corner.sdc, port slacks within $tolerance ps of the original, no new warning"
