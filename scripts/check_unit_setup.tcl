proc fail_units { message } {
  puts "UNIT SETUP FAIL: $message"
  exit 1
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail_units "$variable is not set"
  }
  if { ![file readable $::env($variable)] } {
    fail_units "$variable names $::env($variable), which does not exist"
  }
  return $::env($variable)
}

proc input_number { variable } {
  if { ![info exists ::env($variable)] || ![string is double -strict $::env($variable)] } {
    fail_units "$variable must be a number"
  }
  return $::env($variable)
}

# instance names of the flat layout keep the hierarchy, joined by dots
proc in_unit { pin_name unit } {
  set slash [string last / $pin_name]
  if { $slash < 0 } {
    return 0
  }
  return [string equal -length [expr { [string length $unit] + 1 }] [string range $pin_name 0 $slash-1] $unit.]
}

# inputs
set layout [input_file DEF_IN]
set spef_file [input_file SPEF_IN]
set sdc_file [input_file SDC_IN]
set bar [input_number SETUP_BAR_PS]
if { ![info exists ::env(UNITS)] || [llength $::env(UNITS)] == 0 } {
  fail_units "UNITS is not set"
}
set units $::env(UNITS)
if { ![info exists ::env(TABLE_OUT)] || $::env(TABLE_OUT) == "" } {
  fail_units "TABLE_OUT is not set"
}
if { ![info exists ::env(SIGNOFF_RUN)] || ![file isdirectory $::env(SIGNOFF_RUN)] } {
  fail_units "SIGNOFF_RUN must name the folder of a sign-off run"
}
set run $::env(SIGNOFF_RUN)
if { ![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)/lef] } {
  fail_units "PLATFORM_DIR must name the platform, with its LEF files in lef/"
}
set platform $::env(PLATFORM_DIR)
if { ![info exists ::env(LIBERTY_FILES)] || [llength $::env(LIBERTY_FILES)] == 0 } {
  fail_units "LIBERTY_FILES is not set"
}
# gap allowed between the session's slack and the sign-off's, in ps
set agreement 2.0

# sign-off figure
set run_report $run/report.json
if { ![file readable $run_report] } {
  fail_units "$run_report does not exist"
}
set reader {import json, sys; print(json.load(open(sys.argv[1]))["figures"]["setup_slack_func_SS_ns"])}
if { [catch { exec python3 -c $reader $run_report } figure] || ![string is double -strict $figure] } {
  fail_units "no figure setup_slack_func_SS_ns in $run_report"
}
set signoff_worst [expr { $figure * 1000.0 }]

