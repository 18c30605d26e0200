source [file join [file dirname [info script]] scan_cells.tcl]

set clk_chains 7

# bands of 15 rows keep each hop of a chain within a few microns
set band_height 4.0

# serpentine through bands of rows
proc tcx_bands { items direction band_height } {
  set bands {}
  foreach item $items {
    dict lappend bands [expr { int(floor([lindex $item 2] / $band_height)) }] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if { $direction == "south" } {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if { !$eastward } {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr { !$eastward }]
  }
  return $order
}

# south through the west half of a strip, north through the east half
proc tcx_strip_order { items band_height } {
  set items [lsort -real -index 1 $items]
  set half [expr { [llength $items] / 2 }]
  return [concat \
    [tcx_bands [lrange $items 0 [expr { $half - 1 }]] south $band_height] \
    [tcx_bands [lrange $items $half end] north $band_height]]
}

# dead drivers of a net
proc tcx_sweep { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set inst_net [$iterm getNet]
      if { $inst_net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set used 1
      } else {
        lappend inputs $inst_net
      }
    }
    if { $used } {
      continue
    }
    odb::dbInst_destroy $inst
    foreach inst_net $inputs {
      tcx_sweep $inst_net
    }
  }
}

set block [ord::get_db_block]
set dbu [tcx_dbu]

set clk_items {}
set ring_items {}
foreach inst [$block getInsts] {
  if { ![tcx_is_scan_flop $inst] } {
    continue
  }
  set box [$inst getBBox]
  set item [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  switch [tcx_clock_root $inst] {
    clk { lappend clk_items $item }
    ring_clk { lappend ring_items $item }
    default { error "[$inst getName]: clock traces to neither clk nor ring_clk" }
  }
}
if { [llength $clk_items] < $clk_chains || [llength $ring_items] == 0 } {
  error "[llength $clk_items] clk and [llength $ring_items] ring_clk scan flops, too few for eight chains"
}

# Chains 0 to 6 take the clk flops in vertical strips of equal length and
# chain 7 the ring_clk flops. Each chain runs south through the west half of
# its strip and back north through the east half, so that it starts and ends
# near the north edge.
set chains {}
set clk_items [lsort -real -index 1 $clk_items]
set count [llength $clk_items]
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set first [expr { $chain * $count / $clk_chains }]
  set last [expr { ($chain + 1) * $count / $clk_chains - 1 }]
  lappend chains [tcx_strip_order [lrange $clk_items $first $last] $band_height]
}
lappend chains [tcx_strip_order $ring_items $band_height]

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $gate_master == "NULL" || $scan_en_net == "NULL" } {
  error "no AND2x2_ASAP7_75t_R master or no scan_en net for the scan-out gates"
}

set report [open [file join $::env(WORK_HOME) scan_chains.txt] w]
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  set clock [expr { $chain < $clk_chains ? "clk" : "ring_clk" }]
  puts $report "chain $chain $clock [llength $order]"
  set length 0.0
  set previous [list 0 [expr { double([[$scan_in getBBox] xMin]) / $dbu }] \
    [expr { double([[$scan_in getBBox] yMin]) / $dbu }]]
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $qn connect $net
    }
    set length [expr { $length + abs([lindex $item 1] - [lindex $previous 1]) \
      + abs([lindex $item 2] - [lindex $previous 2]) }]
    set previous $item
    puts $report [$inst getName]
  }

  # The last flop reaches scan_out through an AND with scan_en, so that the
  # output stays low outside shift and no functional net toggles a pin.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set last_box [[lindex $previous 0] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  set placeholder [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  # the tie net that held the port low keeps the port's name and other loads,
  # and a netlist written later would join the two under that name
  if { $placeholder != "NULL" } {
    if { [$placeholder getName] == [$scan_out getName] } {
      $placeholder rename "scan_tie_$chain"
    }
    tcx_sweep $placeholder
  }
  puts [format "tcx scan: chain %d on %s, %d flops, %.0f um from scan_in" \
    $chain $clock [llength $order] $length]
  incr chain
}
close $report
global_connect
