TCX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TCX_FLOW := $(TCX_ROOT)/flow

# The grade comes from the project's make: tcx_g11 for 1.1 GHz, tcx for
# 1.0 GHz, with the clock periods that the constraints read.
ifeq ($(filter tcx tcx_g11,$(TCX_GRADE)),)
$(error TCX_GRADE is tcx or tcx_g11; run the flow through the project's make)
endif

export DESIGN_NAME = tcx
export DESIGN_NICKNAME = tcx
export PLATFORM = asap7
export PLATFORM_DIR ?= $(TCX_ROOT)/build/platform/asap7_m7

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(TCX_ROOT)/build/$(TCX_GRADE)/synth/tcx.v
export SDC_FILE ?= $(TCX_ROOT)/constraints/tcx_func.sdc

# the block is signed off at SS, 0.63 V and 100 C, and the platform's default corner is the fast one
export CORNER = WC

# Setup is repaired at SS and hold at both corners. The register files have a
# typical view only, which stands in at each corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis maps to all three flavours. RVT comes first, since the flops,
# taps, ties and fillers take the first one.
export ASAP7_USE_VT = RVT LVT SLVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the register files have no layout, only their abstract
export GDS_ALLOW_EMPTY = fakeregfile_.*

# seven metal layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan
# the outline frozen at RTL freeze (Design specification, section Floorplan)
export DIE_AREA = 0 0 197.694 125.550
export CORE_AREA = 2.160 2.160 195.534 123.390
export PRE_FLOORPLAN_TCL = $(TCX_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TCX_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TCX_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TCX_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(TCX_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TCX_FLOW)/pdn_feeds.tcl

# placement
# The rows are 40% full after the scan swap and 43% after repair. A target
# density of 0.55 keeps related logic close and leaves ten points for the
# clock tree and timing repair.
export PLACE_DENSITY = 0.55
# At the default routing aim of the placer, global routing overflowed by 46
# tracks around the transcoder logic under the context macros (R004). A
# lower aim swells the cells there before they are legalized.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
# Global routing overflow followed wire length: a lower density and cell
# padding spread the cells and overflowed more (R027, R033). Placement is
# driven by wire length alone, which left 3 edges over where the timing
# weights left 9 (R035, R036), and setup at SS rose from +46.9 to +66.6 ps.
export GPL_TIMING_DRIVEN = 0
# Spare cell clusters are placed and fixed before global placement, so
# that the placer works round them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TCX_FLOW)/spare_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(TCX_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TCX_FLOW)/detail_place.tcl

# Every port is registered next to its edge, so port buffers would only add
# delay. The few ports that also reach other logic get one before global
# routing (R005).
export DONT_BUFFER_PORTS = 1

# clock tree
# The stage reads the constraints again once the tree is built, so that the
# port budgets follow the mean register arrival. The flow drops SDC_FILE
# before this stage, so the path goes under a name of its own.
export TCX_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(TCX_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TCX_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree aims at 65 ps of slew at the register pins at SS, where the stock
# aim of 45 ps took more and larger buffers for the same skew. Sign-off
# allows 60 ps at TT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 65
# The base keeps 10 ps of hold at sign-off for a later metal-only fix to
# spend. Hold is repaired to 15 ps on estimated wires, and the register file
# pins get 10 ps more in the repair constraints. Against the sign-off
# extraction the estimate lost at most 5 ps on 95% of the buffered scan, ring
# and other register endpoints and 14 ps on the register file data pins
# (R011). The ECO stage repairs what extraction takes beyond that.
export HOLD_SLACK_MARGIN = 15
# Setup is repaired to 40 ps on the flow's own parasitics, which read about
# 18 ps worse than the sign-off extraction, so that 50 ps stay at sign-off
# for a later metal-only fix in the units where functional fixes land.
export SETUP_SLACK_MARGIN = 40

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TCX_FLOW)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TCX_FLOW)/global_route.tcl

# detailed route and finishing
# Fill is plain filler cells, one and two sites wide, of each flavour, since
# a gap takes the implant of its neighbours. The platform's list would add
# its decap cells.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
                             FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export POST_FINAL_REPORT_TCL = $(TCX_FLOW)/final_report.tcl
