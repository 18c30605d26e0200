proc fail_endpoints { message } {
  puts "HOLD ENDPOINTS FAIL: $message"
  exit 1
}

proc input_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail_endpoints "$variable is not set"
  }
  if { ![file readable $::env($variable)] } {
    fail_endpoints "$variable names $::env($variable), which does not exist"
  }
  return $::env($variable)
}

proc slack_text { slack } {
  if { [string is double -strict $slack] && abs($slack) < 1e9 } {
    return [format %.2f $slack]
  }
  return ""
}

# inputs
set def_file [input_file DEF_IN]
set sdc_file [input_file SDC_IN]
set spef_file [input_file SPEF_IN]
if { ![info exists ::env(PLATFORM_DIR)] || ![file isdirectory $::env(PLATFORM_DIR)/lef] } {
  fail_endpoints "PLATFORM_DIR must name the platform, with its LEF files in lef/"
}
set platform $::env(PLATFORM_DIR)
if { ![info exists ::env(TABLE_OUT)] || $::env(TABLE_OUT) == "" } {
  fail_endpoints "TABLE_OUT is not set"
}
set table_file $::env(TABLE_OUT)
set slack_limit [expr { [info exists ::env(SLACK_LIMIT)] && $::env(SLACK_LIMIT) != "" ? $::env(SLACK_LIMIT) : 20 }]
set pattern [expr { [info exists ::env(HOLD_PATTERN)] && $::env(HOLD_PATTERN) != "" ? $::env(HOLD_PATTERN) : {^hold[0-9]+$} }]
if { ![info exists ::env(LIBERTY_FILES)] || [llength $::env(LIBERTY_FILES)] == 0 } {
  fail_endpoints "LIBERTY_FILES is not set"
}
foreach liberty $::env(LIBERTY_FILES) {
  if { ![file readable $liberty] } {
    fail_endpoints "Liberty file $liberty does not exist"
  }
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

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# parasitics and constraints
# The port budgets take the mean clock arrival, so the extraction is read
# before the constraints. It is read again after them, as sign-off does,
# because the reduced models of the first read lack the port loads that the
# constraints set.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

with_output_to_variable annotation { report_parasitic_annotation }
set unannotated [expr { [regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : "?" }]

# worst hold path of each endpoint under the limit
# Path ends go stale once another search runs, so everything is taken from
# them before any setup slack is read.
set worst_hold [worst_slack -min]
set path_ends [find_timing_paths -path_delay min -slack_max $slack_limit \
  -endpoint_path_count 1 -group_path_count 10000000]
foreach path_end $path_ends {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path_end slack]
  if { [info exists hold($name)] && [lindex $hold($name) 0] <= $slack } {
    continue
  }
  set capture_clock [get_property $path_end endpoint_clock]
  set hold($name) [list $slack [get_full_name [get_property $path_end startpoint]] [$path_end check_role] \
    [expr { $capture_clock == "" ? "" : [get_name $capture_clock] }]]
  set endpoint_pin($name) $pin
}

proc endpoint_class { pin } {
  if { [$pin is_top_level_port] } {
    return "output port"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [$pin port_name]
  if { [string match fakeregfile* $master] } {
    return "register file input"
  }
  if { [string match ICG* $master] } {
    return "clock gate enable"
  }
  if { [regexp {^(SDF|DFF)} $master] } {
    switch -- $port {
      SI { return "scan input" }
      D { return "flop data" }
    }
  }
  return "other: $master/$port"
}

proc driving_net { pin } {
  if { [$pin is_top_level_port] } {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { $net == "" } {
    return [list "" ""]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend drivers $port
  }
  return [list [get_full_name $net] [join [lmap driver $drivers { get_full_name $driver }] ,]]
}

# endpoint rows
set rows {}
foreach name [lsort [array names hold]] {
  lassign $hold($name) slack start role capture_clock
  set pin $endpoint_pin($name)
  lassign [driving_net $pin] net driver
  lappend rows [join [list endpoint $name [endpoint_class $pin] [format %.2f $slack] \
    [slack_text [get_property $pin slack_max]] $start $net $driver $role $capture_clock] \t]
}

# hold buffers in place
# Arc delays in the timing graph carry no derate, so the early cell derate
# of the constraints (0.95) is applied here to match the hold paths.
set cell_derate 0.95
set hold_cells [get_cells -quiet -regexp $pattern]
foreach cell $hold_cells {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set delays {}
  foreach edge [get_timing_edges -from $input -to $output] {
    foreach transition {rise fall} {
      set delay [get_property $edge delay_min_$transition]
      lappend delays [format %.2f [expr { $cell_derate * [tcl::mathfunc::min {*}$delay] }]]
    }
  }
  lappend rows [join [list buffer [get_full_name $cell] [get_property $cell ref_name] {*}$delays] \t]
}

# table
set stream [open $table_file w]
puts $stream [join [list view $def_file "$spef_file, $unannotated drivers unannotated" $sdc_file \
  [format %.2f $worst_hold] $slack_limit $pattern] \t]
foreach row $rows {
  puts $stream $row
}
close $stream

if { [array size hold] == 0 } {
  fail_endpoints "no endpoint has a hold slack under $slack_limit ps"
}
puts [format "hold endpoints: %d under %s ps, worst hold %.2f ps, %s drivers unannotated, %d hold buffers match '%s'" \
  [array size hold] $slack_limit $worst_hold $unannotated [llength $hold_cells] $pattern]
exit 0
