set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr { double([$die xMin]) / $dbu }]
set die_ux [expr { double([$die xMax]) / $dbu }]
set die_uy [expr { double([$die yMax]) / $dbu }]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]

# north pins over the control region, x 138 to 164 of a 196 um core
set scale [expr { ($core_ux - $core_lx) / 196.0 }]
set north_lx [expr { $core_lx + 138.0 * $scale }]
set north_ux [expr { $core_lx + 164.0 * $scale }]

set placed {}
foreach edge {west east north} {
  set order {}
  set stream [open [file join [file dirname [info script]] pins $edge.txt]]
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] == 2 } {
      lappend order $line
    } elseif { [string trim $line] != "" } {
      error "pins/$edge.txt: unreadable line '$line'"
    }
  }
  close $stream

  set count [llength $order]
  set index 0
  foreach entry $order {
    lassign $entry name layer
    if { [$block findBTerm $name] == "NULL" } {
      error "pins/$edge.txt: $name is no port of [$block getName]"
    }
    if { [dict exists $placed $name] } {
      error "pins/$edge.txt: $name is already placed on the [dict get $placed $name] edge"
    }
    set step [expr { ($index + 0.5) / $count }]
    switch $edge {
      west { set location [list $die_lx [expr { $core_ly + $step * ($core_uy - $core_ly) }]] }
      east { set location [list $die_ux [expr { $core_ly + $step * ($core_uy - $core_ly) }]] }
      north { set location [list [expr { $north_lx + $step * ($north_ux - $north_lx) }] $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed $name $edge
    incr index
  }
  puts "tcx pins: $count on the $edge edge"
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed $name] } {
    error "port $name is in no pin order file"
  }
}
