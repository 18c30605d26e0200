source [file join [file dirname [info script]] scan_cells.tcl]

# outline targets
set utilization 0.46
set aspect 1.6

# eight rows between die and core, where the pin wires turn into the core
set margin 2.16

set block [ord::get_db_block]
set dbu [tcx_dbu]
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
if { $site == "NULL" } {
  error "site $::env(PLACE_SITE) not found"
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  set twin [tcx_scan_twin $inst]
  if { $twin != "NULL" } {
    incr flop_count
    set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
  }
  set scan_area [expr { $scan_area + $area }]
}

puts [format "tcx outline: %d cells, %.1f um2, %.1f um2 with %d scan flops" \
  $cell_count $cell_area $scan_area $flop_count]
puts [format "tcx outline: %.1f um2 of macros" $macro_area]

# the outline is frozen once DIE_AREA and CORE_AREA are set in the config
if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  set core_width [expr { $core_ux - $core_lx }]
  set core_height [expr { $core_uy - $core_ly }]
  puts "tcx outline: frozen core $::env(CORE_AREA)"
} else {
  set core_target [expr { ($scan_area + $macro_area) / $utilization }]
  set core_height [expr { ceil(sqrt($core_target / $aspect) / $row_height) * $row_height }]
  set core_width [expr { ceil($core_target / $core_height / $site_width) * $site_width }]
  set core_lx $margin
  set core_ly $margin
  set core_ux [expr { $margin + $core_width }]
  set core_uy [expr { $margin + $core_height }]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_ux + $margin }] [expr { $core_uy + $margin }]]
  puts [format "tcx outline: target core %.1f um2 at %.0f%%" $core_target [expr { 100 * $utilization }]]
}

puts [format "tcx outline: core %.3f x %.3f um (aspect %.3f), utilization %.1f%%" \
  $core_width $core_height [expr { $core_width / $core_height }] \
  [expr { 100 * ($scan_area + $macro_area) / ($core_width * $core_height) }]]
puts "tcx outline: DIE_AREA = $::env(DIE_AREA)"
puts "tcx outline: CORE_AREA = $::env(CORE_AREA)"
