# tree wires priced as M5, where the trunks run
set_wire_rc -clock -layer M5

# The tree builder would give the register files a tree of their own, far
# from the register leaves. Their clock pins come off the tree here and are
# hung on the register tree once it is built.
set ::tcx_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "[$inst getName]/$pin is not connected"
    }
    lappend ::tcx_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if { [llength $::tcx_macro_clocks] != 34 } {
  error "[llength $::tcx_macro_clocks] register file clock pins found, 34 expected"
}
puts "tcx clock: [llength $::tcx_macro_clocks] register file clock pins taken off the tree"

# tied inputs of the register files
# The floorplan gives every tied pin a tie cell of its own, about 64 for each
# macro's write mask alone, and their cells and wires crowd the channel
# mouths. The pins of a macro tied to one value share one tie cell instead,
# kept from the repairs, which would split it again.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set merged 0
foreach inst $macros {
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> value] } {
      continue
    }
    set alone 1
    foreach other [$net getITerms] {
      if { $other != $driver && [$other getInst] != $inst } {
        set alone 0
      }
    }
    if { !$alone } {
      continue
    }
    if { ![dict exists $kept $value] } {
      dict set kept $value $net
      continue
    }
    set shared [dict get $kept $value]
    if { $shared == $net } {
      continue
    }
    $iterm disconnect
    $iterm connect $shared
    if { [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr merged
    }
  }
}
set shared_ties 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
         && [llength [$net getITerms]] > 2 && ![[$driver getInst] isDoNotTouch] } {
      [$driver getInst] setDoNotTouch 1
      $net setDoNotTouch 1
      incr shared_ties
    }
  }
}
puts "tcx ties: $merged tie cells of register file pins merged away, $shared_ties shared ones kept"
