proc fail_breakdown { message } {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

foreach variable {POWER_DIR SLEWS_OUT CAPS_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail_breakdown "$variable is not set"
  }
}
set power_dir $::env(POWER_DIR)
foreach file {power.tcl ports.sdc} {
  if { ![file readable $power_dir/$file] } {
    fail_breakdown "$power_dir/$file does not exist"
  }
}

# inputs of the power run
# Only the settings at the head of its script are taken, so that the session
# sees the same libraries, layout and parasitics without computing power.
namespace eval ::so {}
set stream [open $power_dir/power.tcl]
foreach line [split [read $stream] \n] {
  if { [regexp {^set ::so::(libs|odb|spef) } $line] } {
    eval $line
  }
}
close $stream
foreach setting {libs odb spef} {
  if { ![info exists ::so::$setting] } {
    fail_breakdown "$power_dir/power.tcl sets no ::so::$setting"
  }
}
set files [concat $::so::libs [list $::so::odb]]
if { $::so::spef != "" } {
  lappend files $::so::spef
}
foreach file $files {
  if { ![file readable $file] } {
    fail_breakdown "$file, named by $power_dir/power.tcl, does not exist"
  }
}

suppress_message STA 1212
foreach liberty $::so::libs {
  read_liberty $liberty
}
read_db $::so::odb
if { $::so::spef != "" } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc

# clock pin slews of the registers
# The power run defines no clock, so these are the propagated slews that its
# internal power tables were read at.
set_cmd_units -time ps
set stream [open $::env(SLEWS_OUT) w]
puts $stream "instance\tpin\tslew_rise_ps\tslew_fall_ps"
set count 0
foreach pin [all_registers -clock_pins] {
  set instance [string map {\\ {}} [get_full_name [$pin instance]]]
  puts $stream [join [list $instance [get_property $pin lib_pin_name] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
  incr count
}
close $stream
if { $count == 0 } {
  fail_breakdown "no register clock pin found"
}
puts "power breakdown: clock pin slews of $count registers in $::env(SLEWS_OUT)"

# pin and wire capacitance in fF of the net at each output pin
set scene [sta::cmd_scene]
set stream [open $::env(CAPS_OUT) w]
puts $stream "instance\tpin\tpin_cap_ff\twire_cap_ff"
set count 0
foreach instance [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set net [$pin net]
    if { $net == "NULL" } {
      continue
    }
    puts $stream [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $pin lib_pin_name] \
      [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]] \t]
    incr count
  }
}
close $stream
if { $count == 0 } {
  fail_breakdown "no output pin on a net found"
}
puts "power breakdown: net capacitances at $count output pins in $::env(CAPS_OUT)"
exit 0
