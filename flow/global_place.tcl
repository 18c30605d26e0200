source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] place_checks.tcl]

# The band under the context row only thins the global placement. DEF has
# no form for a soft blockage with a density, and the detailed placer would
# take it for a hard one, so it goes now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}
