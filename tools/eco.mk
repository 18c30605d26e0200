# ECO 2 on the 2.0 final layout: UNPROVISIONED_WORDS is cleared on read,
# with spare cells and metal only. The 2.0 sources stay as they are; the
# RTL, model and bench change is a patch applied to a copy under build/eco2.
ECO2 := build/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCH := eco/unprovisioned_clear.patch
ECO2_EDITS := eco/unprovisioned_clear.tsv
ECO2_COPIED := $(FILES) $(MACRO_MODELS) model/tcx_model_pkg.sv tb/tcx_tb.sv
ECO2_FILES := $(addprefix $(ECO2_SOURCES)/,$(FILES))
ECO2_MACRO_MODELS := $(addprefix $(ECO2_SOURCES)/,$(MACRO_MODELS))
ECO2_CONFIG := signoff/tcx_eco2.toml
ECO2_FINAL := $(ECO2)/final
ECO2_LEFS := $(STACK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)
ECO2_NETLIST_RUN ?= +test=unprovisioned_clear

.PHONY: eco2 eco2-sources eco2-synth eco2-forecast eco2-route eco2-layout eco2-wiring eco2-handoff \
	eco2-bench eco2-signoff-run eco2-checks eco2-floorplan-check eco2-reset eco2-netlist-run eco2-stack eco2-feeds \
	eco2-spares eco2-clocks eco2-signoff

