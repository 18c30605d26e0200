# The 1.1 GHz grade: the 1.0 GHz grade's RTL, ports, outline and feed points,
# with the core clock at 0.909 ns and the ring timed at four core periods,
# 3.636 ns, as the bench runs it (Design specification, section Grades).
include = "signoff/tcx_g11.limits.toml"
design = "design_g11.json"

# the layout under judgement; -D layout=... names an earlier stage's DEF
[vars]
layout = "build/tcx_g11/flow/final/tcx"

# Ports, pins, pin order and outline are those of releases 1.0 and 1.1, so
# that the neighbours' pin orders and the chip's floorplan still hold. The
# start is the 1.0 floorplan with its pins, built by make from the 1.0
# commit (make frozen-start), since no layout file is committed.
[frozen]
start = "build/start/tcx.def"
keep = ["ports", "pins", "pin_order", "outline"]

# A later metal-only fix can add only the spare hold buffers and reroutes
# hundreds of nets, so the base keeps 4 ps for it above the 6 ps that flat
# timing in the chip needs: 10 ps in both modes at FF and SS.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.010

# The goals of the grade were set before its first sign-off run. The
# standard cells drew 14.49 mW at full load at 1.0 GHz (release 3.0, run
# R083); scaled by the clock that is 15.94 mW, and 3.5% more allows for
# faster cells.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.5

# The register files' figure holds the switching of their read-data nets,
# which a layout can load: run R063's 23.902 mW scaled by the clock.
[[goal]]
figure = "macro_power_mw"
max = 26.30

# 16.5 mW of cells and 26.3 mW of register files on the frozen feed points
[[goal]]
figure = "ir_drop_pct"
max = 2.90

# release 2.1's cell area at 1.0 GHz
[[goal]]
figure = "cell_area_um2"
max = 7264

# 20 ps on every path at SS for flat timing in the chip and a neighbour's
# wiring; the 50 ps that the register unit, the counters, the calendar and
# the ring crossing keep for a later functional fix through spares is an
# own check on the sign-off's timing (make check-unit-setup).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[files]
synth = "build/tcx_g11/synth/tcx.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcx_func.sdc"]
vars = { TCX_CLK_PS = "909", TCX_RING_PS = "3636" }

[[mode]]
name = "shift"
sdc = ["constraints/tcx_shift.sdc"]
vars = { TCX_CLK_PS = "909", TCX_RING_PS = "3636" }

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# The requirements fix the register files' power for IR analysis at 1.2 and
# 1.8 mW, which [power] macro_mw adds to each instance. Their Liberty views are
# read with the power groups removed (make macro-views), so that this power is
# not counted twice; the timing arcs are the kit's.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macro_views/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macro_views/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan flops, chains and their ports are added after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# Power and drop are judged over the full-load window of the workload run,
# which starts after two whole double rounds of the calendar at full rate.
# The feed points lie under the bumps, as the grid script writes them.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["M7", 39.410, 22.775], ["M7", 118.910, 22.775], ["M7", 78.410, 62.775], ["M7", 159.410, 62.775], ["M7", 39.410, 102.775], ["M7", 118.910, 102.775]]
sources.VSS = [["M7", 79.160, 22.775], ["M7", 158.660, 22.775], ["M7", 38.660, 62.775], ["M7", 118.160, 62.775], ["M7", 79.160, 102.775], ["M7", 158.660, 102.775]]

# the bench must fail on the counters of release 1.0, whose block counts stop
# at 0xFFFFFFFF instead of rolling over
[[fault]]
patch = "tests/cases/bench/faults/counters_saturate.patch"
fails = "bench:run/test=errors,regfile_preset=u_counters.g_ram,17000,5,fffffffefffffff8"

# the bench must fail on the count of release 2.0, which no read clears; the
# errors run ends with the clearing reads
[[fault]]
patch = "tests/cases/bench/faults/counter_no_clear.patch"
fails = "bench:run/test=errors,regfile_preset=u_counters.g_ram,17000,5,fffffffefffffff8"

# the bench must fail on a model with the wrong CRC generator
[[fault]]
patch = "tests/cases/bench/model_crc_polynomial.patch"
fails = "bench"

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
modes = ["func"]
reason = "core reset, asserted and released through two flops without a reset of their own"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage"]
modes = ["func"]
reason = "ring reset, asserted and released through two flops without a reset of their own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge", "u_ring_cdc.core_ready", "u_calendar.switch_pending"]
reason = "four-phase request and acknowledge, the core-ready flag and the switch pending flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.request_write", "u_ring_cdc.request_address", "u_ring_cdc.request_data"]
reason = "held stable while the request is up, and taken by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_error", "u_regs.access_read_data"]
reason = "held until the request falls, and taken by the ring when its synchronized acknowledge rises"

# the bench must see the credit count keep its reset value when its clock gate stays closed
[[fault]]
patch = "tests/cases/bench/mutants/m07_credit_gate_reset.patch"
fails = "bench"

# directed tests of the second plan review, each against its bad input
[[fault]]
patch = "tests/cases/bench/review/idle_root_gate.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "tests/cases/bench/review/early_credit_load.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/bench/review/second_switch.patch"
fails = "bench:run/test=switch"

[[fault]]
patch = "tests/cases/bench/review/ring_reset_ignored.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/cases/bench/review/early_core_ready.patch"
fails = "bench:run/test=core_reset"
