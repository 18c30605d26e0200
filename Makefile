SHELL := /bin/bash

# The grade: tcx_g11 is the 1.1 GHz grade and tcx the 1.0 GHz grade, built
# from one RTL and one flow, each with its own configuration and settings
# (Design specification, section Grades). Each grade builds below
# build/GRADE; the derived platform, the register file views and the frozen
# start are shared. make signoff builds and judges the 1.1 GHz grade;
# make signoff GRADE=tcx the 1.0 GHz grade.
GRADE ?= tcx_g11
ifeq ($(GRADE),tcx_g11)
TCX_CLK_PS := 909
TCX_RING_PS := 3636
# the own checks' bench runs on the final netlist run at the grade's period,
# with the precision that its half period needs (design file's bench timescale)
BENCH_PERIOD_NS := 0.909
BENCH_TIMESCALE := 1ns/100fs
else ifeq ($(GRADE),tcx)
TCX_CLK_PS := 1000
TCX_RING_PS := 4000
BENCH_PERIOD_NS := 1
BENCH_TIMESCALE :=
else
$(error GRADE is tcx_g11 (1.1 GHz) or tcx (1.0 GHz), not $(GRADE))
endif
export TCX_GRADE := $(GRADE)
export TCX_CLK_PS TCX_RING_PS
GRADE_DIR := build/$(GRADE)
CONFIG := signoff/$(GRADE).toml
SIGNOFF := signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := all

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk

# the flow starts from the synthesized netlist on the derived platform
$(FLOW_NETLIST): $(SYNTH_DIR)/tcx.v ;
$(FLOW_RESULTS)/1_2_yosys.v: $(STACK_DONE)

PLACED_DEF := $(GRADE_DIR)/flow/tcx_3_place.def
PLACED_NETLIST := $(FLOW_WORK)/tcx_3_place.v

.PHONY: picture all handoff frozen-start placed-spares bench bench-other-grade function early placed-equivalence floorplan-check floorplan-cases ci signoff clean \
	signoff-run floorplan-check-routed signoff-checks signoff-reset-final signoff-stack hold-classes \
	macro-views

# the whole implementation, to the final layout and the hand-off views, then
all: stack synth flow-place flow-def flow-export handoff

# GDS, abstract LEF, slow and fast timing views, netlist, parasitics and
# constraints of the final layout, in $(GRADE_DIR)/handoff
handoff: flow-handoff

# the README's pictures, palette copies of the placed and the routed layout
picture: flow-picture flow-route-picture
	convert $(GRADE_DIR)/flow/tcx_place.png -colors 8 doc/images/$(GRADE)_place.png
	convert $(GRADE_DIR)/flow/tcx_route.png -colors 8 doc/images/$(GRADE)_route.png

# register file views for sign-off, without the power that the requirements replace
MACRO_VIEWS := $(addprefix build/macro_views/,fakeregfile_64x64.lib fakeregfile_128x64.lib)

build/macro_views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

macro-views: $(MACRO_VIEWS)

# testbench and coverage
bench: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(GRADE)_bench -j $(SIGNOFF_CORES)

function: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(GRADE)_function -j $(SIGNOFF_CORES)

# constraints and taps on the placed layout
early: $(PLACED_DEF) $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/$(GRADE)_early -j $(SIGNOFF_CORES)

# the last netlist of the placement flow against the RTL
placed-equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED_NETLIST) EQUIVALENCE_DIR=$(GRADE_DIR)/equivalence_placed

# hold buffers of the final layout by endpoint class, with the change of
# hold slack from the clock tree's estimate to the extractions
HOLD_DIR := $(GRADE_DIR)/hold_classes
HOLD_CLASSES = PLATFORM_DIR=$(STACK_PLATFORM) SDC_IN=constraints/tcx_func.sdc \
	openroad -exit -no_init -threads 4 scripts/hold_classes.tcl
FF_LIBERTY = $(subst _SS_,_FF_,$(LIBERTY))

hold-classes: $(FLOW_WORK)/tcx_4_cts.def
	mkdir -p $(HOLD_DIR)
	LIBERTY_FILES="$(FF_LIBERTY)" DEF_IN=$(FINAL)/tcx.def SPEF_IN=$(FINAL)/tcx.spef TABLE_OUT=$(HOLD_DIR)/routed.tsv \
		$(HOLD_CLASSES) > $(HOLD_DIR)/routed.log 2>&1 || { tail -5 $(HOLD_DIR)/routed.log; exit 1; }
	LIBERTY_FILES="$(LIBERTY)" DEF_IN=$(FINAL)/tcx.def SPEF_IN=$(FINAL)/tcx.spef TABLE_OUT=$(HOLD_DIR)/routed_slow.tsv \
		$(HOLD_CLASSES) > $(HOLD_DIR)/routed_slow.log 2>&1 || { tail -5 $(HOLD_DIR)/routed_slow.log; exit 1; }
	LIBERTY_FILES="$(FF_LIBERTY)" DEF_IN=$(FLOW_WORK)/tcx_4_cts.def TABLE_OUT=$(HOLD_DIR)/estimate.tsv \
		$(HOLD_CLASSES) > $(HOLD_DIR)/estimate.log 2>&1 || { tail -5 $(HOLD_DIR)/estimate.log; exit 1; }
	python3 scripts/hold_classes.py --routed $(HOLD_DIR)/routed.tsv --routed-slow $(HOLD_DIR)/routed_slow.tsv \
		--estimate $(HOLD_DIR)/estimate.tsv --log $(FLOW_LOGS)/4_1_cts.log --log $(FLOW_LOGS)/5_1_grt.log \
		--log $(ECO_LOGS)/6_0_eco.log --log $(ECO_HOLD_LOGS)/6_0_eco.log --report $(HOLD_DIR)/report.txt \
		--rst $(HOLD_DIR)/table.rst

