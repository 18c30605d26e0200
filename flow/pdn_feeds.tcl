set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grid check
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# seven-layer stack
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 7 } {
    error "layer [$layer getName] above M7 in the technology"
  }
}

# bump array, centred on the die
set bump_pitch 40.0
set die [$block getDieArea]
set die_w [expr { double([$die dx]) / $dbu }]
set die_h [expr { double([$die dy]) / $dbu }]
set columns [expr { int(floor($die_w / $bump_pitch)) }]
set rows [expr { int(floor($die_h / $bump_pitch)) }]
set first_x [expr { ($die_w - ($columns - 1) * $bump_pitch) / 2.0 }]
set first_y [expr { ($die_h - ($rows - 1) * $bump_pitch) / 2.0 }]

# M7 straps by net
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      dict lappend straps $net_name [list \
        [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
}

# one feed point a bump, on the nearest strap of its net
set feeds {VDD {} VSS {}}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set net_name [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $first_x + $column * $bump_pitch }]
    set y [expr { $first_y + $row * $bump_pitch }]
    set best {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x strap_ly strap_uy
      if { $y < $strap_ly || $y > $strap_uy } {
        continue
      }
      set distance [expr { abs($strap_x - $x) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $strap_x]
      }
    }
    if { $best == {} } {
      error [format "no M7 %s strap under the bump at %.1f %.1f" $net_name $x $y]
    }
    dict lappend feeds $net_name [list [lindex $best 1] $y]
  }
}

set out_dir $::env(WORK_HOME)
set toml [open [file join $out_dir power_sources.toml] w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $feeds $net_name] {
    format {["M7", %.3f, %.3f]} {*}$point
  }]
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  set volts [expr { $net_name == "VDD" ? $::env(VOLTAGE) : 0.0 }]
  set vsrc [open [file join $out_dir power_sources_$net_name.vsrc] w]
  foreach point [dict get $feeds $net_name] {
    puts $vsrc [format "%.3f, %.3f, 0.544, %s" {*}$point $volts]
  }
  close $vsrc
  puts "tcx feeds: [llength $points] on $net_name"
}
close $toml
