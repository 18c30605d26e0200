proc fail_classes { message } {
  puts "HOLD CLASSES FAIL: $message"
  exit 1
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail_classes "$variable is not set"
  }
  if { ![file readable $::env($variable)] } {
    fail_classes "$variable names $::env($variable), which does not exist"
  }
  return $::env($variable)
}

proc picoseconds { seconds } {
  return [sta::time_sta_ui $seconds]
}

# rising clock arrival, midway between the early and late derates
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

# inputs
set sdc_file [input_file SDC_IN]
if { ![info exists ::env(TABLE_OUT)] || $::env(TABLE_OUT) == "" } {
  fail_classes "TABLE_OUT is not set"
}
set table_file $::env(TABLE_OUT)
set pattern [expr { [info exists ::env(HOLD_PATTERN)] && $::env(HOLD_PATTERN) != "" ? $::env(HOLD_PATTERN) : {^hold[0-9]+$} }]
set spef_file ""
if { [info exists ::env(SPEF_IN)] && $::env(SPEF_IN) != "" } {
  set spef_file [input_file SPEF_IN]
}
if { ![info exists ::env(LIBERTY_FILES)] || [llength $::env(LIBERTY_FILES)] == 0 } {
  fail_classes "LIBERTY_FILES is not set"
}
foreach liberty $::env(LIBERTY_FILES) {
  if { ![file readable $liberty] } {
    fail_classes "Liberty file $liberty does not exist"
  }
}
if { [info exists ::env(DEF_IN)] && $::env(DEF_IN) != "" } {
  set layout [input_file DEF_IN]
  if { ![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)/lef] } {
    fail_classes "PLATFORM_DIR must name the platform, with its LEF files in lef/"
  }
  set platform $::env(PLATFORM_DIR)
} elseif { [info exists ::env(NETLIST_IN)] && $::env(NETLIST_IN) != "" } {
  set layout [input_file NETLIST_IN]
  if { $spef_file == "" } {
    fail_classes "a netlist needs SPEF_IN, since only a layout can be estimated"
  }
} else {
  fail_classes "neither DEF_IN nor NETLIST_IN is set"
}

# The first library read sets the time unit. The register-file views are in
# ns and the cell libraries in ps, which the constraints assume, so the
# register files are read last.
set cell_libraries {}
set macro_libraries {}
foreach liberty $::env(LIBERTY_FILES) {
  if { [string match fakeregfile* [file tail $liberty]] } {
    lappend macro_libraries $liberty
  } else {
    lappend cell_libraries $liberty
  }
}
foreach liberty [concat $cell_libraries $macro_libraries] {
  read_liberty $liberty
}

# layout or netlist
if { [info exists platform] } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
} else {
  read_verilog $layout
  link_design tcx
}

