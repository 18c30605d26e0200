set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_IN)

# The supply straps would cover everything at this scale, so they are left
# out. Below about 800 pixels across, the viewer drops the standard cells.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr { $width / 800.0 }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG_OUT)