# sign-off rows
# Each row is the worst path of one endpoint, in ns. A row of the wrong
# shape stops the check, since a skipped row could hide a worse path.
set sta_table $run/timing/func/SS/sta.tsv
if { ![file readable $sta_table] } {
  fail_units "$sta_table does not exist"
}
set stream [open $sta_table]
set rows {}
set line_number 0
while { [gets $stream line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  if { [lindex $fields 0] != "slack" } {
    continue
  }
  lassign $fields kind side role port slack endpoint startpoint
  if { [llength $fields] != 7 || $side ni {max min} || ![regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $slack] \
    || $endpoint == "" || $startpoint == "" } {
    close $stream
    fail_units "unparsed row $line_number of $sta_table: $line"
  }
  if { $side == "max" } {
    lappend rows [list [expr { $slack * 1000.0 }] $endpoint $startpoint]
  }
}
close $stream
if { [llength $rows] == 0 } {
  fail_units "no max row in $sta_table"
}

# libraries
# The register-file views are in ns and the cell libraries in ps, which the
# constraints assume, so the register files are read last.
set macro_libraries {}
foreach liberty $::env(LIBERTY_FILES) {
  if { ![file readable $liberty] } {
    fail_units "Liberty file $liberty does not exist"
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

# layout, constraints and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

# The port budgets take their reference register from the timing when the
# constraints are read, so the extraction comes first, as in the sign-off
# run, and is read again for the loads that the constraints set.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

set session_worst [sta::worst_slack -max]
if { ![string is double -strict $session_worst] || abs($session_worst) > 1e9 } {
  fail_units "no constrained setup path in the layout"
}

# worst path from and to each unit
# A path from a unit is searched from its register and register-file clock
# pins, and a path to it at every timing endpoint in it, so that a path
# whose endpoint has a worse path from elsewhere is still seen.
set clock_pins [all_registers -clock_pins]
set endpoints [sta::endpoints]
set results {}
foreach unit $units {
  foreach direction {from to} pins [list $clock_pins $endpoints] {
    set chosen {}
    set macro_pins 0
    foreach pin $pins {
      if { [in_unit [get_full_name $pin] $unit] } {
        lappend chosen $pin
        if { [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
          incr macro_pins
        }
      }
    }
    if { [llength $chosen] == 0 } {
      fail_units "$unit has no [expr { $direction == "from" ? "register clock pin" : "timing endpoint" }]"
    }

    set worst {}
    foreach path_end [find_timing_paths -$direction $chosen -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if { ![string is double -strict $slack] } {
        continue
      }
      if { $worst == {} || $slack < [lindex $worst 0] } {
        set clock [get_property $path_end endpoint_clock]
        set capture [expr { $clock == "" ? "none" : [get_name $clock] }]
        if { [$path_end is_path_delay] } {
          append capture " max delay"
        }
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]] $capture]
      }
    }
    if { $worst == {} } {
      fail_units "no constrained path $direction $unit"
    }
    puts [format "%-12s %-4s %8.1f ps  %s -> %s (%s), %d pins, %d on register files" $unit $direction {*}$worst \
      [llength $chosen] $macro_pins]
    dict set results $unit $direction $worst
  }
}

# sign-off rows in each unit
set misses {}
set compared {}
set table [open $::env(TABLE_OUT) w]
puts $table [join {unit direction slack_ps startpoint endpoint capture signoff_rows signoff_worst_ps} \t]
foreach unit $units {
  foreach direction {from to} {
    lassign [dict get $results $unit $direction] slack startpoint endpoint capture
    set count 0
    set below 0
    set row_worst {}
    foreach row $rows {
      lassign $row row_slack row_end row_start
      if { ![in_unit [expr { $direction == "from" ? $row_start : $row_end }] $unit] } {
        continue
      }
      incr count
      dict set compared $row_end 1
      if { $row_worst == {} || $row_slack < [lindex $row_worst 0] } {
        set row_worst $row
      }
      if { $row_slack < $slack - $agreement } {
        incr below
      }
    }
    puts $table [join [list $unit $direction [format %.1f $slack] $startpoint $endpoint $capture $count \
      [expr { $count == 0 ? "" : [format %.1f [lindex $row_worst 0]] }]] \t]

    if { $slack < $bar } {
      lappend misses [format "%s %s slack %.1f ps under %g (%s -> %s)" $unit $direction $slack $bar $startpoint $endpoint]
    }
    # every endpoint has a row, so a unit without one is not the layout
    # that the sign-off timed
    if { $direction == "to" && $count == 0 } {
      lappend misses "$unit has no endpoint among the rows of $sta_table"
    }
    if { $below > 0 } {
      lassign $row_worst row_slack row_end row_start
      lappend misses [format "%s %s: %d of %d sign-off rows more than %g ps below the session's %.1f ps, the worst %.1f ps (%s -> %s)" \
        $unit $direction $below $count $agreement $slack $row_slack $row_start $row_end]
    }
  }
}
close $table

if { abs($session_worst - $signoff_worst) > $agreement } {
  lappend misses [format "worst setup slack %.1f ps in the session and %.1f ps in %s, more than %g ps apart" \
    $session_worst $signoff_worst $run_report $agreement]
}

if { [llength $misses] > 0 } {
  foreach miss $misses {
    puts "UNIT SETUP FAIL: $miss"
  }
  exit 1
}
set figures [lmap unit $units {
  format "%s %.1f/%.1f ps" $unit [lindex [dict get $results $unit from] 0] [lindex [dict get $results $unit to] 0]
}]
puts [format "UNIT SETUP PASS: %s (from/to), at least %g ps at SS in func; worst %.1f ps against %.1f ps in the sign-off run, its %d rows in the units within %g ps" \
  [join $figures ", "] $bar $session_worst $signoff_worst [dict size $compared] $agreement]
