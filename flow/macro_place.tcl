set halo 2.0
set min_channel 8.0
set min_row_piece 14.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set scale [expr { ($core_ux - $core_lx) / 196.0 }]
set track_pitch [expr { double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu }]

# Each group lists its master, core edge, x span on a 196 um wide core and
# the orientations from west to east. C marks a channel to the macro before,
# A a macro that abuts it back to back.
# The last counter macro faces east, where the scheduler and register
# logic that reads it stands; facing west, 256 of its 297 wires crossed it
# on M6, the only layer over a macro (R028). Its channel is cut to 8.5 um,
# so that the rows east of it hold more of that logic (R031).
set groups {
  {u_ingress_buffer fakeregfile_128x64 south 22 90 {MY C-R0 A-MY C-R0 A-MY}}
  {u_counters fakeregfile_64x64 south 100 134 {R0 A-MY C-MY}}
  {u_context fakeregfile_64x64 north 22 138 {R0 A-MY C-R0 A-MY C-R0 A-MY C-R0 A-MY C-R0}}
}

# The register files hold their read and write data pins at the bottom of
# the pin edge. The north row has them next to the logic below it, but in
# the south row they face the core edge, and their wires run up to 30 um
# along the pin edge before they reach the logic: at 1.1 GHz the last
# counter macro and the first ingress macro overflowed at their write data
# pins (R085), and at 1.0 GHz the receivers of the first ingress macro
# spread 40 um north of it (R098). Both grades turn the south row upside
# down, which keeps each pin edge on its side.
set flipped {R0 MX MY R180}
set south_groups {}
foreach group $groups {
  lassign $group pattern master_name edge span_lx span_ux slots
  if { $edge == "south" } {
    set slots [lmap slot $slots { regsub {(R0|MY)$} $slot [dict get $flipped [regsub {^.*-} $slot {}]] }]
  }
  lappend south_groups [list $pattern $master_name $edge $span_lx $span_ux $slots]
}
set groups $south_groups

set channels {}
set rows {}
foreach group $groups {
  lassign $group pattern master_name edge span_lx span_ux slots

  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" || ![string match "*${pattern}*" [$inst getName]] } {
      continue
    }
    if { [$master getName] != $master_name } {
      error "[$inst getName] is a [$master getName], $master_name expected"
    }
    if { ![regexp {g_ram\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
      error "[$inst getName]: no g_ram index"
    }
    lappend found [list $index $inst]
  }
  if { [llength $found] != [llength $slots] } {
    error "$pattern: [llength $found] macros found, [llength $slots] expected"
  }
  set found [lsort -integer -index 0 $found]

  set master [[lindex $found 0 1] getMaster]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  set span_lx [expr { $core_lx + $span_lx * $scale }]
  set span_ux [expr { $core_lx + $span_ux * $scale }]
  set channel_count [llength [lsearch -all $slots C-*]]
  set channel [expr { ($span_ux - $span_lx - [llength $slots] * $width) / max(1, $channel_count) }]
  if { $channel_count > 0 && $channel < $min_channel } {
    error [format "%s: channels of %.2f um are under %.1f um, so the core is too narrow" \
      $pattern $channel $min_channel]
  }
  if { $edge == "south" } {
    set y $core_ly
  } else {
    set y [expr { $core_uy - $height }]
  }

  set x $span_lx
  set previous_ux ""
  foreach slot $slots entry $found {
    lassign [split $slot -] gap orient
    if { $orient == "" } {
      set orient $gap
    } elseif { $gap == "C" } {
      set x [expr { $x + $channel }]
    }
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # place_macro puts the pins on the M4 tracks, which can lift a north
    # macro past the core edge by part of a track
    set box [$inst getBBox]
    if { [$box yMax] > [$core yMax] } {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list $x [expr { $y - $track_pitch }]]
      set box [$inst getBBox]
    }
    $inst setPlacementStatus FIRM

    set lx [expr { double([$box xMin]) / $dbu }]
    set ux [expr { double([$box xMax]) / $dbu }]
    if { $gap == "C" } {
      lappend channels [list $previous_ux $lx $edge $height]
    }
    if { $previous_ux == "" } {
      dict set rows $pattern lx $lx
    }
    set previous_ux $ux
    puts [format "tcx macros: %-48s %s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      $lx [expr { double([$box yMin]) / $dbu }]]
    set x [expr { $x + $width }]
  }
  dict set rows $pattern ux $previous_ux
  dict set rows $pattern height $height
  puts [format "tcx macros: %s, %d macros from x %.2f to %.2f, channels %.2f um" \
    $pattern [llength $found] [dict get $rows $pattern lx] $previous_ux $channel]
}

# ingress buffer to counters channel
set ingress_ux [dict get $rows u_ingress_buffer ux]
set counters_lx [dict get $rows u_counters lx]
if { $counters_lx - $ingress_ux < $min_channel } {
  error [format "ingress buffer to counters: %.2f um, under %.1f um" \
    [expr { $counters_lx - $ingress_ux }] $min_channel]
}
set height [expr { min([dict get $rows u_ingress_buffer height], [dict get $rows u_counters height]) }]
lappend channels [list $ingress_ux $counters_lx south $height]

# channel blockages
# The row pieces left in the channels are too short for taps, so cut_rows
# drops them as well.
foreach channel $channels {
  lassign $channel lx ux edge height
  if { $edge == "south" } {
    set ly $core_ly
    set uy [expr { $core_ly + $height + $halo }]
  } else {
    set ly [expr { $core_uy - $height - $halo }]
    set uy $core_uy
  }
  odb::dbBlockage_create $block [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]
  puts [format "tcx macros: channel blockage %.3f %.3f %.3f %.3f" $lx $ly $ux $uy]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row_piece

# band under the context row
# The channel mouths of the context row carry the pin wires of two macros
# each into the central band, and global routing overflowed where the merge
# logic packed in front of them (R017). A soft blockage thins the cells
# there during global placement only.
set band_depth 9.0
set band_density 35
set context_lx [dict get $rows u_context lx]
set context_ux [dict get $rows u_context ux]
set band_uy [expr { $core_uy - [dict get $rows u_context height] - $halo }]
set band [odb::dbBlockage_create $block [expr { round(($context_lx - $halo) * $dbu) }] \
  [expr { round(($band_uy - $band_depth) * $dbu) }] [expr { round(($context_ux + $halo) * $dbu) }] \
  [expr { round($band_uy * $dbu) }]]
$band setMaxDensity $band_density
$band setSoft
puts [format "tcx macros: band under the context row %.3f to %.3f, up to %d%% cells" \
  [expr { $band_uy - $band_depth }] $band_uy $band_density]
