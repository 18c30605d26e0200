SHELL := /bin/bash
CONFIG := signoff/tcx.toml
SIGNOFF := signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk

# the flow starts from the synthesized netlist on the derived platform
$(FLOW_NETLIST): $(SYNTH_DIR)/tcx.v ;
$(FLOW_RESULTS)/1_2_yosys.v: $(STACK_DONE)

PLACED_DEF := build/flow/tcx_3_place.def
PLACED_NETLIST := $(FLOW_WORK)/tcx_3_place.v

.PHONY: picture all handoff bench function early placed-equivalence floorplan-check floorplan-cases ci signoff clean \
	macro-views

# the whole implementation, to the final layout and the hand-off views
all: stack synth flow-place flow-def flow-export handoff

# GDS, abstract LEF, slow and fast timing views, netlist, parasitics and
# constraints of the final layout, in build/handoff
handoff: flow-handoff

# the README's pictures, palette copies of the placed and the routed layout
picture: flow-picture flow-route-picture
	convert build/flow/tcx_place.png -colors 8 doc/images/tcx_place.png
	convert build/flow/tcx_route.png -colors 8 doc/images/tcx_route.png

# register file views for sign-off, without the power that the requirements replace
MACRO_VIEWS := $(addprefix build/macro_views/,fakeregfile_64x64.lib fakeregfile_128x64.lib)

build/macro_views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

macro-views: $(MACRO_VIEWS)

# testbench and coverage
bench: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_CORES)

function: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# constraints and taps on the placed layout
early: $(PLACED_DEF) $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(SIGNOFF_CORES)

# the last netlist of the placement flow against the RTL
placed-equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED_NETLIST) EQUIVALENCE_DIR=build/equivalence_placed

floorplan-check: flow-check

floorplan-cases: stack
	python3 tests/cases/floorplan/run_cases.py --platform $(STACK_PLATFORM)

ci:
	scripts/ci.sh stack stack-cases bench synth flow-place flow-def flow-check flow-check-cases floorplan-cases \
		check-reset-ports check-reset-ports-case placed-equivalence early

# the sign-off run, then the own checks on the final layout
signoff: all $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory checks SPEF=build/flow/final/tcx.spef
	$(MAKE) --no-print-directory stack-check STACK_GDS=build/flow/final/tcx.gds

clean:
	rm -rf build/synth build/flow build/signoff build/equivalence_placed build/floorplan_cases build/macro_views
