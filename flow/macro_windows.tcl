# register file clock windows
# Each register file's clock must leave its own pins at least the hold goal
# of 10 ps and a margin of 5 ps at FF and SS, common path credited, and lead
# the mean register arrival by at most the high end at SS, for setup into the
# macros, by macro group (Design specification, section Register file clock
# window). In the flow their clock pins carry 10 ps more hold uncertainty.
# Before the tree stage's repair a register file may lack up to 30 ps of the
# floor there, which one delay cell on each pin short of it makes up, and
# after the repair it must have the floor.
set ::tcx_macro_hold_floor 15.0
set ::tcx_macro_hold_start -15.0

# The high end of the lead stands for setup into the register files. Their
# own setup is checked once the stage's repair has run, which can make up
# some picoseconds on their input paths, so the lead may pass the high end
# by up to 30 ps before the repair.
set ::tcx_macro_lead_allowance 30.0
# High ends at SS by grade: 920 - D - 10 at 1.0 ns and 829 - D - 10 at
# 0.909 ns, with D the longest input path of the group (Design
# specification, section Register file clock window). The routed check
# holds each group to its own setup bar at SS: 50 ps at 1.0 GHz; at 1.1 GHz
# 50 ps for the counters, where functional fixes land, and 20 ps elsewhere.
if { ![info exists ::env(TCX_GRADE)] } {
  error "TCX_GRADE is not set, so the register file windows are unknown"
}
switch -- $::env(TCX_GRADE) {
  tcx {
    set ::tcx_macro_windows {
      u_ingress_buffer 99.0
      u_context 123.0
      u_counters 158.0
    }
    set ::tcx_macro_setup_bars {
      u_ingress_buffer 50.0
      u_context 50.0
      u_counters 50.0
    }
  }
  tcx_g11 {
    set ::tcx_macro_windows {
      u_ingress_buffer 8.0
      u_context 32.0
      u_counters 67.0
    }
    set ::tcx_macro_setup_bars {
      u_ingress_buffer 20.0
      u_context 20.0
      u_counters 50.0
    }
  }
  default {
    error "TCX_GRADE $::env(TCX_GRADE): no register file windows"
  }
}

proc tcx_macro_setup_bar { inst_name } {
  foreach {prefix bar} $::tcx_macro_setup_bars {
    if { [string match "${prefix}.*" $inst_name] } {
      return $bar
    }
  }
  error "$inst_name: no register file setup bar"
}

# The tree's delays at SS over those at FF, which only sets the range of
# tree nets that the feed search tries. Each feed is judged at both corners.
set ::tcx_corner_ratio 1.82
set ::tcx_macro_fast_low 24.0

proc tcx_macro_high { inst_name } {
  foreach {prefix high} $::tcx_macro_windows {
    if { [string match "${prefix}.*" $inst_name] } {
      return $high
    }
  }
  error "$inst_name: no register file clock window"
}

# lead at FF that the search starts from, midway between the low end of the
# hold budget and the high end scaled to FF
proc tcx_macro_target { inst_name } {
  return [expr { ($::tcx_macro_fast_low + [tcx_macro_high $inst_name] / $::tcx_corner_ratio) / 2.0 }]
}

# Once a macro has a feed, the search aims at the lead at FF that would leave
# its low and high margins equal. Hold on the inputs follows the lead at FF
# one for one, and the lead at SS follows by the branch's own ratio, which
# ranged from 1.1 on long branches to 2.9 on short ones.
proc tcx_macro_aim { inst_name fast_mean slow_mean } {
  set rclk [tcx_clock_arrival [get_pins $inst_name/rclk] clk fast]
  set wclk [tcx_clock_arrival [get_pins $inst_name/wclk] clk fast]
  if { $rclk == "" || $wclk == "" } {
    return [tcx_macro_target $inst_name]
  }
  set fast_lead [expr { $fast_mean - ($rclk + $wclk) / 2.0 }]
  set slow_lead [tcx_macro_lead $inst_name $slow_mean slow]
  set ratio $::tcx_corner_ratio
  if { $fast_lead > 5.0 } {
    set ratio [expr { min(3.0, max(1.2, $slow_lead / $fast_lead)) }]
  }
  lassign [tcx_macro_margins $inst_name $slow_mean] low high
  return [expr { $fast_lead + ($high - $low) / (1.0 + $ratio) }]
}

proc tcx_macro_data_pins { inst_name } {
  if { ![info exists ::tcx_macro_pins($inst_name)] } {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
      if { [get_property $pin lib_pin_name] ni {rclk wclk} } {
        lappend pins $pin
      }
    }
    set ::tcx_macro_pins($inst_name) $pins
  }
  return $::tcx_macro_pins($inst_name)
}

# worst hold slack on the macro's own inputs and on its outputs, over both
# corners
proc tcx_macro_hold { inst_name } {
  set worst [dict create input 1e9 output 1e9]
  foreach pin [tcx_macro_data_pins $inst_name] {
    set slack [get_property $pin slack_min]
    set direction [get_property $pin direction]
    if { [string is double -strict $slack] && abs($slack) < 1e6 && $slack < [dict get $worst $direction] } {
      dict set worst $direction $slack
    }
  }
  return [list [dict get $worst input] [dict get $worst output]]
}

# worst slack of one corner's paths through the macro's data pins
proc tcx_macro_scene_slack { inst_name delay scene } {
  set paths [find_timing_paths -path_delay $delay -scene $scene \
    -through [tcx_macro_data_pins $inst_name] -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc tcx_macro_lead { inst_name mean scene } {
  set rclk [tcx_clock_arrival [get_pins $inst_name/rclk] clk $scene]
  set wclk [tcx_clock_arrival [get_pins $inst_name/wclk] clk $scene]
  return [expr { $mean - ($rclk + $wclk) / 2.0 }]
}

# margins inside the window, negative outside: the low side is hold on the
# inputs, which grows with the lead, the high side the lead at SS and hold on
# the outputs, which shrink with it
proc tcx_macro_margins { inst_name slow_mean } {
  lassign [tcx_macro_hold $inst_name] hold_in hold_out
  set low [expr { $hold_in - $::tcx_macro_hold_floor }]
  set high [expr { min([tcx_macro_high $inst_name] - [tcx_macro_lead $inst_name $slow_mean slow],
    $hold_out - $::tcx_macro_hold_floor) }]
  return [list $low $high]
}

# distance outside the window, negative inside it
proc tcx_macro_excess { inst_name slow_mean } {
  lassign [tcx_macro_margins $inst_name $slow_mean] low high
  return [expr { -min($low, $high) }]
}
