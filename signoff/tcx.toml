include = "signoff/tcx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tcx.v"
def = "build/flow/final/tcx.def"
gds = "build/flow/final/tcx.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcx_shift.sdc"]

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan flops, chains and their ports are added after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# feed points under the bumps, as the grid script writes them
[power]
sources.VDD = [["M7", 39.410, 22.775], ["M7", 118.910, 22.775], ["M7", 78.410, 62.775], ["M7", 159.410, 62.775], ["M7", 39.410, 102.775], ["M7", 118.910, 102.775]]
sources.VSS = [["M7", 79.160, 22.775], ["M7", 158.660, 22.775], ["M7", 38.660, 62.775], ["M7", 118.160, 62.775], ["M7", 79.160, 102.775], ["M7", 158.660, 102.775]]

# the bench must fail on a model with the wrong CRC generator
[[fault]]
patch = "tests/cases/bench/model_crc_polynomial.patch"
fails = "bench"
