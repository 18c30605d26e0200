# the region of ECO 2 in the 2.1 layout, with the nets whose pins changed
# highlighted
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_IN)

set edits [open $::env(ECO_EDITS)]
set nets {}
while { [gets $edits line] >= 0 } {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign [split $line "\t"] instance pin net
  if { $instance != "instance" && [lsearch -exact $nets $net] < 0 } {
    lappend nets $net
  }
}
close $edits

foreach net $nets {
  select -type Net -name $net -highlight 0
}
save_image -area $::env(AREA) -resolution 0.05 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PNG_OUT)
exit
