source [file join [file dirname [info script]] scan_cells.tcl]

# the flow sources this inside a procedure, and the procedures below share these
global rows row_boxes blocked mouths cluster_cells places centres

# Spare cells let a later functional fix change metal only. Every
# standard-cell site must lie within 25 um of a spare of every kind. A
# cluster fills two rows about 4 um long, so its cells lie within 2.3 um of
# its centre.
set reach 25.0
set cluster_reach 2.3
set mouth_depth 12.0
set mouth_side 2.0

set mix {
  inv INVx1 2
  buf BUFx2 1
  hold HB1xp67 2
  nand NAND2xp5 2
  nor NOR2xp33 2
  flop SDFHx1 1
  and AND2x2 1
  or OR2x2 1
  xor XOR2xp5 1
  xnor XNOR2xp5 1
  aoi AOI22xp5 1
  oai OAI22xp5 1
  ringflop SDFHx1 1
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}

set block [ord::get_db_block]
set dbu [tcx_dbu]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set scale [expr { ($core_ux - $core_lx) / 196.0 }]

proc tcx_box_um { box } {
  set dbu [tcx_dbu]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

proc tcx_overlaps { a b } {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr { $alx < $bux - 1e-6 && $blx < $aux - 1e-6 && $aly < $buy - 1e-6 && $bly < $auy - 1e-6 }]
}

proc tcx_inside { x y box } {
  lassign $box lx ly ux uy
  return [expr { $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy }]
}

# rows, blockages and the fixed cells already placed
set rows {}
foreach row [$block getRows] {
  set box [tcx_box_um [$row getBBox]]
  set site [$row getSite]
  lappend rows [list {*}$box [expr { double([$site getWidth]) / $dbu }] [$row getOrient]]
}
set rows [lsort -real -index 1 $rows]
if { [llength $rows] == 0 } {
  error "no rows for the spare cells"
}

# a soft blockage only thins the cells under it, so spares may stand there
set blocked {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blocked [tcx_box_um [$blockage getBBox]]
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER FIXED} && [$inst isPlaced] } {
    lappend blocked [tcx_box_um [$inst getBBox]]
  }
}

# The mouths of the macro channels carry the macros' pin wires into the
# central band, so no cluster stands in front of them.
set mouths {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  lassign [tcx_box_um [$blockage getBBox]] lx ly ux uy
  if { abs($uy - $core_uy) < 0.01 } {
    lappend mouths [list [expr { $lx - $mouth_side }] [expr { $ly - $mouth_depth }] [expr { $ux + $mouth_side }] $uy]
  } elseif { abs($ly - $core_ly) < 0.01 } {
    lappend mouths [list [expr { $lx - $mouth_side }] $ly [expr { $ux + $mouth_side }] [expr { $uy + $mouth_depth }]]
  }
}

# obstacles by row
set row_boxes {}
foreach row $rows {
  set ly [lindex $row 1]
  set row_box [list [lindex $row 0] $ly [lindex $row 2] [lindex $row 3]]
  if { ![dict exists $row_boxes $ly] } {
    dict set row_boxes $ly {}
  }
  foreach box [concat $blocked $mouths] {
    if { [tcx_overlaps $row_box $box] } {
      dict lappend row_boxes $ly $box
    }
  }
}

# cluster cells in two rows, widths in um
set cluster_cells {}
foreach {kind cell count} $mix {
  set master [tcx_find_master ${cell}_ASAP7_75t_R]
  if { $master == "NULL" } {
    error "no master ${cell}_ASAP7_75t_R for the spare $kind cells"
  }
  for { set n 0 } { $n < $count } { incr n } {
    lappend cluster_cells [list $kind$n $master]
  }
}

proc tcx_cluster_width { cells } {
  set dbu [tcx_dbu]
  set width 0.0
  foreach cell $cells {
    set width [expr { $width + double([[lindex $cell 1] getWidth]) / $dbu }]
  }
  return $width
}

# first free span of a row piece that holds the width, nearest to x
proc tcx_free_span { row x width } {
  lassign $row lx ly ux uy site orient
  foreach shift [list 0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10] {
    set start [expr { $lx + round(($x + $shift - $width / 2 - $lx) / $site) * $site }]
    set end [expr { $start + $width }]
    if { $start < $lx || $end > $ux } {
      continue
    }
    set span [list $start $ly $end $uy]
    set free 1
    foreach box [dict get $::row_boxes $ly] {
      if { [tcx_overlaps $span $box] } {
        set free 0
        break
      }
    }
    if { $free } {
      return $start
    }
  }
  return ""
}