# hold buffers
set hold_cells [get_cells -quiet -regexp $pattern]
if { [llength $hold_cells] == 0 } {
  fail_classes "no instance matches the hold buffer pattern '$pattern' in $layout"
}
set is_hold {}
foreach cell $hold_cells {
  dict set is_hold [get_full_name $cell] 1
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
if { $spef_file != "" } {
  read_spef $spef_file
  with_output_to_variable annotation { report_parasitic_annotation }
  set unannotated [expr { [regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : "?" }]
  set parasitics "extracted, $spef_file, $unannotated drivers unannotated"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# scan paths
# Normal operation holds scan_en and scan_in at 0. Both are released here,
# as in the flow's repair, so that every SI pin is timed by the worse of its
# arcs, and scan_in takes the shift mode's minimum input delay of 0 at the
# mean clock arrival.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[7]}]

# reference registers of the port budgets
foreach key [array names ::clock_arrival::chosen] {
  set reference([lindex [split $key ,] 0]) $::clock_arrival::chosen($key)
}
foreach clock {clk ring_clk} {
  if { ![info exists reference($clock)] } {
    fail_classes "no reference register for the port budgets of $clock"
  }
}

# chains down to their ends
# A chain can end on a gate input, since repair buffers the net where the
# path still has loads of its own. Such a chain serves the endpoints in the
# gate's fanout whose worst hold path runs through it.
set timing_ends {}
foreach pin [sta::endpoints] {
  dict set timing_ends [get_full_name $pin] 1
}
set endpoint_pins {}
proc chain_ends { cell } {
  set name [get_full_name $cell]
  if { [info exists ::ends_of($name)] } {
    return $::ends_of($name)
  }
  set ends {}
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if { $net != "" } {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if { [dict exists $::is_hold [get_full_name $load_cell]] } {
        lappend ends {*}[chain_ends $load_cell]
      } elseif { [dict exists $::timing_ends [get_full_name $load]] } {
        lappend ends [list [get_full_name $load] direct]
        dict set ::endpoint_pins [get_full_name $load] $load
      } else {
        foreach end [get_fanout -from $load -endpoints_only -flat] {
          lappend ends [list [get_full_name $end] logic]
          dict set ::endpoint_pins [get_full_name $end] $end
        }
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends [list [get_full_name $port] direct]
      dict set ::endpoint_pins [get_full_name $port] [sta::get_port_pin $port]
    }
  }
  set ::ends_of($name) [lsort -unique $ends]
  return $::ends_of($name)
}

set buffer_rows {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set input_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  set driver_cell ""
  if { $input_net != "" } {
    foreach driver [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
      set driver_cell [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set head [expr { ![dict exists $is_hold $driver_cell] }]
  lappend buffer_rows [list $name [get_property $cell ref_name] $head [chain_ends $cell]]
}
if { [dict size $endpoint_pins] == 0 } {
  fail_classes "the [llength $hold_cells] hold buffers reach no endpoint"
}

# worst hold path of each end
# Path ends go stale once another search runs, so everything is taken from
# them before any pin arrival is read.
set ends [dict values $endpoint_pins]
set path_ends [find_timing_paths -path_delay min -to $ends -endpoint_path_count 1 -group_path_count 1000000]
foreach path_end $path_ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set path [$path_end path]
  set start_pin [[$path start_path] pin]
  set pins [$path pins]
  set launch_pin ""
  if { [$start_pin is_top_level_port] } {
    set start_clock [get_property $path_end startpoint_clock]
    if { $start_clock != "" && [info exists reference([get_name $start_clock])] } {
      set launch_pin $reference([get_name $start_clock])
    }
  } else {
    set index [lsearch -exact $pins $start_pin]
    if { $index >= 0 && $index + 1 < [llength $pins] } {
      set launch_pin [lindex $pins $index+1]
    }
  }
  set first_hold ""
  set holds_on_path {}
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    if { [$point_pin is_top_level_port] || [get_property $point_pin direction] != "input" } {
      continue
    }
    set point_cell [get_full_name [get_cells -of_objects $point_pin]]
    if { [dict exists $is_hold $point_cell] } {
      lappend holds_on_path $point_cell
      if { $first_hold == "" } {
        set first_hold [get_property $point arrival]
      }
    }
  }
  set capture_clock [get_property $path_end endpoint_clock]
  set worst($end_name) [list \
    [get_property $path_end slack] \
    [get_full_name $start_pin] \
    [$start_pin is_top_level_port] \
    $launch_pin \
    [get_property $path_end endpoint_clock_pin] \
    [expr { $capture_clock == "" ? "" : [get_name $capture_clock] }] \
    [picoseconds [$path_end data_arrival_time]] \
    [picoseconds [$path_end data_required_time]] \
    [picoseconds [$path_end margin]] \
    $first_hold \
    $holds_on_path]
}

# classes
set data_ports {ing_valid* ing_client* ing_block* egr_credit ring_in_data* ring_in_frame}
proc endpoint_class { pin start is_port capture_clock } {
  if { [$pin is_top_level_port] } {
    return "other: output port"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [$pin port_name]
  if { [string match fakeregfile* $cell] } {
    switch -glob -- $port {
      wdata_in* - wmask_in* { return "register file data" }
      raddr_in* - waddr_in* { return "register file address" }
      ren_in - wen_in { return "register file enable" }
    }
    return "other: register file $port"
  }
  if { [string match ICG* $cell] } {
    return "clock gate enable"
  }
  if { [regexp {^(SDF|DFF)} $cell] } {
    if { $port == "SI" } {
      return "scan input"
    }
    if { $port == "D" } {
      if { $is_port } {
        foreach data_port $::data_ports {
          if { [string match $data_port $start] } {
            return "input port"
          }
        }
      }
      if { $capture_clock == "ring_clk" } {
        return "ring domain"
      }
      return "other register"
    }
  }
  return "other: $cell/$port"
}

# ends each buffer serves
# An end past a gate counts when its worst hold path runs through the
# buffer. A buffer on no such path keeps the whole fanout, marked so.
set served {}
set rows {}
foreach row $buffer_rows {
  lassign $row name master head ends
  set kept {}
  set fanout {}
  foreach end $ends {
    lassign $end end_name reach
    if { $reach == "direct" || ([info exists worst($end_name)] && $name in [lindex $worst($end_name) end]) } {
      lappend kept $end
    } else {
      lappend fanout [list $end_name fanout]
    }
  }
  if { [llength $kept] == 0 } {
    set kept $fanout
  }
  foreach end $kept {
    lassign $end end_name reach
    if { ![dict exists $served $end_name] || $reach == "direct" } {
      dict set served $end_name $reach
    }
  }
  lappend rows [join [list buffer $name $master $head [join [lmap end $kept { join $end : }] " "]] \t]
}

# table
set stream [open $table_file w]
puts $stream [join [list view $layout $parasitics $pattern [llength $hold_cells] [dict size $served]] \t]
foreach row $rows {
  puts $stream $row
}
set unpathed 0
dict for {end_name reach} $served {
  set pin [dict get $endpoint_pins $end_name]
  if { ![info exists worst($end_name)] } {
    incr unpathed
    puts $stream [join [list endpoint $end_name [endpoint_class $pin "" 0 ""] "" "" "" "" "" "" "" $reach "" ""] \t]
    continue
  }
  lassign $worst($end_name) slack start is_port launch_pin capture_pin capture_clock arrival required hold_time \
    first_hold holds_on_path
  set skew ""
  set data_delay ""
  set ahead ""
  set needed ""
  if { $launch_pin != "" && $capture_pin != "" } {
    set launch [clock_midway $launch_pin]
    set capture [clock_midway $capture_pin]
    set launch_early [get_property $launch_pin arrival_min_rise]
    if { $launch != "" && $capture != "" } {
      set skew [format %.2f [expr { $capture - $launch }]]
      set data_delay [format %.2f [expr { $arrival - $launch_early }]]
      set needed [format %.2f [expr { $required - $launch_early }]]
      set ahead $data_delay
      if { $first_hold != "" } {
        set ahead [format %.2f [expr { $first_hold - $launch_early }]]
      }
    }
  }
  puts $stream [join [list endpoint $end_name [endpoint_class $pin $start $is_port $capture_clock] \
    [format %.2f $slack] $skew $data_delay $ahead [llength $holds_on_path] $start $capture_clock $reach \
    $needed [format %.2f $hold_time]] \t]
}

# hold slack of every endpoint, for comparing layouts
set slack_count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if { [string is double -strict $slack] && abs($slack) < 1e9 } {
    puts $stream [join [list slack [get_full_name $pin] [format %.2f $slack]] \t]
    incr slack_count
  }
}
close $stream

if { $slack_count == 0 } {
  fail_classes "no endpoint has a hold slack"
}
puts [format "hold classes: %d hold buffers match '%s', %d endpoints behind them (%d with no hold path), %d endpoint slacks, parasitics %s" \
  [llength $hold_cells] $pattern [dict size $served] $unpathed $slack_count $parasitics]
exit 0
