set failures {}

proc fail_report { message } {
  puts "clock report: $message"
  lappend ::failures $message
}

proc stats { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr { $total / [llength $values] }] [lindex $sorted end]]
}

# arrival of the rising clock edge, midway between the early and late derates
proc clock_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if { ![string is double -strict $time] || [catch { expr { abs($time) < 1e12 } } finite] || !$finite } {
      return ""
    }
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc clock_of { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF_IN)

# constraints and parasitics
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF_IN)] && $::env(SPEF_IN) != "" } {
  read_spef $::env(SPEF_IN)
  set parasitics "extracted, $::env(SPEF_IN)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}
puts "clock report: layout $::env(DEF_IN)"
puts "clock report: parasitics $parasitics"
puts "clock report: arrivals of the rising edge in ps at SS, midway between the early and late derates"

# sinks of each clock, the register files apart
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { ![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend register_pins $pin
  }
}
if { [llength $register_pins] == 0 } {
  fail_report "no register clock pins"
}
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "name == rclk || name == wclk"]
if { [llength $macro_pins] == 0 } {
  fail_report "no register file clock pins"
}

foreach clock {clk ring_clk} {
  set arrivals($clock) {}
  set macro_arrivals($clock) {}
}
set unclocked {}
set unmeasured {}
foreach pin $register_pins {
  set clock [clock_of $pin]
  set arrival [clock_arrival $pin]
  if { $clock == "" } {
    lappend unclocked [get_full_name $pin]
  } elseif { $arrival == "" } {
    lappend unmeasured [get_full_name $pin]
  } else {
    lappend arrivals($clock) $arrival
    set register_arrival([get_full_name $pin]) $arrival
    set register_clock([get_full_name $pin]) $clock
  }
}
foreach pin $macro_pins {
  set clock [clock_of $pin]
  set arrival [clock_arrival $pin]
  if { $clock == "" } {
    lappend unclocked [get_full_name $pin]
  } elseif { $arrival == "" } {
    lappend unmeasured [get_full_name $pin]
  } else {
    lappend macro_arrivals($clock) $arrival
  }
}
if { [llength $unclocked] > 0 } {
  fail_report "[llength $unclocked] clock pins reached by no single clock, the first [lrange $unclocked 0 4]"
}
if { [llength $unmeasured] > 0 } {
  fail_report "[llength $unmeasured] clock pins without an arrival, the first [lrange $unmeasured 0 4]"
}

# registers that launch to or capture from a data port
proc register_clock_pin { pin } {
  set name [get_full_name $pin]
  if { [info exists ::register_clock($name)] } {
    return $name
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  if { [llength $clock_pins] == 1 } {
    set name [get_full_name [lindex $clock_pins 0]]
    if { [info exists ::register_clock($name)] } {
      return $name
    }
  }
  return ""
}

set lonely {}
foreach {direction ports} [list in [get_ports {ing_valid[*] ing_client[*] ing_block[*] egr_credit ring_in_data[*] ring_in_frame}] \
    out [get_ports {egr_valid egr_block[*] egr_crc[*] egr_client[*] egr_last ring_out_data[*] ring_out_frame}]] {
  foreach port $ports {
    if { $direction == "in" } {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set found 0
    foreach pin $pins {
      set name [register_clock_pin $pin]
      if { $name != "" } {
        set port_register($name) 1
        incr found
      }
    }
    if { !$found } {
      lappend lonely [get_full_name $port]
    }
  }
}
if { [llength $lonely] > 0 } {
  fail_report "[llength $lonely] data ports with no register found, the first [lrange $lonely 0 4]"
}

# figures
set summary {}
foreach clock {clk ring_clk} {
  if { [llength $arrivals($clock)] == 0 } {
    fail_report "no register measured on $clock"
    continue
  }
  lassign [stats $arrivals($clock)] low mean high
  lappend summary [format "%s skew %.1f ps" $clock [expr { $high - $low }]]
  puts [format "clock %s: %d registers, insertion delay min %.1f mean %.1f max %.1f, skew %.1f" \
    $clock [llength $arrivals($clock)] $low $mean $high [expr { $high - $low }]]
  if { [llength $macro_arrivals($clock)] > 0 } {
    lassign [stats $macro_arrivals($clock)] macro_low macro_mean macro_high
    puts [format "clock %s: %d register file clock pins, insertion delay min %.1f mean %.1f max %.1f, %+.1f to %+.1f from the register mean" \
      $clock [llength $macro_arrivals($clock)] $macro_low $macro_mean $macro_high \
      [expr { $macro_low - $mean }] [expr { $macro_high - $mean }]]
  } elseif { $clock == "clk" } {
    fail_report "no register file clock pin measured on clk"
  }
  set offsets {}
  foreach name [array names port_register] {
    if { $register_clock($name) == $clock } {
      lappend offsets [expr { $register_arrival($name) - $mean }]
    }
  }
  if { [llength $offsets] > 0 } {
    lassign [stats $offsets] offset_low offset_mean offset_high
    puts [format "clock %s: %d port registers, %+.1f to %+.1f from the register mean (mean %+.1f)" \
      $clock [llength $offsets] $offset_low $offset_high $offset_mean]
  } else {
    fail_report "no port register measured on $clock"
  }
}

if { [llength $failures] > 0 } {
  puts "CLOCK REPORT FAIL: [llength $failures] figures could not be measured"
  exit 1
}
puts "CLOCK REPORT PASS: [join $summary {, }], every figure measured"
exit 0
