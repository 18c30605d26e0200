# the placement gates on a placed database: once as placed, then with one
# fault at a time, each of which must stop them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set checks [file join $::env(TCX_ROOT) flow place_checks.tcl]
set mismatches 0

proc run_checks { case_name verdict } {
  global checks mismatches
  set failed [catch { apply {{file} { source $file }} $checks } message]
  if { $verdict == "pass" } {
    set matched [expr { !$failed }]
  } else {
    set matched [expr { $failed && [string match "*placement checks failed*" $message] }]
  }
  puts "[expr { $matched ? {ok  } : {MISS} }] $case_name: expected $verdict, got [expr { $failed ? "failure ($message)" : "pass" }]"
  if { !$matched } {
    incr mismatches
  }
}

set block [ord::get_db_block]
run_checks placed pass

# queries of the constraints that match nothing
set ::tcx_constraints [file join $::env(TCX_ROOT) tests cases floorplan unmatched.sdc]
run_checks unmatched_constraints fail
unset ::tcx_constraints

# ring_clk gone: its registers and outputs are unconstrained
delete_clock [get_clocks ring_clk]
run_checks unconstrained_endpoints fail
read_sdc [file join $::env(RESULTS_DIR) 2_floorplan.sdc]

# a macro turned R180
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set macro $inst
    break
  }
}
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R180
run_checks turned_macro fail
$macro setOrient $orient
$macro setPlacementStatus FIRM

# a cell off its ground net
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    set cell $inst
    break
  }
}
set ground [$cell findITerm VSS]
set net [$ground getNet]
$ground disconnect
run_checks unconnected_supply fail
$ground connect $net

run_checks restored pass

# the gate after detailed placement, on cells not yet legalized
set failed [catch { apply {{file} { source $file }} [file join $::env(TCX_ROOT) flow detail_place.tcl] } message]
set matched [expr { $failed && [string match "*detailed placement checks failed*" $message] }]
puts "[expr { $matched ? {ok  } : {MISS} }] not_legalized: expected fail, got [expr { $failed ? "failure ($message)" : "pass" }]"
if { !$matched } {
  incr mismatches
}

puts "place check cases: $mismatches mismatches"
if { $mismatches > 0 } {
  error "$mismatches placement check cases not as expected"
}
