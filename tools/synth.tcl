set settings {-out build/synth -libraries {} -platform {} -sdc constraints/tcx_func.sdc -threads 8}
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    if {![dict exists $settings $option]} { error "synth.tcl: unknown option $option" }
    dict set settings $option $value
}
foreach {option value} $settings { set [string range $option 1 end] $value }
set sources $argv
if {![llength $sources]} { error "synth.tcl: no RTL files" }
foreach path [concat $libraries $platform $sdc $sources] {
    if {![file exists $path]} { error "synth.tcl: missing $path" }
}
file mkdir $out
set_thread_count $threads

# libraries
# the register files come last, since the first file sets the units and
# theirs are ns and pF
set macros {fakeregfile_64x64 fakeregfile_128x64}
set libs {}
foreach flavour {LVT RVT SLVT} {
    lappend libs \
        $libraries/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $libraries/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $libraries/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $libraries/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $libraries/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $macros { lappend libs $libraries/$macro.lib }
read_liberty {*}$libs

# cells kept out
# DFFHQx4 has no scan twin, and the flow swaps each flop for its SDFH twin
# after the floorplan. Scan flops and latches never come from synthesis, and
# the xp and x1p sizes are barred by the platform.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# clock gates
# The load enables of registers behind the RTL's own gates become gates of
# their own, in place of the hold multiplexers, which saves about 270 um2.
# Their test enables are tied low here and taken to scan_en by the flow. The
# synchronizers and the ring crossing keep their clocks as written.
set_clock_gating -cells ICGx1_ASAP7_75t_R -except {u_ring_cdc/* u_core_reset/* u_ring_reset/*}

# layout estimate
read_lef [glob $platform/lef/*_tech_*.lef]
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# design
# every module is kept and optimized across its borders, which leaves the
# netlist as flat synthesis builds it but names each cell by its unit
read_rtl -top tcx {*}[concat {*}[lmap macro $macros { list -blackbox $macro }]] {*}$sources
set_flatten_separator .
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir /opt/signoff $sdc
# an always-enabled gate is a buffer to synthesis, so every instantiated
# clock gate is held
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [string match {*$_*} [get_full_name $cell]]} continue
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages

# the equivalence check takes the gates as enables by these hints
write_hints $out/hints

# register masters
# every flop needs an SDFH twin; the design has no flop with an asynchronous
# clear or set
set wrong {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^DFFHQNx[123]_} $master]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { lappend wrong "$name ($master)" }
}
if {[llength $wrong]} {
    error "synth.tcl: [llength $wrong] registers without a scan twin, such as [lrange $wrong 0 4]"
}

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# cells by unit
# the unit is the first level of the instance path; tcx holds the top's own
# cells and the logic that optimization moved between units
set units {}
foreach cell [get_cells *] {
    set unit tcx
    regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> unit
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0.0} }
    lassign [dict get $units $unit] cells flops area
    incr cells
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { incr flops }
    set area [expr {$area + [get_property $cell area]}]
    dict set units $unit [list $cells $flops $area]
}
set report [open $out/cells_by_unit.txt w]
puts $report [format "%-20s %8s %8s %10s" unit cells flops area_um2]
set total {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells flops area
    puts $report [format "%-20s %8d %8d %10.1f" $unit $cells $flops $area]
    set total [lmap sum $total part [list $cells $flops $area] { expr {$sum + $part} }]
}
puts $report [format "%-20s %8d %8d %10.1f" total {*}$total]
close $report

write_netlist -flat -paths $out/tcx.v