# feed points of the sign-off configuration on the abstract's M7 pins
FEED_LEF ?= $(GRADE_DIR)/handoff/tcx.lef
FEED_CASE_DIR ?= $(GRADE_DIR)/checks/feeds_case

.PHONY: check-feeds check-feeds-case

check-feeds: $(FEED_LEF) scripts/check_feeds.py
	python3 scripts/check_feeds.py $(CONFIG) $(FEED_LEF)

check-feeds-case: $(FEED_LEF) scripts/check_feeds.py tests/cases/feeds/move_feed.py
	mkdir -p $(FEED_CASE_DIR)
	python3 tests/cases/feeds/move_feed.py $(CONFIG) $(FEED_CASE_DIR)/tcx.toml
	python3 scripts/check_feeds.py $(FEED_CASE_DIR)/tcx.toml $(FEED_LEF) > $(FEED_CASE_DIR)/check.log 2>&1; status=$$?; \
	cat $(FEED_CASE_DIR)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^feed VDD at .*: on a VSS pin$$' $(FEED_CASE_DIR)/check.log; then \
		echo "case feeds: the check did not fail as required (exit $$status)"; exit 1; fi
	@echo "case feeds: failed as required, the moved VDD feed point named"

floorplan-check: flow-check

floorplan-cases: stack
	python3 tests/cases/floorplan/run_cases.py --platform $(STACK_PLATFORM)

# lock, design and bench of the other grade's configuration
OTHER_GRADE := $(if $(filter tcx,$(GRADE)),tcx_g11,tcx)

bench-other-grade: $(MACRO_VIEWS)
	$(SIGNOFF) run signoff/$(OTHER_GRADE).toml --only lock,design,bench --out build/signoff/$(OTHER_GRADE)_bench \
		-j $(SIGNOFF_CORES)

ci:
	scripts/ci.sh stack stack-cases bench bench-other-grade check-ring-cdc check-ring-cdc-case check-ring-cdc-bound-case \
		synth flow-place flow-def flow-check flow-check-cases floorplan-cases check-reset-ports check-reset-ports-case \
		placed-equivalence early placed-spares

# the spare check and its bad cases on the placed layout
placed-spares: $(PLACED_DEF) $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-spares check-spares-cases SPARES_DEF=$(PLACED_DEF) \
		SPARES_NETLIST=$(PLACED_NETLIST) SPARES_DIR=$(GRADE_DIR)/checks/spares_placed

# the whole sign-off run with its record, then the own checks on the final
# layout; every step runs, and the chain fails if any of them failed
FINAL := $(GRADE_DIR)/flow/final

signoff: all frozen-start $(MACRO_VIEWS)
	CHECK_LABEL=signoff scripts/ci.sh signoff-run flow-check floorplan-check-routed signoff-checks \
		signoff-reset-final check-netlist-run signoff-stack check-feeds check-feeds-case \
		check-spares check-spares-cases eco-edits-case check-ring-cdc check-ring-cdc-case \
		check-feed-points check-feed-points-case check-overflow check-overflow-case recover-equivalence-case \
		power-breakdown check-macro-window check-macro-window-case flow-clock-cases rtl-proof rtl-proof-case \
		check-ring-cdc-bound-case check-unit-setup check-unit-setup-case

# feed points and the M7 straps under them against release 2.1's
FEED_POINTS_DEF ?= $(FINAL)/tcx.def
FEED_POINTS_CONFIG ?= $(CONFIG)
FEED_POINTS_REFERENCE := signoff/feed_points_2_1.tsv
FEED_POINTS_CASE_DIR ?= $(CHECKS_DIR)/feed_points_case
FEED_POINTS = python3 scripts/check_feed_points.py

.PHONY: check-feed-points check-feed-points-case

check-feed-points: $(FEED_POINTS_DEF) scripts/check_feed_points.py $(FEED_POINTS_REFERENCE)
	$(FEED_POINTS) $(FEED_POINTS_CONFIG) $(FEED_POINTS_DEF) --reference $(FEED_POINTS_REFERENCE)

