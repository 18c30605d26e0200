# Hand-off views of the final layout: the abstract and one timing view.
# CORNERS names a single corner, because with several loaded the fast view
# takes the slow corner's clock-to-output.
if { [llength $::env(CORNERS)] != 1 } {
  error "handoff: one corner a session, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the constraints without the driving cell, which the timing view would
# otherwise count into every input arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -scene $corner -library_name tcx_$corner $out/tcx_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/tcx.lef
}
