set ::tcx_stage grt
source [file join [file dirname [info script]] timing_summary.tcl]