# one VSS point moved by a bump pitch, then the strap under it moved by one M7 track
check-feed-points-case: $(FEED_POINTS_DEF) scripts/check_feed_points.py tests/cases/feeds/move_point.py \
		$(FEED_POINTS_REFERENCE)
	mkdir -p $(FEED_POINTS_CASE_DIR)
	python3 tests/cases/feeds/move_point.py $(FEED_POINTS_CONFIG) $(FEED_POINTS_CASE_DIR)/tcx.toml
	$(call bad_case,feed_point_moved,$(FEED_POINTS) $(FEED_POINTS_CASE_DIR)/tcx.toml $(FEED_POINTS_DEF) \
		--reference $(FEED_POINTS_REFERENCE),FEED POINTS,VSS point (78.660$(comma) 62.775) lies on no VSS strap)
	python3 tests/cases/feeds/move_point.py $(FEED_POINTS_CONFIG) $(FEED_POINTS_CASE_DIR)/tcx.def \
		--def $(FEED_POINTS_DEF) --dx 0.064
	$(call bad_case,feed_strap_moved,$(FEED_POINTS) $(FEED_POINTS_CONFIG) $(FEED_POINTS_CASE_DIR)/tcx.def \
		--reference $(FEED_POINTS_REFERENCE),FEED POINTS,VSS point (38.660$(comma) 62.775) lacks the reference)
	rm -f $(FEED_POINTS_CASE_DIR)/tcx.def

# register files' own hold and setup on the routed, extracted layout, each
# corner in a session of its own
WINDOW_DEF ?= $(FINAL)/tcx.def
WINDOW_SPEF ?= $(FINAL)/tcx.spef
WINDOW_DIR ?= $(CHECKS_DIR)/macro_window
MACRO_WINDOW = PLATFORM_DIR=$(STACK_PLATFORM) SDC_IN=constraints/tcx_func.sdc WINDOWS_TCL=flow/macro_windows.tcl \
	timeout $(CHECK_STA_SECONDS) openroad -exit -no_init -threads $(CHECK_THREADS) \
	scripts/check_macro_window.tcl

.PHONY: check-macro-window check-macro-window-case

check-macro-window: $(WINDOW_DEF) $(WINDOW_SPEF) scripts/check_macro_window.tcl flow/macro_windows.tcl $(STACK_DONE)
	mkdir -p $(WINDOW_DIR)
	CORNER=FF LIBERTY_FILES="$(FF_LIBERTY)" DEF_IN=$(WINDOW_DEF) SPEF_IN=$(WINDOW_SPEF) TABLE_OUT=$(WINDOW_DIR)/FF.tsv \
		$(MACRO_WINDOW) > $(WINDOW_DIR)/FF.log 2>&1; \
	CORNER=SS LIBERTY_FILES="$(LIBERTY)" DEF_IN=$(WINDOW_DEF) SPEF_IN=$(WINDOW_SPEF) TABLE_OUT=$(WINDOW_DIR)/SS.tsv \
		$(MACRO_WINDOW) > $(WINDOW_DIR)/SS.log 2>&1; \
	status=0; for corner in FF SS; do \
		grep -E '^MACRO WINDOW (PASS|FAIL)' $(WINDOW_DIR)/$$corner.log || echo "MACRO WINDOW FAIL: no verdict at $$corner"; \
		grep -q '^MACRO WINDOW PASS' $(WINDOW_DIR)/$$corner.log || status=1; \
	done; exit $$status

# the clock nets of one ingress buffer macro as if routed on a long detour
WINDOW_CASE_MACRO := u_ingress_buffer.g_ram[0].u_ram.u_macro

check-macro-window-case: $(WINDOW_DEF) $(WINDOW_SPEF) scripts/check_macro_window.tcl tests/cases/clocks/slow_macro_clock.py
	mkdir -p $(WINDOW_DIR)/case
	python3 tests/cases/clocks/slow_macro_clock.py $(WINDOW_SPEF) $(WINDOW_DIR)/case/tcx.spef --instance '$(WINDOW_CASE_MACRO)'
	$(call bad_case,macro_window_slow_clock,CORNER=FF LIBERTY_FILES="$(FF_LIBERTY)" DEF_IN=$(WINDOW_DEF) \
		SPEF_IN=$(WINDOW_DIR)/case/tcx.spef TABLE_OUT=$(WINDOW_DIR)/case/FF.tsv $(MACRO_WINDOW),MACRO WINDOW,u_ingress_buffer.g_ram[^0-9]*0[^ ]*: hold)
	rm -f $(WINDOW_DIR)/case/tcx.spef

