source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if { $port == "NULL" } {
  error "no scan_en port"
}
set scan_en [$port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $port connect $scan_en
}

set swapped 0
set kept {}
set synchronizers 0
foreach inst [$block getInsts] {
  set twin [tcx_scan_twin $inst]
  if { $twin == "NULL" } {
    if { [tcx_is_synchronizer $inst] && [string match DFF* [[$inst getMaster] getName]] } {
      incr synchronizers
    }
    if { [regexp {^(DFF|DHL|DLL|SDF)} [[$inst getMaster] getName]] } {
      dict incr kept [[$inst getMaster] getName]
    }
    continue
  }

  # the scan flop has two pins more, which swapMaster refuses, so the
  # instance is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en

  # SI is held on scan_en until the chains are stitched by location after
  # global placement
  [$inst findITerm SI] connect $scan_en
  incr swapped
}

puts "tcx scan: $swapped flops swapped to scan flops, $synchronizers synchronizer flops kept"

# The crossings always hold synchronizers, so finding none means their
# names have changed and they would have gone into the chains.
if { $synchronizers == 0 } {
  error "no synchronizer flops found"
}
dict for {master count} $kept {
  puts "tcx scan: $count $master kept"
}

# Clock gates that synthesis makes from register enables have their test
# enable tied low. In shift every register must see the clock, so these
# gates take scan_en as the gates of the RTL do.
# The floorplan's timing repair can buffer scan_en on its way to a gate of
# the RTL.
proc tcx_buffered_from { net source } {
  for { set depth 0 } { $depth < 4 && $net != "NULL" && $net != $source } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { $net == $source }]
}

set opened 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if { [tcx_buffered_from $net $scan_en] } {
    continue
  }
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
    error "[$inst getName]/SE is neither scan_en nor tied low"
  }
  $pin disconnect
  $pin connect $scan_en
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  incr opened
}
puts "tcx scan: $opened clock gates of synthesis take scan_en"
