add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# With one feed point a bump, most of the drop is the spreading out of that
# point. The vertical M7 straps carry it along y and the horizontal M6
# straps along x. At full load the west quarter, where the ingest logic
# stands 35 um from the nearest VSS feed, dropped 20.3 mV with 0.288 um M6
# straps (R011), over the limit of 18.9 mV. At 0.416 um about half of the M6
# tracks remain for the west-east buses, which also have M4.
# The VSS feed points lie farther from the west band than the VDD ones, and
# VSS dropped 2.98% there against 2.58% on VDD (R042). The VSS straps take
# 0.544 um and the VDD straps 0.288 um, on the same centres, so that the M6
# tracks left between them stay as they were.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.0 -offset 0.3
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.288 -pitch 2.0 -offset 0.564
add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.544 -pitch 2.0 -offset 1.436
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 1.5 -offset 0.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays put the M6 to M7 cuts 34 nm apart, under the
# deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grid
# The halo is half that of the rows, so that the core's M5 straps still
# reach the first row beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.0 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
