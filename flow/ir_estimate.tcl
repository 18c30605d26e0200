source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The macros' Liberty power is a placeholder, so they take the figures of
# the sign-off limits. The cells run at the default activity.
set limits [file join [file dirname [info script]] .. signoff $::env(TCX_GRADE).limits.toml]
set stream [open $limits]
set macro_power {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts] } {
    dict set macro_power $master [expr { $milliwatts / 1000.0 }]
  }
}
close $stream
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { ![dict exists $macro_power $master] } {
    error "no power for $master in $limits"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
}
set limit [expr { 0.03 * $::env(VOLTAGE) }]
set worst 0.0
foreach net_name {VDD VSS} {
  set sources [file join $::env(WORK_HOME) power_sources_$net_name.vsrc]
  set voltages [file join $::env(REPORTS_DIR) 3_ir_$net_name.csv]
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  set stream [open $voltages]
  gets $stream
  set nominal [expr { $net_name == "VDD" ? $::env(VOLTAGE) : 0.0 }]
  while { [gets $stream line] >= 0 } {
    set voltage [lindex [split $line ,] end]
    set worst [expr { max($worst, abs($voltage - $nominal)) }]
  }
  close $stream
}
puts [format "tcx ir: worst static drop %.1f mV, limit %.1f mV" [expr { 1000 * $worst }] [expr { 1000 * $limit }]]
if { $worst > $limit } {
  error "static drop over 3% of the supply"
}
