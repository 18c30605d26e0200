# empty congestion reports
# The router writes a report only where edges are over capacity, and leaves
# an older one as it was, so the stage starts from empty ones.
foreach name {congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt
              congestion_post_recover_power.rpt} {
  close [open [file join $::env(REPORTS_DIR) $name] w]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# vias at register file pins
# The macros' M4 pins sit in a margin between the edge and their M4
# obstruction, which holds the ends of their own supply bars. An M5 via in
# that margin leaves its M4 patch 20 nm or less from a bar end (corner,
# end-of-line and spacing rules). Strips of M5 obstruction over the tracks
# in the margin keep the vias out, and the pins are reached along M4 from
# the channel instead.
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set grid [$block findTrackGrid $m5]
set reach [expr { [$m5 getWidth] / 2 + [$m5 getSpacing] }]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  set margin [$master getWidth]
  foreach obstruction [$master getObstructions] {
    if { [$obstruction getTechLayer] == $m4 } {
      set margin [expr { min($margin, [$obstruction xMin]) }]
    }
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  if { [$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] } {
    set low [$box xMin]
    set high [expr { [$box xMin] + $margin }]
  } else {
    set low [expr { [$box xMax] - $margin }]
    set high [$box xMax]
  }
  foreach x [$grid getGridX] {
    if { $x < $low || $x > $high } {
      continue
    }
    odb::dbObstruction_create $block $m5 [expr { $x - $reach }] [$box yMin] \
      [expr { $x + $reach }] [$box yMax]
    incr strips
  }
}
puts "tcx route: $strips M5 strips over register file pin margins"

# port buffers
# Every port that switches must meet a buffer or an inverter: each input may
# drive only those, and each output must be driven by one. A register does
# not count as one. Ports that still fail after the tree's repair get a
# buffer of their own beside their pin, kept from later repair.
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk} || $net == "NULL" } {
    continue
  }
  set input [expr { [$bterm getIoType] == "INPUT" }]
  if { $input } {
    set reached [$net getITerms]
  } else {
    set reached [list [$net getFirstOutput]]
  }
  set buffered 1
  foreach iterm $reached {
    if { $iterm == "NULL" || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered || [llength [$net getITerms]] == 0 } {
    continue
  }

  set pin_box [$bterm getBBox]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_buffer_net_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { $input } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr index
}
global_connect
detailed_placement
puts "tcx route: $index port buffers added"

# repair after global routing, with the router's own options
source $::env(TCX_ROUTER_HOOKS)
