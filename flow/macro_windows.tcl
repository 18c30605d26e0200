# register file clock windows
# The lead of each register file's clock pins over the mean register arrival
# must be at least the low end at FF, for hold at the macro inputs, and at
# most the high end at SS, for setup into the macros, by macro group
# (Design specification, section Register file clock window).
set ::tcx_macro_windows {
  u_ingress_buffer {24.0 99.0}
  u_context {24.0 123.0}
  u_counters {24.0 158.0}
}

# the tree's delays at SS over those at FF
set ::tcx_corner_ratio 1.82

proc tcx_macro_window { inst_name } {
  foreach {prefix window} $::tcx_macro_windows {
    if { [string match "${prefix}.*" $inst_name] } {
      return $window
    }
  }
  error "$inst_name: no register file clock window"
}

# the window at FF alone, which the feed search aims at
proc tcx_macro_fast_window { inst_name } {
  lassign [tcx_macro_window $inst_name] low high
  return [list $low [expr { $high / $::tcx_corner_ratio }]]
}

proc tcx_macro_target { inst_name } {
  lassign [tcx_macro_fast_window $inst_name] low high
  return [expr { ($low + $high) / 2.0 }]
}

# distance outside the window at FF, negative inside it
proc tcx_macro_excess { inst_name ahead } {
  lassign [tcx_macro_fast_window $inst_name] low high
  return [expr { abs($ahead - ($low + $high) / 2.0) - ($high - $low) / 2.0 }]
}