# two neighbouring rows nearest to the target with room for half the cells each
proc tcx_find_place { x y cells } {
  set half [expr { ([llength $cells] + 1) / 2 }]
  set lower_width [expr { [tcx_cluster_width [lrange $cells 0 [expr { $half - 1 }]]] }]
  set upper_width [expr { [tcx_cluster_width [lrange $cells $half end]] }]
  set candidates {}
  set count [llength $::rows]
  for { set index 0 } { $index < $count - 1 } { incr index } {
    set lower [lindex $::rows $index]
    set distance [expr { abs([lindex $lower 3] - $y) }]
    if { $distance > 12.0 } {
      continue
    }
    lappend candidates [list $distance $index]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set index [lindex $candidate 1]
    set lower [lindex $::rows $index]
    # the upper row must abut the lower one and overlap it at x
    foreach upper [lrange $::rows [expr { $index + 1 }] [expr { $index + 12 }]] {
      if { abs([lindex $upper 1] - [lindex $lower 3]) > 0.001 } {
        continue
      }
      if { $x < [lindex $upper 0] || $x > [lindex $upper 2] || $x < [lindex $lower 0] || $x > [lindex $lower 2] } {
        continue
      }
      set lower_start [tcx_free_span $lower $x $lower_width]
      set upper_start [tcx_free_span $upper $x $upper_width]
      if { $lower_start != "" && $upper_start != "" } {
        return [list $lower $lower_start $upper $upper_start $cells]
      }
    }
  }
  return ""
}

proc tcx_uncovered { samples centres reach } {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach centre $centres {
      if { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend left $sample
    }
  }
  return $left
}

proc tcx_take { x y place } {
  lassign $place lower lower_start upper upper_start cells
  set half [expr { ([llength $cells] + 1) / 2 }]
  set lower_end [expr { $lower_start + [tcx_cluster_width [lrange $cells 0 [expr { $half - 1 }]]] }]
  set upper_end [expr { $upper_start + [tcx_cluster_width [lrange $cells $half end]] }]
  dict lappend ::row_boxes [lindex $lower 1] [list $lower_start [lindex $lower 1] $lower_end [lindex $lower 3]]
  dict lappend ::row_boxes [lindex $upper 1] [list $upper_start [lindex $upper 1] $upper_end [lindex $upper 3]]
  set centre [list [expr { (min($lower_start, $upper_start) + max($lower_end, $upper_end)) / 2 }] [lindex $lower 3]]
  lappend ::places [list {*}$centre $place]
  lappend ::centres $centre
  return $centre
}

# nearest free place to a target, moving in steps of 2 um
proc tcx_place_near { x y } {
  foreach step {0 2 4 6 8 10 12 14} {
    foreach offset [list [list 0 [expr { -$step }]] [list 0 $step] [list $step 0] [list [expr { -$step }] 0]] {
      set try_x [expr { $x + [lindex $offset 0] }]
      set try_y [expr { $y + [lindex $offset 1] }]
      set place [tcx_find_place $try_x $try_y $::cluster_cells]
      if { $place != "" } {
        return [list $try_x $try_y $place]
      }
    }
  }
  return ""
}

# Cluster places are chosen from free places on a 4 um grid, each covering
# sample sites not yet within reach. The samples lie 1 um apart on every
# fourth row, within 1.1 um of every site.
set samples {}
set candidates {}
foreach row $rows {
  lassign $row lx ly ux uy
  set y [expr { ($ly + $uy) / 2 }]
  set row_index [expr { int(round(($ly - $core_ly) / ($uy - $ly))) }]
  if { $row_index % 4 == 0 } {
    for { set x [expr { $lx + 0.1 }] } { $x < $ux } { set x [expr { $x + 1.0 }] } {
      lappend samples [list $x $y]
    }
    lappend samples [list [expr { $ux - 0.1 }] $y]
  }
  if { $row_index % 15 == 7 } {
    for { set x [expr { $lx + 2.0 }] } { $x < $ux - 2.0 } { set x [expr { $x + 4.0 }] } {
      if { [tcx_find_place $x $y $::cluster_cells] != "" } {
        lappend candidates [list $x $y]
      }
    }
  }
}

set radius [expr { $reach - $cluster_reach - 1.1 }]
set reached {}
foreach candidate $candidates {
  lassign $candidate cx cy
  set within {}
  set index 0
  foreach sample $samples {
    if { abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy) <= $radius } {
      lappend within $index
    }
    incr index
  }
  lappend reached $within
}

# The sample that the fewest free places reach is covered first, by the
# place among those that covers most other samples, so that the clusters
# fill the corners and narrow bands before the open middle.
set covering [lrepeat [llength $samples] {}]
set index 0
foreach within $reached {
  foreach sample $within {
    lset covering $sample [concat [lindex $covering $sample] $index]
  }
  incr index
}

