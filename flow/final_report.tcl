# The stock report reads the extracted parasitics once, so they are read
# again for each corner before the figures are taken.
foreach scene {slow fast} {
  read_spef -corner $scene [file join $::env(RESULTS_DIR) 6_final.spef]
}
set ::tcx_stage final
source [file join [file dirname [info script]] timing_summary.tcl]