# The 2.0 bench faults and the fault of the change itself (2.0's counter,
# which no read clears) are planted in the patched copy, so their paths are
# moved there.
ECO2_FAULTS := eco/faults/clear_removed.patch tests/cases/bench/faults/counters_saturate.patch \
	tests/cases/bench/model_crc_polynomial.patch tests/cases/bench/mutants/m07_credit_gate_reset.patch \
	$(sort $(wildcard tests/cases/bench/review/*.patch))

$(ECO2_SOURCES)/patched.md5: $(ECO2_COPIED) $(ECO2_PATCH) $(ECO2_FAULTS) FORCE
	mkdir -p $(@D)
	cat $(ECO2_COPIED) $(ECO2_PATCH) $(ECO2_FAULTS) | md5sum > $@.new
	cmp -s $@.new $@ || { rm -rf $(ECO2_SOURCES)/rtl $(ECO2_SOURCES)/model $(ECO2_SOURCES)/tb $(ECO2)/faults \
		&& cp --parents $(ECO2_COPIED) $(ECO2_SOURCES) \
		&& patch -s -p1 -d $(ECO2_SOURCES) < $(ECO2_PATCH) \
		&& for fault in $(ECO2_FAULTS); do mkdir -p $(ECO2)/faults/$$(dirname $$fault) \
			&& sed -E 's#^(---|\+\+\+) ([ab])/(rtl|model|tb)/#\1 \2/$(ECO2_SOURCES)/\3/#' $$fault > $(ECO2)/faults/$$fault \
			|| exit 1; done \
		&& mv $@.new $@; }
	rm -f $@.new

eco2-sources: $(ECO2_SOURCES)/patched.md5

# the patched RTL synthesized afresh, for the equivalence checks
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2)/synth FILES="$(ECO2_FILES)"

# the bench on the patched sources, as CI runs it
eco2-bench: eco2-sources $(MACRO_VIEWS)
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2)/signoff_bench -j $(SIGNOFF_CORES)

# Forecast: the hand-written edits applied to the 2.0 final netlist must be
# equal to the patched RTL before any layout run; the forecast report lists
# the spares, their distances, the ties they leave and the nets that change.
ECO2_FORECAST := $(ECO2)/forecast

$(ECO2_FORECAST)/edited.v: $(FLOW_FINAL)/tcx.v $(ECO2_EDITS) scripts/apply_edits.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/apply_edits.py $< --edits $(ECO2_EDITS) --lef $(LAYOUT_LEFS) --out $@.part \
		> $(ECO2_FORECAST)/apply.log 2>&1; status=$$?; grep '^APPLY EDITS' $(ECO2_FORECAST)/apply.log; \
	[ $$status -eq 0 ] || { rm -f $@.part; exit 1; }
	mv $@.part $@

$(ECO2_FORECAST)/equivalent: $(ECO2_FORECAST)/edited.v eco2-synth
	rm -f $@
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(ECO2)/synth FILES="$(ECO2_FILES)" \
		NETLIST=$(ECO2_FORECAST)/edited.v EQUIVALENCE_DIR=$(ECO2_FORECAST)/eqcheck
	grep 'Verdict: EQUIVALENT' $(ECO2_FORECAST)/eqcheck/run.log > $@

eco2-forecast: $(ECO2_FORECAST)/equivalent scripts/eco_forecast.py
	$(PYTHON_EXE) scripts/eco_forecast.py --edits $(ECO2_EDITS) --def $(FLOW_FINAL)/tcx.def \
		--lef $(LAYOUT_LEFS) --report $(ECO2_FORECAST)/report.txt

# Layout: the edits on the 2.0 final layout with every other net held as
# special wiring, the changed nets routed and spliced into the 2.0 DEF, and
# the stock final report and GDS merge on the result, in a work folder of
# the ECO's own.
ECO2_ROUTE := $(ECO2)/route
ECO2_WORK := $(FLOW_ROOT)/$(ECO2)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/tcx/eco2
ECO2_LOGS := $(ECO2_WORK)/logs/asap7/tcx/eco2
ECO2_MAKE = $(FLOW_MAKE) WORK_HOME=$(ECO2_WORK) FLOW_VARIANT=eco2
ECO2_SESSION = LEF_FILES="$(ECO2_LEFS)" $(FLOW_PNR) -exit -no_init -threads $(FLOW_CORES)

$(ECO2_ROUTE)/tcx_routed.def: $(FLOW_FINAL)/tcx.def $(ECO2_EDITS) eco/eco2.tcl | $(ECO2_FORECAST)/equivalent
	rm -rf $(@D) && mkdir -p $(@D)
	DEF_IN=$(FLOW_FINAL)/tcx.def ECO_EDITS=$(ECO2_EDITS) DEF_OUT=$@.part ECO_REPORTS=$(@D) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 $(ECO2_SESSION) eco/eco2.tcl > $(@D)/eco2.log 2>&1 \
		|| { tail -20 $(@D)/eco2.log; exit 1; }
	grep -E '^eco2: [0-9]' $(@D)/eco2.log
	grep -E 'DRT-0199|Number of violations' $(@D)/eco2.log | tail -1
	test -e $(@D)/eco2_route_drc.rpt && ! test -s $(@D)/eco2_route_drc.rpt \
		|| { echo "eco2: the router left violations, $(@D)/eco2_route_drc.rpt"; exit 1; }
	mv $@.part $@

$(ECO2_ROUTE)/tcx_spliced.def: $(ECO2_ROUTE)/tcx_routed.def scripts/splice_nets.py
	$(PYTHON_EXE) scripts/splice_nets.py $(FLOW_FINAL)/tcx.def $< --edits $(ECO2_EDITS) --out $@.part
	mv $@.part $@

eco2-route: $(ECO2_ROUTE)/tcx_spliced.def

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_ROUTE)/tcx_spliced.def eco/eco2_database.tcl
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	DEF_IN=$< DB_OUT=$@.part.odb $(ECO2_SESSION) eco/eco2_database.tcl > $(ECO2_LOGS)/6_0_database.log 2>&1 \
		|| { tail -20 $(ECO2_LOGS)/6_0_database.log; exit 1; }
	cp $(FLOW_SDC) $(ECO2_RESULTS)/6_1_fill.sdc
	mv $@.part.odb $@

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_MAKE) do-6_report do-gds
	test -s $@

# copied only when changed, so that a run reading them is not disturbed
eco2-layout: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_FINAL)
	for view in def gds v spef; do \
		cmp -s $(ECO2_RESULTS)/6_final.$$view $(ECO2_FINAL)/tcx.$$view \
			|| cp $(ECO2_RESULTS)/6_final.$$view $(ECO2_FINAL)/tcx.$$view || exit 1; \
	done

# every net outside the edits keeps the wiring of 2.0, clock nets first
ECO2_WIRING = WIRING_START=$(FLOW_FINAL)/tcx.def WIRING_ECO=$(ECO2_FINAL)/tcx.def WIRING_EDITS=$(ECO2_EDITS) \
	WIRING_DIR=$(ECO2)/checks/wiring

eco2-wiring:
	$(MAKE) --no-print-directory check-wiring check-wiring-cases $(ECO2_WIRING)

# hand-off views of release 2.1, with the used spares marked in the list
eco2-handoff: eco2-layout
	$(call handoff_views,$(FLOW_ROOT)/$(ECO2)/handoff,$(ECO2_MAKE),$(ECO2_FINAL),$(ECO2_LOGS),$(ECO2_WORK),$(ECO2_LOGS),--used $(ECO2_EDITS))

eco2: eco2-forecast eco2-layout eco2-handoff

# sign-off of the ECO, then the own checks on its layout
ECO2_SIGNOFF_SPEF := build/signoff/tcx_eco2/parasitics/SS.spef
ECO2_CHECKS = CHECKS_DIR=$(ECO2)/checks CHECK_DEF=$(ECO2_FINAL)/tcx.def NETLIST=$(ECO2_FINAL)/tcx.v \
	RESET_NETLIST=$(ECO2_FINAL)/tcx.v SCAN_CHAINS=build/flow/scan_chains.txt FILES="$(ECO2_FILES)" \
	MACRO_MODELS="$(ECO2_MACRO_MODELS)" \
	POWER_BENCH="$(ECO2_SOURCES)/model/tcx_model_pkg.sv $(ECO2_SOURCES)/tb/tcx_tb.sv tests/power/activity_window.sv"

eco2-signoff-run: $(MACRO_VIEWS)
	$(SIGNOFF) run $(ECO2_CONFIG) --record -j $(SIGNOFF_CORES)

eco2-checks:
	@if [ -s $(ECO2_SIGNOFF_SPEF) ]; then echo "checks: parasitics of the sign-off's extraction, $(ECO2_SIGNOFF_SPEF)"; \
	else echo "checks: no sign-off extraction, parasitics of the flow's, $(ECO2_FINAL)/tcx.spef"; fi
	$(MAKE) --no-print-directory checks $(ECO2_CHECKS) \
		SPEF=$(if $(wildcard $(ECO2_SIGNOFF_SPEF)),$(ECO2_SIGNOFF_SPEF),$(ECO2_FINAL)/tcx.spef)

eco2-floorplan-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --stage routed --def $(ECO2_FINAL)/tcx.def --platform $(STACK_PLATFORM) \
		--config flow/config.mk

eco2-reset:
	$(MAKE) --no-print-directory check-reset-netlist $(ECO2_CHECKS)

eco2-netlist-run:
	$(MAKE) --no-print-directory check-netlist-run $(ECO2_CHECKS) SPEF=$(ECO2_FINAL)/tcx.spef \
		NETLIST_RUN="$(ECO2_NETLIST_RUN)"

eco2-stack:
	$(MAKE) --no-print-directory stack-check STACK_GDS=$(ECO2_FINAL)/tcx.gds

eco2-feeds:
	$(MAKE) --no-print-directory check-feeds check-feeds-case CONFIG=$(ECO2_CONFIG) FEED_LEF=$(ECO2)/handoff/tcx.lef \
		FEED_CASE_DIR=$(ECO2)/checks/feeds_case

eco2-spares:
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(ECO2_FINAL)/tcx.def SPARES_NETLIST=$(ECO2_FINAL)/tcx.v \
		SPARES_DIR=$(ECO2)/checks/spares SPARES_ARGS="--used $(ECO2_EDITS)"

# the clock tree's skew and insertion must be those of 2.0
eco2-clocks:
	$(MAKE) --no-print-directory check-clocks CHECKS_DIR=$(ECO2)/checks/clocks_base CHECK_DEF=$(FLOW_FINAL)/tcx.def \
		SPEF=$(FLOW_FINAL)/tcx.spef
	$(MAKE) --no-print-directory check-clocks CHECKS_DIR=$(ECO2)/checks/clocks_eco CHECK_DEF=$(ECO2_FINAL)/tcx.def \
		SPEF=$(ECO2_FINAL)/tcx.spef
	diff <(grep '^clock ' $(ECO2)/checks/clocks_base/clocks/report.log) \
		<(grep '^clock ' $(ECO2)/checks/clocks_eco/clocks/report.log) \
		&& echo "ECO CLOCKS PASS: skew and insertion of every clock as in 2.0" \
		|| { echo "ECO CLOCKS FAIL: the clock figures differ from 2.0's"; exit 1; }

eco2-signoff: eco2 $(MACRO_VIEWS)
	CHECK_LABEL=eco2-signoff scripts/ci.sh eco2-signoff-run eco2-wiring eco2-floorplan-check \
		eco2-checks eco2-netlist-run eco2-stack eco2-feeds eco2-spares eco2-clocks