set places {}
set centres {}
set covered [lrepeat [llength $samples] 0]
set dropped [lrepeat [llength $candidates] 0]
set left [llength $samples]
while { $left > 0 } {
  set hardest -1
  set fewest 1e9
  set index 0
  foreach options $covering {
    if { ![lindex $covered $index] } {
      set count 0
      foreach option $options {
        if { ![lindex $dropped $option] } {
          incr count
        }
      }
      if { $count > 0 && $count < $fewest } {
        set hardest $index
        set fewest $count
      }
    }
    incr index
  }
  if { $hardest < 0 } {
    break
  }

  set best -1
  set best_count 0
  foreach option [lindex $covering $hardest] {
    if { [lindex $dropped $option] } {
      continue
    }
    set count 0
    foreach sample [lindex $reached $option] {
      if { ![lindex $covered $sample] } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best $option
      set best_count $count
    }
  }

  # a candidate that earlier clusters have taken is dropped
  lset dropped $best 1
  lassign [lindex $candidates $best] x y
  set place [tcx_find_place $x $y $::cluster_cells]
  if { $place == "" } {
    continue
  }
  lassign [tcx_take $x $y $place] x y
  set index 0
  foreach sample $samples {
    if { ![lindex $covered $index] && abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $radius } {
      lset covered $index 1
      incr left -1
    }
    incr index
  }
}

# clusters whose samples all lie within reach of others are dropped, the
# last chosen first
foreach place [lreverse $places] {
  set centre [lrange $place 0 1]
  set others {}
  foreach other $centres {
    if { $other != $centre } {
      lappend others $other
    }
  }
  set own {}
  foreach sample $samples {
    if { abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1]) <= $radius } {
      lappend own $sample
    }
  }
  if { [llength [tcx_uncovered $own $others $radius]] == 0 } {
    set centres $others
    set places [lsearch -all -inline -not -exact $places $place]
  }
}

# clusters added for sample sites that the greedy choice left out of reach
set left [tcx_uncovered $samples $centres $radius]
while { [llength $left] > 0 } {
  lassign [lindex $left 0] x y
  set found [tcx_place_near $x $y]
  if { $found == "" } {
    error [format "no room for a spare cluster near %.1f %.1f" $x $y]
  }
  set left [tcx_uncovered $left [list [tcx_take {*}$found]] $radius]
}

# instances, nets and ties
set clk_net [[$block findBTerm clk] getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $clk_net == "NULL" || $ring_net == "NULL" || $scan_en_net == "NULL" } {
  error "clk, ring_clk or scan_en has no net for the spare flops"
}

set index 0
set spare_count 0
set ring_count 0
foreach place [lsort -real -index 0 [lsort -real -index 1 $places]] {
  lassign $place x y spans
  lassign $spans lower lower_start upper upper_start cells
  set cluster [format "c%02d" $index]
  set half [expr { ([llength $cells] + 1) / 2 }]
  set row_cells [list [list $lower $lower_start [lrange $cells 0 [expr { $half - 1 }]]] \
    [list $upper $upper_start [lrange $cells $half end]]]

  set insts {}
  foreach row_entry $row_cells {
    lassign $row_entry row start entries
    set x_place $start
    foreach entry $entries {
      lassign $entry name master
      set inst [odb::dbInst_create $block $master "spare_${cluster}_$name"]
      $inst setOrient [lindex $row 5]
      $inst setLocation [expr { round($x_place * $dbu) }] [expr { round([lindex $row 1] * $dbu) }]
      $inst setPlacementStatus FIRM
      dict set insts $name $inst
      set x_place [expr { $x_place + double([$master getWidth]) / $dbu }]
      incr spare_count
    }
  }

  set high [odb::dbNet_create $block "spare_${cluster}_high"]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  [[dict get $insts tiehi0] findITerm H] connect $high
  [[dict get $insts tielo0] findITerm L] connect $low

  # inputs alternate low and high, so that both ties serve and every
  # output is static
  dict for {name inst} $insts {
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      $inst setDoNotTouch 1
      continue
    }
    if { [string match SDFH* $master_name] } {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm SI] connect $scan_en_net
      [$inst findITerm CLK] connect [expr { [string match ringflop* $name] ? $ring_net : $clk_net }]
      if { [string match ringflop* $name] } {
        incr ring_count
      }
      continue
    }
    set tie 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [expr { $tie ? $high : $low }]
        set tie [expr { !$tie }]
      }
    }
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts [format "tcx spares: cluster %s at %.1f %.1f, %d cells" $cluster $x $y [dict size $insts]]
  incr index
}
global_connect

# reach of the clusters over the sampled sites
set worst 0.0
foreach sample $samples {
  lassign $sample x y
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr { min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) }]
  }
  set worst [expr { max($worst, $nearest) }]
}
puts [format "tcx spares: %d clusters, %d cells, %d ring flops, farthest sampled site %.1f um from a cluster centre" \
  $index $spare_count $ring_count $worst]
if { $worst > $radius } {
  error [format "a site lies %.1f um from the nearest spare cluster" $worst]
}
