# ECO 2 on the 2.0 final layout: the edit list's pins are rewired, every
# other net is held as special wiring, and only the nets whose pins change
# are routed. The router moves neighbours and clock trunks on a routed
# database whatever their wire type, so the held nets must be special here;
# the routed nets are spliced into the 2.0 layout afterwards.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

proc find_object { kind name } {
  set object [$::block find$kind $name]
  if { $object == "NULL" } {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# edits
set changed [dict create]
set rows 0
set header 0
set edits [open $::env(ECO_EDITS)]
while { [gets $edits line] >= 0 } {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line "\t"]
  if { !$header } {
    if { $fields != {instance pin net} } {
      error "eco2: the edit list must start with the header instance, pin, net"
    }
    set header 1
    continue
  }
  if { [llength $fields] != 3 } {
    error "eco2: unparsed edit '$line'"
  }
  lassign $fields inst_name pin_name net_name
  set inst [find_object Inst $inst_name]
  if { $inst == "NULL" } {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "eco2: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  set net [find_object Net $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    puts "eco2: new net $net_name"
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  incr rows
}
close $edits
puts "eco2: $rows pins rewired, [dict size $changed] nets change"

# the changed nets lose their wiring; every other net is held as special
# wiring of the same shapes
foreach net [dict values $changed] {
  if { [$net isSpecial] } {
    error "eco2: the edits change the special net [$net getName]"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set held 0
set held_shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set box [$shape getBox]
        set center [$shape getViaXY]
        odb::dbSBox_create $special $via [lindex $center 0] [lindex $center 1] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2: $held nets held as special wiring, $held_shapes shapes"

# route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco2_route_drc.rpt

write_def $::env(DEF_OUT)
