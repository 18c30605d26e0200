# the register file clock check on the built tree: once as built, then with
# one fault at a time, each of which must stop it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement

set check [file join $::env(TCX_ROOT) flow macro_clock_check.tcl]
set ::tcx_macro_check_stops 1
set mismatches 0

proc run_check { case_name verdict } {
  global check mismatches
  estimate_parasitics -placement
  set failed [catch { apply {{file} { source $file }} $check } message]
  if { $verdict == "pass" } {
    set matched [expr { !$failed }]
  } else {
    set matched [expr { $failed && [string match "*register files are clocked outside*" $message] }]
  }
  puts "[expr { $matched ? {ok  } : {MISS} }] $case_name: expected $verdict, got [expr { $failed ? "failure ($message)" : "pass" }]"
  if { !$matched } {
    incr mismatches
  }
}

set block [ord::get_db_block]
run_check built pass

# one macro's clock buffers fed straight from the root gate across the die
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set macro $inst
    break
  }
}
set buffer [[[$macro findITerm rclk] getNet] getFirstOutput]
[$buffer getInst] setDoNotTouch 0
set input [[$buffer getInst] findITerm A]
set feed [$input getNet]
set root [[[$block findInst u_root_gate.u_cell] findITerm GCLK] getNet]
$input disconnect
$input connect $root
run_check fed_from_root fail
$input disconnect
$input connect $feed

# one macro's clock pins hung on a register's own leaf net, as late as the
# registers
set leaf "NULL"
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net != "NULL" && [llength [$clock_net getITerms]] > 4 } {
      set leaf $clock_net
      break
    }
  }
}
set pin [$macro findITerm rclk]
set pin_net [$pin getNet]
$pin disconnect
$pin connect $leaf
set pin [$macro findITerm wclk]
$pin disconnect
$pin connect $leaf
run_check on_register_leaf fail

puts "tcx clock cases: $mismatches mismatches"
if { $mismatches > 0 } {
  error "$mismatches register file clock cases did not end as expected"
}
