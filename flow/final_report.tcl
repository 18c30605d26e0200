# The stock report reads the extracted parasitics once, so they are read
# again for each corner before the figures are taken.
foreach scene {slow fast} {
  read_spef -corner $scene [file join $::env(RESULTS_DIR) 6_final.spef]
}
# The flow carries the repair constraints along, so the figures are taken
# with the sign-off constraints read again.
set ::clock_tree_built 1
source $::env(TCX_CONSTRAINTS)
set ::tcx_stage final
source [file join [file dirname [info script]] timing_summary.tcl]
