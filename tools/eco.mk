# ECO 1 on the 1.0 final database: RX_BLOCKS and TX_BLOCKS roll over, and
# hold meets the chip's margin. The 1.0 sources stay as they are; the RTL,
# model and bench change is a patch applied to a copy under build/eco1.
ECO1 := build/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_PATCH := eco/counters_rollover.patch
ECO1_COPIED := $(FILES) model/tcx_model_pkg.sv tb/tcx_tb.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv
ECO1_FILES := $(addprefix $(ECO1_SOURCES)/,$(FILES))
ECO1_MACRO_MODELS := $(ECO1_SOURCES)/rtl/macros/fakeregfile_64x64.sv $(ECO1_SOURCES)/rtl/macros/fakeregfile_128x64.sv
ECO1_CONFIG := signoff/tcx_eco1.toml
ECO1_FINAL := $(ECO1)/final
ECO1_HOLD_MARGIN ?= 10

.PHONY: eco1 eco1-sources eco1-synth eco1-edits eco1-edits-case eco1-layout eco1-handoff eco1-bench eco1-signoff-run \
	eco1-checks eco1-floorplan-check eco1-reset eco1-netlist-run eco1-stack eco1-feeds eco1-signoff

# The 1.0 bench faults are planted in the patched copy, so their paths
# are moved there.
ECO1_FAULTS := tests/cases/bench/model_crc_polynomial.patch tests/cases/bench/mutants/m07_credit_gate_reset.patch \
	$(sort $(wildcard tests/cases/bench/review/*.patch))

$(ECO1_SOURCES)/patched.md5: $(ECO1_COPIED) $(ECO1_PATCH) $(ECO1_FAULTS) FORCE
	mkdir -p $(@D)
	cat $(ECO1_COPIED) $(ECO1_PATCH) $(ECO1_FAULTS) | md5sum > $@.new
	cmp -s $@.new $@ || { rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/model $(ECO1_SOURCES)/tb $(ECO1)/faults \
		&& cp --parents $(ECO1_COPIED) $(ECO1_SOURCES) \
		&& patch -s -p1 -d $(ECO1_SOURCES) < $(ECO1_PATCH) \
		&& for fault in $(ECO1_FAULTS); do mkdir -p $(ECO1)/faults/$$(dirname $$fault) \
			&& sed -E 's#^(---|\+\+\+) ([ab])/(rtl|model|tb)/#\1 \2/$(ECO1_SOURCES)/\3/#' $$fault > $(ECO1)/faults/$$fault \
			|| exit 1; done \
		&& mv $@.new $@; }
	rm -f $@.new

eco1-sources: $(ECO1_SOURCES)/patched.md5

# the patched RTL synthesized afresh, for the equivalence check
eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1)/synth FILES="$(ECO1_FILES)"

# the bench on the patched sources, as CI runs it
eco1-bench: eco1-sources $(MACRO_VIEWS)
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out $(ECO1)/signoff_bench -j $(SIGNOFF_CORES)

# the functional edits, found in the 1.0 netlist by simulating its logic
$(ECO1)/edits.tsv: $(FLOW_FINAL)/tcx.v eco/find_patch.py scripts/netlist.py
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/find_patch.py $< --liberty $(LIBERTY) --out $@.part > $(ECO1)/edits.log 2>&1; status=$$?; \
	grep -E '^(eco patch|ECO PATCH)' $(ECO1)/edits.log; \
	[ $$status -eq 0 ] || { tail -5 $(ECO1)/edits.log; rm -f $@.part; exit 1; }
	mv $@.part $@

eco1-edits: $(ECO1)/edits.tsv

# the ECO's own netlist no longer computes the 1.0 arithmetic, so the search
# must refuse it
eco1-edits-case: $(ECO1_FINAL)/tcx.v eco/find_patch.py
	mkdir -p $(ECO1)/checks
	$(PYTHON_EXE) eco/find_patch.py $< --liberty $(LIBERTY) --out $(ECO1)/checks/edits_case.tsv \
		> $(ECO1)/checks/edits_case.log 2>&1; status=$$?; grep '^ECO PATCH' $(ECO1)/checks/edits_case.log; \
	if [ $$status -eq 0 ] || ! grep -q 'does not match the 1.0 arithmetic' $(ECO1)/checks/edits_case.log; then \
		echo "case eco1 edits: the search did not refuse the patched netlist (exit $$status)"; exit 1; fi
	@echo "case eco1 edits: failed as required, the netlist does not compute the 1.0 arithmetic"

# the ECO on the 1.0 final database, in a work folder of its own; the stock
# final report and GDS merge write its DEF, netlist, parasitics and GDS
ECO1_WORK := $(FLOW_ROOT)/$(ECO1)/flow
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/tcx/eco1
ECO1_LOGS := $(ECO1_WORK)/logs/asap7/tcx/eco1
ECO1_MAKE = TCX_ECO_EDITS=$(FLOW_ROOT)/$(ECO1)/edits.tsv TCX_ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	TCX_FLOW_DIR=$(FLOW_ROOT)/flow $(FLOW_MAKE) WORK_HOME=$(ECO1_WORK) FLOW_VARIANT=eco1

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef: | flow-eco ;

$(ECO1_RESULTS)/6_0_start.odb: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO1)/edits.tsv \
		eco/eco1.tcl $(FLOW_ROOT)/tools/router_hooks.tcl
	rm -rf $(ECO1_WORK)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	cp $(FLOW_SDC) $(ECO1_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_0_start.spef
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_0_start.odb
	$(ECO1_MAKE) run CORNERS=fast RUN_SCRIPT=$(FLOW_ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 > /dev/null
	grep '^tcx eco1:' $(ECO1_LOGS)/6_0_eco1.log
	test -s $@ || { tail -20 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_MAKE) do-6_report do-gds
	test -s $@

# copied only when changed, so that a run reading them is not disturbed
eco1-layout: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_FINAL)
	for view in def gds v spef; do \
		cmp -s $(ECO1_RESULTS)/6_final.$$view $(ECO1_FINAL)/tcx.$$view \
			|| cp $(ECO1_RESULTS)/6_final.$$view $(ECO1_FINAL)/tcx.$$view || exit 1; \
	done

# hand-off views of release 1.1
eco1-handoff: eco1-layout
	$(call handoff_views,$(FLOW_ROOT)/$(ECO1)/handoff,$(ECO1_MAKE),$(ECO1_FINAL),$(ECO1_LOGS),$(ECO1_WORK),$(ECO1_LOGS))

eco1: eco1-synth eco1-layout eco1-handoff

# sign-off of the ECO, then the own checks on its layout
ECO1_SIGNOFF_SPEF := build/signoff/tcx_eco1/parasitics/SS.spef
ECO1_CHECKS = CHECKS_DIR=$(ECO1)/checks CHECK_DEF=$(ECO1_FINAL)/tcx.def NETLIST=$(ECO1_FINAL)/tcx.v \
	RESET_NETLIST=$(ECO1_FINAL)/tcx.v SCAN_CHAINS=build/flow/scan_chains.txt FILES="$(ECO1_FILES)" \
	MACRO_MODELS="$(ECO1_MACRO_MODELS)" \
	POWER_BENCH="$(ECO1_SOURCES)/model/tcx_model_pkg.sv $(ECO1_SOURCES)/tb/tcx_tb.sv tests/power/activity_window.sv"

eco1-signoff-run: $(MACRO_VIEWS)
	$(SIGNOFF) run $(ECO1_CONFIG) --record -j $(SIGNOFF_CORES)

eco1-checks:
	@if [ -s $(ECO1_SIGNOFF_SPEF) ]; then echo "checks: parasitics of the sign-off's extraction, $(ECO1_SIGNOFF_SPEF)"; \
	else echo "checks: no sign-off extraction, parasitics of the flow's, $(ECO1_FINAL)/tcx.spef"; fi
	$(MAKE) --no-print-directory checks $(ECO1_CHECKS) \
		SPEF=$(if $(wildcard $(ECO1_SIGNOFF_SPEF)),$(ECO1_SIGNOFF_SPEF),$(ECO1_FINAL)/tcx.spef)

eco1-floorplan-check:
	python3 scripts/check_floorplan.py --stage routed --def $(ECO1_FINAL)/tcx.def --platform $(STACK_PLATFORM) \
		--config flow/config.mk

eco1-netlist-run:
	$(MAKE) --no-print-directory check-netlist-run $(ECO1_CHECKS) SPEF=$(ECO1_FINAL)/tcx.spef

eco1-stack:
	$(MAKE) --no-print-directory stack-check STACK_GDS=$(ECO1_FINAL)/tcx.gds

eco1-feeds:
	$(MAKE) --no-print-directory check-feeds check-feeds-case CONFIG=$(ECO1_CONFIG) FEED_LEF=$(ECO1)/handoff/tcx.lef \
		FEED_CASE_DIR=$(ECO1)/checks/feeds_case

eco1-signoff: eco1 $(MACRO_VIEWS)
	CHECK_LABEL=eco1-signoff scripts/ci.sh eco1-signoff-run eco1-floorplan-check eco1-checks eco1-netlist-run \
		eco1-stack eco1-feeds eco1-edits-case