# gcell edges over capacity at the end of global routing, and the router's
# layer adjustments and reserves against release 2.1's
OVERFLOW_REPORT ?= $(FLOW_WORK)/reports/asap7/tcx/base/congestion_post_recover_power.rpt
OVERFLOW_LOG ?= $(FLOW_LOGS)/5_1_grt.log
OVERFLOW_PLATFORM ?= $(FLOW_PLATFORM)
OVERFLOW_REFERENCE := flow/grt_reserves_2_1.tsv
OVERFLOW_CASE_DIR ?= $(CHECKS_DIR)/overflow_case
OVERFLOW = python3 scripts/check_overflow.py --log $(OVERFLOW_LOG) --config flow/config.mk \
	$(addprefix --script ,$(wildcard flow/*.tcl) tools/router_hooks.tcl) --reference $(OVERFLOW_REFERENCE) \
	$(if $(ROUTER_OVERFLOW_FIGURE),--figure '$(ROUTER_OVERFLOW_FIGURE)')

.PHONY: check-overflow check-overflow-case

check-overflow: $(OVERFLOW_LOG) scripts/check_overflow.py $(OVERFLOW_REFERENCE)
	$(OVERFLOW) --platform $(OVERFLOW_PLATFORM) --report $(OVERFLOW_REPORT)

# release 2.1's stage-end report, then a copy of the platform's settings with
# the M6 adjustment raised and an empty report
check-overflow-case: $(OVERFLOW_LOG) scripts/check_overflow.py tests/cases/overflow/change_adjustment.py \
		tests/cases/overflow/release_2_1/congestion_post_recover_power.rpt $(OVERFLOW_REFERENCE)
	$(call bad_case,overflow_2_1,$(OVERFLOW) --platform $(OVERFLOW_PLATFORM) \
		--report tests/cases/overflow/release_2_1/congestion_post_recover_power.rpt,OVERFLOW,^OVERFLOW FAIL: 3 gcell edges)
	python3 tests/cases/overflow/change_adjustment.py $(OVERFLOW_PLATFORM) $(OVERFLOW_CASE_DIR)
	$(call bad_case,overflow_adjustment,$(OVERFLOW) --platform $(OVERFLOW_CASE_DIR) \
		--report $(OVERFLOW_CASE_DIR)/congestion_post_recover_power.rpt,OVERFLOW,^adjustment M6 is 0.35)

# standard-cell power of a sign-off power run by group, checked against the
# sign-off's own figures, and the bad cases of a power_mw 0.1 mW off and of the
# densities at the input or the output pins raised tenfold; the defaults are
# the whole sign-off run of the final layout
BREAKDOWN_DIR ?= $(CHECKS_DIR)/power_breakdown
BREAKDOWN_RUN ?= build/signoff/$(GRADE)
BREAKDOWN_DEF ?= $(FINAL)/tcx.def
BREAKDOWN_NETLIST ?= $(FINAL)/tcx.v
BREAKDOWN_SPEF ?= $(FINAL)/tcx.spef
BREAKDOWN_SPARES ?= $(GRADE_DIR)/handoff/tcx_spares.tsv
BREAKDOWN_LEFS := $(addprefix $(KIT_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
BREAKDOWN = python3 scripts/power_breakdown.py --def $(BREAKDOWN_DEF) \
	--netlist $(BREAKDOWN_NETLIST) --lef $(BREAKDOWN_LEFS) --spares $(BREAKDOWN_SPARES) \
	--hold-table $(BREAKDOWN_DIR)/hold.tsv --slews $(BREAKDOWN_DIR)/clock_slews.tsv --net-caps $(BREAKDOWN_DIR)/net_caps.tsv

.PHONY: power-breakdown

power-breakdown: scripts/power_breakdown.py scripts/power_breakdown.tcl scripts/hold_classes.py scripts/hold_classes.tcl \
		scripts/check_spares.py tests/cases/power/breakdown_mismatch.py tests/cases/power/scale_pin_activity.py
	mkdir -p $(BREAKDOWN_DIR)
	LIBERTY_FILES="$(FF_LIBERTY)" DEF_IN=$(BREAKDOWN_DEF) SPEF_IN=$(BREAKDOWN_SPEF) TABLE_OUT=$(BREAKDOWN_DIR)/hold.tsv \
		$(HOLD_CLASSES) > $(BREAKDOWN_DIR)/hold.log 2>&1 || { tail -5 $(BREAKDOWN_DIR)/hold.log; exit 1; }
	POWER_DIR=$(BREAKDOWN_RUN)/power SLEWS_OUT=$(BREAKDOWN_DIR)/clock_slews.tsv CAPS_OUT=$(BREAKDOWN_DIR)/net_caps.tsv \
		openroad -exit -no_init -threads 1 scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/clock_slews.log 2>&1 \
		|| { tail -5 $(BREAKDOWN_DIR)/clock_slews.log; exit 1; }
	$(BREAKDOWN) --power $(BREAKDOWN_RUN)/power --signoff-report $(BREAKDOWN_RUN)/report.json \
		--report $(BREAKDOWN_DIR)/report.txt --rst $(BREAKDOWN_DIR)/table.rst > $(BREAKDOWN_DIR)/breakdown.log; \
		status=$$?; grep '^POWER BREAKDOWN' $(BREAKDOWN_DIR)/breakdown.log; exit $$status
	python3 tests/cases/power/breakdown_mismatch.py $(BREAKDOWN_RUN)/report.json $(BREAKDOWN_DIR)/mismatch.json
	$(call bad_case,power_breakdown,$(BREAKDOWN) --power $(BREAKDOWN_RUN)/power \
		--signoff-report $(BREAKDOWN_DIR)/mismatch.json,POWER BREAKDOWN,power_mw - macro_power_mw is)
	python3 tests/cases/power/scale_pin_activity.py $(BREAKDOWN_RUN)/power $(BREAKDOWN_DIR)/net_caps.tsv \
		$(BREAKDOWN_DIR)/input_pins --pins inputs
	$(call bad_case,power_removable,$(BREAKDOWN) --power $(BREAKDOWN_DIR)/input_pins \
		--signoff-report $(BREAKDOWN_RUN)/report.json,POWER BREAKDOWN,input pins on nets from standard cells switch)
	python3 tests/cases/power/scale_pin_activity.py $(BREAKDOWN_RUN)/power $(BREAKDOWN_DIR)/net_caps.tsv \
		$(BREAKDOWN_DIR)/output_pins --pins outputs
	$(call bad_case,power_rebuilt,$(BREAKDOWN) --power $(BREAKDOWN_DIR)/output_pins \
		--signoff-report $(BREAKDOWN_RUN)/report.json,POWER BREAKDOWN,switching rebuilt from pin and wire capacitance)

# spare cells of the final layout, and their bad cases; CI gives the
# placed layout
SPARES_DIR ?= $(GRADE_DIR)/checks/spares
SPARES_DEF ?= $(FINAL)/tcx.def
SPARES_NETLIST ?= $(FINAL)/tcx.v
SPARES_ARGS ?=
SPARE_CASES := clean cluster_removed input_floating output_loaded spare_placed si_on_scan_en \
	cluster_in_mouth spare_used_listed spare_used_unlisted listed_unused

.PHONY: check-spares check-spares-cases

check-spares: $(SPARES_DEF) $(SPARES_NETLIST) scripts/check_spares.py scripts/netlist.py
	mkdir -p $(SPARES_DIR)
	python3 scripts/check_spares.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --lef $(LAYOUT_LEFS) \
		--site-step 1 --report $(SPARES_DIR)/clusters.tsv $(SPARES_ARGS)

# a case may carry an ECO's edit list (used.tsv), and a case whose expected
# line is SPARES PASS must pass
check-spares-cases: $(SPARES_DEF) $(SPARES_NETLIST) scripts/check_spares.py scripts/netlist.py \
		tests/cases/spares/make_cases.py
	rm -rf $(SPARES_DIR)/cases
	python3 tests/cases/spares/make_cases.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --lef $(LAYOUT_LEFS) \
		--out $(SPARES_DIR)/cases
	@failed=0; for case in $(SPARE_CASES); do \
		dir=$(SPARES_DIR)/cases/$$case; used=; \
		if [ -f $$dir/used.tsv ]; then used="--used $$dir/used.tsv"; fi; \
		python3 scripts/check_spares.py --def $$dir/tcx.def --netlist $$dir/tcx.v --lef $(LAYOUT_LEFS) \
			--report $$dir/clusters.tsv $$used > $$dir/check.log 2>&1; status=$$?; \
		grep -E '^SPARES (PASS|FAIL)' $$dir/check.log | cut -c1-160; \
		if grep -qx 'SPARES PASS' $$dir/expected; then \
			if [ $$status -ne 0 ] || ! grep -q '^SPARES PASS' $$dir/check.log; then \
				echo "case spares $$case: the check did not pass (exit $$status)"; failed=1; \
			else echo "case spares $$case: passed as required"; fi; \
		elif [ $$status -eq 0 ] || ! grep -qF -f $$dir/expected $$dir/check.log; then \
			echo "case spares $$case: the check did not fail as required (exit $$status)"; failed=1; \
		else echo "case spares $$case: failed as required ($$(cat $$dir/expected))"; fi; \
	done; exit $$failed

# functional edits on the final layout, from spares where gates are needed:
# make eco-edits ECO_CHANGE=FILE.py
ECO_EDITS_DIR ?= $(GRADE_DIR)/eco_edits

.PHONY: eco-edits eco-edits-case

eco-edits: $(FINAL)/tcx.v $(FINAL)/tcx.def scripts/eco_edits.py scripts/netlist.py $(ECO_CHANGE)
	@test -n "$(ECO_CHANGE)" || { echo "eco-edits: name the change module, ECO_CHANGE=FILE.py"; exit 1; }
	mkdir -p $(ECO_EDITS_DIR)
	$(PYTHON_EXE) scripts/eco_edits.py $(FINAL)/tcx.v --def $(FINAL)/tcx.def --liberty $(LIBERTY) \
		--change $(ECO_CHANGE) --out $(ECO_EDITS_DIR)/edits.tsv.part > $(ECO_EDITS_DIR)/edits.log 2>&1; status=$$?; \
	grep -E '^(eco edits|ECO EDITS)' $(ECO_EDITS_DIR)/edits.log; \
	[ $$status -eq 0 ] || { rm -f $(ECO_EDITS_DIR)/edits.tsv.part; exit 1; }
	mv $(ECO_EDITS_DIR)/edits.tsv.part $(ECO_EDITS_DIR)/edits.tsv

# the roll-over change of release 1.1 on a netlist that already rolls over
# must be refused
ECO_EDITS_CASE_NETLIST ?= $(FINAL)/tcx.v

eco-edits-case: $(ECO_EDITS_CASE_NETLIST) scripts/eco_edits.py scripts/netlist.py tests/cases/eco/counters_rollover.py
	$(call bad_case,eco_edits,$(PYTHON_EXE) scripts/eco_edits.py $(ECO_EDITS_CASE_NETLIST) --liberty $(LIBERTY) \
		--change tests/cases/eco/counters_rollover.py --out $(CHECKS_DIR)/cases/eco_edits.tsv,ECO EDITS,does not match the change)

# wiring of a metal-only ECO against the routed layout it starts from:
# make check-wiring WIRING_ECO=FILE.def WIRING_EDITS=FILE.tsv
WIRING_DIR ?= $(CHECKS_DIR)/wiring
WIRING_START ?= $(FINAL)/tcx.def
WIRING_ECO ?=
WIRING_EDITS ?=
WIRING_CASE_NET ?= clk
WIRING_CASES := $(WIRING_DIR)/cases

.PHONY: check-wiring check-wiring-cases check-wiring-clean check-wiring-case

check-wiring: $(WIRING_START) $(WIRING_ECO) $(WIRING_EDITS) scripts/compare_wiring.py
	@test -n "$(WIRING_EDITS)" -a -n "$(WIRING_ECO)" || { echo "check-wiring: name the edit list and the layout, WIRING_EDITS=FILE.tsv WIRING_ECO=FILE.def"; exit 1; }
	mkdir -p $(WIRING_DIR)
	$(PYTHON_EXE) scripts/compare_wiring.py --start $(WIRING_START) --eco $(WIRING_ECO) --edits $(WIRING_EDITS) \
		--report $(WIRING_DIR)/nets.tsv

check-wiring-cases: check-wiring-clean check-wiring-case

# the start layout against itself, with three pins listed on their own nets
check-wiring-clean: $(WIRING_START) scripts/compare_wiring.py tests/cases/wiring/unchanged_edits.tsv
	mkdir -p $(WIRING_CASES)
	$(PYTHON_EXE) scripts/compare_wiring.py --start $(WIRING_START) --eco $(WIRING_START) \
		--edits tests/cases/wiring/unchanged_edits.tsv --report $(WIRING_CASES)/clean.tsv \
		> $(WIRING_CASES)/clean.log 2>&1; status=$$?; \
	grep -E '^WIRING (PASS|FAIL)' $(WIRING_CASES)/clean.log; \
	if [ $$status -ne 0 ] || ! grep -q '^WIRING PASS' $(WIRING_CASES)/clean.log; then \
		echo "case wiring clean: the comparison did not pass (exit $$status)"; exit 1; fi
	@echo "case wiring clean: passed as required"

# one wire of a clock net moved a track across must fail, with that net named
check-wiring-case: $(WIRING_START) scripts/compare_wiring.py tests/cases/wiring/move_clock_wire.py \
		tests/cases/wiring/unchanged_edits.tsv
	mkdir -p $(WIRING_CASES)
	$(PYTHON_EXE) tests/cases/wiring/move_clock_wire.py $(WIRING_START) $(WIRING_CASES)/moved.def --net $(WIRING_CASE_NET)
	$(PYTHON_EXE) scripts/compare_wiring.py --start $(WIRING_START) --eco $(WIRING_CASES)/moved.def \
		--edits tests/cases/wiring/unchanged_edits.tsv --report $(WIRING_CASES)/moved.tsv \
		> $(WIRING_CASES)/moved.log 2>&1; status=$$?; \
	grep -E '^WIRING (PASS|FAIL)' $(WIRING_CASES)/moved.log; \
	if [ $$status -eq 0 ] || ! grep -qE '^WIRING FAIL: .*first clock net $(WIRING_CASE_NET)(,|$$)' $(WIRING_CASES)/moved.log; then \
		echo "case wiring: the comparison did not fail as required (exit $$status)"; exit 1; fi
	rm -f $(WIRING_CASES)/moved.def
	@echo "case wiring: failed as required (clock net $(WIRING_CASE_NET) differs)"

# The [frozen] keeps compare ports, pins, pin order and outline with the
# floorplan of release 1.0, which release 1.1 kept. No layout file is
# committed, so the floorplan is built again from the 1.0 commit.
START_COMMIT := fe8e46f
START_DIR := build/start

$(START_DIR)/tcx.def:
	rm -rf $(START_DIR) && mkdir -p $(START_DIR)/source
	git cat-file -e $(START_COMMIT)^{commit} || { echo "frozen start: commit $(START_COMMIT) is not in this checkout"; exit 1; }
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)/source
	$(MAKE) -C $(START_DIR)/source --no-print-directory flow-floorplan \
		$$(cd $(START_DIR)/source && pwd -P)/build/flow/tcx_2_floorplan.def \
		> $(START_DIR)/build.log 2>&1 || { tail -20 $(START_DIR)/build.log; exit 1; }
	cp $(START_DIR)/source/build/flow/tcx_2_floorplan.def $@.part
	grep -q '^DIEAREA ' $@.part && grep -q '^PINS ' $@.part || { echo "frozen start: no outline or pins in the 1.0 floorplan"; exit 1; }
	mv $@.part $@
	echo "frozen start: floorplan of commit $$(git rev-parse --short $(START_COMMIT)), $$(grep '^PINS ' $@)"

frozen-start: $(START_DIR)/tcx.def

signoff-run: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_CORES)

floorplan-check-routed:
	python3 scripts/check_floorplan.py --stage routed --def $(FINAL)/tcx.def --platform $(STACK_PLATFORM) \
		--config flow/config.mk

# the sign-off's extraction at SS where the whole run left one, else the flow's
SIGNOFF_SPEF := build/signoff/$(GRADE)/parasitics/SS.spef

signoff-checks:
	@if [ -s $(SIGNOFF_SPEF) ]; then echo "checks: parasitics of the sign-off's extraction, $(SIGNOFF_SPEF)"; \
	else echo "checks: no sign-off extraction, parasitics of the flow's, $(FINAL)/tcx.spef"; fi
	$(MAKE) --no-print-directory checks SPEF=$(if $(wildcard $(SIGNOFF_SPEF)),$(SIGNOFF_SPEF),$(FINAL)/tcx.spef)

signoff-reset-final:
	$(MAKE) --no-print-directory check-reset-netlist RESET_NETLIST=$(FINAL)/tcx.v

signoff-stack:
	$(MAKE) --no-print-directory stack-check STACK_GDS=$(FINAL)/tcx.gds

# hold endpoints of the final layout under the repair target, at FF in mode
# func with the flow's extraction, and the hold buffers a fix needs for them;
# HOLD_FORECAST_ARGS=--stacked forecasts a flow's repair to a higher target
HOLD_TARGET ?= 10
HOLD_FORECAST_ARGS ?=
HOLD_FORECAST_DIR := $(GRADE_DIR)/hold_forecast
HOLD_TABLE := $(HOLD_FORECAST_DIR)/func_FF.tsv

.PHONY: hold-forecast hold-forecast-case grt-overflow

$(HOLD_TABLE): $(FINAL)/tcx.def $(FINAL)/tcx.spef constraints/tcx_func.sdc scripts/hold_endpoints.tcl
	mkdir -p $(@D)
	LIBERTY_FILES="$(FF_LIBERTY)" PLATFORM_DIR=$(STACK_PLATFORM) DEF_IN=$(FINAL)/tcx.def SPEF_IN=$(FINAL)/tcx.spef \
		SDC_IN=constraints/tcx_func.sdc TABLE_OUT=$@.part openroad -exit -no_init -threads 4 scripts/hold_endpoints.tcl \
		> $(@D)/func_FF.log 2>&1 || { tail -5 $(@D)/func_FF.log; exit 1; }
	tail -1 $(@D)/func_FF.log
	mv $@.part $@

hold-forecast: $(HOLD_TABLE) scripts/hold_forecast.py
	python3 scripts/hold_forecast.py $(HOLD_TABLE) --target $(HOLD_TARGET) $(HOLD_FORECAST_ARGS) \
		--report $(HOLD_FORECAST_DIR)/report.txt

hold-forecast-case: $(HOLD_TABLE) scripts/hold_forecast.py tests/cases/hold/deep_deficit.py
	mkdir -p $(HOLD_FORECAST_DIR)/case
	python3 tests/cases/hold/deep_deficit.py $(HOLD_TABLE) $(HOLD_FORECAST_DIR)/case/func_FF.tsv
	python3 scripts/hold_forecast.py $(HOLD_FORECAST_DIR)/case/func_FF.tsv --target $(HOLD_TARGET) \
		--report $(HOLD_FORECAST_DIR)/case/report.txt > $(HOLD_FORECAST_DIR)/case/forecast.log 2>&1; status=$$?; \
	grep -E '^HOLD FORECAST' $(HOLD_FORECAST_DIR)/case/forecast.log; \
	if [ $$status -eq 0 ] || ! grep -q '^HOLD FORECAST FAIL: largest deficit .* exceeds the delay' \
		$(HOLD_FORECAST_DIR)/case/forecast.log; then \
		echo "case hold forecast: the forecast did not fail as required (exit $$status)"; exit 1; fi
	@echo "case hold forecast: failed as required, the deficit beyond one buffer named"

# overflowing gcell edges of global routing by cluster, with the macros and
# units around them, after the first route and at the end of the stage,
# after its repair and rerouting
GRT_OVERFLOW_DIR := $(GRADE_DIR)/grt_overflow
GRT_REPORTS := $(FLOW_WORK)/reports/asap7/tcx/base
GRT_GUIDE := $(FLOW_RESULTS)/route.guide
GRT_EDGES = python3 scripts/congestion_edges.py --guide $(GRT_GUIDE) --def $(FINAL)/tcx.def \
	--lef $(STACK_PLATFORM)/lef/fakeregfile_64x64.lef --lef $(STACK_PLATFORM)/lef/fakeregfile_128x64.lef

grt-overflow: $(GRT_REPORTS)/congestion.rpt $(GRT_REPORTS)/congestion_post_recover_power.rpt $(GRT_GUIDE) \
		$(FINAL)/tcx.def scripts/congestion_edges.py
	mkdir -p $(GRT_OVERFLOW_DIR)
	$(GRT_EDGES) --report $(GRT_REPORTS)/congestion.rpt \
		--text $(GRT_OVERFLOW_DIR)/first_route.txt --svg $(GRT_OVERFLOW_DIR)/first_route.svg
	$(GRT_EDGES) --report $(GRT_REPORTS)/congestion_post_recover_power.rpt \
		--text $(GRT_OVERFLOW_DIR)/stage_end.txt --svg $(GRT_OVERFLOW_DIR)/stage_end.svg

# setup at SS in mode func on every path from or to the register unit, the
# counters with their register files, the calendar and the ring crossing,
# on the sign-off run's own extraction and tied to its figures and rows
UNIT_SETUP_RUN ?= build/signoff/$(GRADE)
UNIT_SETUP_DEF ?= $(FINAL)/tcx.def
UNIT_SETUP_SPEF ?= $(UNIT_SETUP_RUN)/parasitics/SS.spef
UNIT_SETUP_UNITS ?= u_regs u_counters u_calendar u_ring_cdc
UNIT_SETUP_BAR_PS ?= 50
UNIT_SETUP_DIR ?= $(CHECKS_DIR)/unit_setup
UNIT_SETUP = PLATFORM_DIR=$(STACK_PLATFORM) SDC_IN=constraints/tcx_func.sdc LIBERTY_FILES="$(LIBERTY)" \
	DEF_IN=$(UNIT_SETUP_DEF) UNITS="$(UNIT_SETUP_UNITS)" SETUP_BAR_PS=$(UNIT_SETUP_BAR_PS) \
	timeout $(CHECK_STA_SECONDS) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_unit_setup.tcl

.PHONY: check-unit-setup check-unit-setup-case worst-paths

check-unit-setup: $(UNIT_SETUP_DEF) $(UNIT_SETUP_SPEF) scripts/check_unit_setup.tcl $(STACK_DONE)
	mkdir -p $(UNIT_SETUP_DIR)
	SPEF_IN=$(UNIT_SETUP_SPEF) SIGNOFF_RUN=$(UNIT_SETUP_RUN) TABLE_OUT=$(UNIT_SETUP_DIR)/SS.tsv \
		$(UNIT_SETUP) > $(UNIT_SETUP_DIR)/SS.log 2>&1; status=$$?; \
	grep -E '^UNIT SETUP (PASS|FAIL)' $(UNIT_SETUP_DIR)/SS.log; \
	if [ $$status -eq 124 ]; then echo "UNIT SETUP FAIL: time-out after $(CHECK_STA_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^UNIT SETUP PASS' $(UNIT_SETUP_DIR)/SS.log; then \
		grep -q '^UNIT SETUP FAIL' $(UNIT_SETUP_DIR)/SS.log || \
			{ tail -5 $(UNIT_SETUP_DIR)/SS.log; echo "UNIT SETUP FAIL: openroad exit $$status"; }; \
		exit 1; fi

# a register's output net in the counters loaded with 40 fF, then the
# calendar's worst sign-off row made 10 ps worse than any path the session finds
UNIT_SETUP_CASE_PIN := u_counters.modify_data[104]$$_DFF_P_/QN

check-unit-setup-case: $(UNIT_SETUP_DEF) $(UNIT_SETUP_SPEF) scripts/check_unit_setup.tcl tests/cases/timing/load_net.py \
		tests/cases/timing/worse_row.py $(STACK_DONE)
	mkdir -p $(UNIT_SETUP_DIR)/case
	python3 tests/cases/timing/load_net.py $(UNIT_SETUP_SPEF) $(UNIT_SETUP_DIR)/case/SS.spef \
		--pin '$(UNIT_SETUP_CASE_PIN)' --extra-ff 40
	$(call bad_case,unit_setup_loaded_net,SPEF_IN=$(UNIT_SETUP_DIR)/case/SS.spef SIGNOFF_RUN=$(UNIT_SETUP_RUN) \
		TABLE_OUT=$(UNIT_SETUP_DIR)/case/loaded_net.tsv $(UNIT_SETUP),UNIT SETUP,^UNIT SETUP FAIL: u_counters from slack .* under)
	rm -f $(UNIT_SETUP_DIR)/case/SS.spef
	python3 tests/cases/timing/worse_row.py $(UNIT_SETUP_RUN) $(UNIT_SETUP_DIR)/case/run --unit u_calendar --by-ps 10
	$(call bad_case,unit_setup_worse_row,SPEF_IN=$(UNIT_SETUP_SPEF) SIGNOFF_RUN=$(UNIT_SETUP_DIR)/case/run \
		TABLE_OUT=$(UNIT_SETUP_DIR)/case/worse_row.tsv $(UNIT_SETUP),UNIT SETUP,^UNIT SETUP FAIL: u_calendar to: 1 of)
	rm -rf $(UNIT_SETUP_DIR)/case/run

# the five worst setup paths at SS and hold paths at FF of each mode of a
# sign-off run, as a block for its run record
WORST_PATHS_RUN ?= build/signoff/$(GRADE)

worst-paths: scripts/worst_paths.py
	python3 scripts/worst_paths.py $(WORST_PATHS_RUN)

clean:
	rm -rf build/synth $(GRADE_DIR)/flow build/signoff $(GRADE_DIR)/equivalence_placed build/floorplan_cases build/macro_views build/start
