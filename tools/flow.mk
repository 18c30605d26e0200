FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_PNR ?= /usr/local/bin/laypnr
FLOW_VIEWER ?= openroad
FLOW_CORES ?= 8
FLOW_WORK := $(FLOW_ROOT)/$(GRADE_DIR)/flow
FLOW_NETLIST ?= $(FLOW_ROOT)/$(GRADE_DIR)/synth/tcx.v
FLOW_SDC ?= $(FLOW_ROOT)/constraints/tcx_func.sdc
FLOW_PLATFORM ?= $(FLOW_ROOT)/build/platform/asap7_m7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tcx/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/tcx/base

# The netlist and constraints are copied in as the stock flow's synthesis
# results, and -o keeps make from running its own synthesis over them.
FLOW_MAKE = TCX_ROUTER_HOOKS=$(FLOW_ROOT)/tools/router_hooks.tcl $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	PLATFORM_DIR=$(FLOW_PLATFORM) \
	OPENROAD_EXE=$(FLOW_PNR) \
	NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
	SDC_FILE=$(FLOW_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-recover flow-eco flow-export \
	recover-equivalence-case flow-handoff flow-def flow-stage-def flow-picture flow-route-picture flow-ir flow-check flow-check-cases flow-clock-cases flow-clean FORCE

# Copied when their content differs, so that pointing FLOW_NETLIST or
# FLOW_SDC at an older file still starts the flow again.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) FORCE
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) FORCE
	mkdir -p $(FLOW_RESULTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }

# The stock flow does not follow its hooks and settings, so a change of
# their content starts it again from the floorplan.
FLOW_INPUTS = $(sort $(filter-out %/eco.tcl %/recover.tcl,$(wildcard $(FLOW_ROOT)/flow/*.tcl)) $(wildcard $(FLOW_ROOT)/flow/*.sdc \
	$(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/pins/*.txt $(FLOW_ROOT)/tools/router_hooks.tcl))

$(FLOW_RESULTS)/flow_inputs.md5: FORCE
	mkdir -p $(FLOW_RESULTS)
	cat $(FLOW_INPUTS) | md5sum > $@.new
	cmp -s $@.new $@ || { mv $@.new $@ && rm -f $(FLOW_RESULTS)/1_synth.odb; }
	rm -f $@.new

FORCE:

# stages
flow-synth: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/flow_inputs.md5
	$(FLOW_MAKE) synth

flow-floorplan: flow-synth
	$(FLOW_MAKE) floorplan

flow-place: flow-floorplan
	$(FLOW_MAKE) place

flow-cts: flow-place
	$(FLOW_MAKE) cts

flow-grt: flow-cts
	$(FLOW_MAKE) grt

# detailed route and fill
flow-route: flow-grt
	$(FLOW_MAKE) route

# extraction, final report and the GDS merge
flow-final: flow-route
	$(FLOW_MAKE) finish

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef: | flow-final ;

# Sizing and Vt recovery on the routed layout, as a flow variant of its own
# between the base and the ECO stage. The stock final report extracts its
# result, from which the ECO stage starts.
RECOVER_RESULTS := $(FLOW_WORK)/results/asap7/tcx/recover
RECOVER_LOGS := $(FLOW_WORK)/logs/asap7/tcx/recover
RECOVER_MAKE = $(FLOW_MAKE) FLOW_VARIANT=recover
RECOVER_PROOF := $(RECOVER_RESULTS)/equivalence

$(RECOVER_RESULTS)/6_0_routed.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_ROOT)/flow/recover.tcl
	rm -rf $(RECOVER_RESULTS) $(RECOVER_LOGS) $(FLOW_WORK)/reports/asap7/tcx/recover
	mkdir -p $(RECOVER_RESULTS) $(RECOVER_LOGS)
	cp $(FLOW_SDC) $(RECOVER_RESULTS)/6_0_routed.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(RECOVER_RESULTS)/6_0_routed.spef
	cp $(FLOW_RESULTS)/6_final.odb $@

$(RECOVER_RESULTS)/6_1_fill.odb: $(RECOVER_RESULTS)/6_0_routed.odb
	rm -f $@
	$(RECOVER_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/recover.tcl RUN_LOG_NAME_STEM=6_0_recover > /dev/null
	grep '^tcx recover:' $(RECOVER_LOGS)/6_0_recover.log
	test -s $@ || { tail -20 $(RECOVER_LOGS)/6_0_recover.log; exit 1; }
	cp $(RECOVER_RESULTS)/6_0_routed.sdc $(RECOVER_RESULTS)/6_1_fill.sdc

# The stage writes its netlist before and after. eqcheck compares them
# register by register, in the real folder with its inputs one level below.
# $(1) is the folder, $(2) the command that copies the netlist after the
# stage and $(3) the exit status required.
define recover_proof
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(RECOVER_RESULTS)/6_0_routed.v $(1)/in/before.v
	$(2) $(RECOVER_RESULTS)/6_1_fill.v > $(1)/in/after.v
	printf '%s\n' \
		"input_paths: ['in/before.v', 'in/after.v']" \
		"verilog_design1_top: 'tcx'" \
		"verilog_design2_top: 'tcx'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(LIBERTY),$(call quote,$(or $(realpath $(file)),$(error missing $(file))))))]" \
		"registers: paired" \
		"clock: ['clk', 'ring_clk']" \
		"control_rule: off" \
		"budget_wall_s: $(EQCHECK_WALL_SECONDS)" \
		"threads: $(FLOW_CORES)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep 'Verdict' run.log || tail -5 run.log; test $$status -eq $(3); }
endef

$(RECOVER_PROOF)/passed: $(RECOVER_RESULTS)/6_1_fill.odb
	$(call recover_proof,$(RECOVER_PROOF),cat,0)
	touch $@

# The proof must fail where one NAND of the netlist after the stage turns
# into an AND.
recover-equivalence-case: $(RECOVER_PROOF)/passed
	$(call recover_proof,$(RECOVER_RESULTS)/equivalence_case,perl -pe '$$done ||= s/^(\s*)NAND2\w*?_ASAP7_75t_(R|L|SL) /$$1AND2x2_ASAP7_75t_$$2 / ; END { $$done or die "no NAND2 cell\n" }',1)
	@echo "recover equivalence case: a changed cell failed as required"

$(RECOVER_RESULTS)/6_final.odb: $(RECOVER_RESULTS)/6_1_fill.odb $(RECOVER_PROOF)/passed
	$(RECOVER_MAKE) do-6_report
	test -s $(RECOVER_RESULTS)/6_final.spef

$(RECOVER_RESULTS)/6_final.spef: $(RECOVER_RESULTS)/6_final.odb ;

flow-recover: flow-final $(RECOVER_RESULTS)/6_final.odb

# ECO stage on the recovered layout, as a flow variant of its own: the
# script writes its database as the variant's fill result, from which the
# stock final report and GDS merge make its DEF, netlist, parasitics and GDS.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/tcx/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/tcx/eco
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_0_routed.odb: $(RECOVER_RESULTS)/6_final.odb $(RECOVER_RESULTS)/6_final.spef $(FLOW_ROOT)/flow/eco.tcl \
		$(FLOW_ROOT)/tools/router_hooks.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/tcx/eco
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_SDC) $(ECO_RESULTS)/6_0_routed.sdc
	cp $(RECOVER_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	cp $(RECOVER_RESULTS)/6_final.odb $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_routed.odb
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	grep '^tcx eco:' $(ECO_LOGS)/6_0_eco.log
	test -s $@ || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_0_routed.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds
	test -s $@

# The same script again on that result, with the fast corner alone loaded,
# for hold: a session with both corners times the fast corner's port
# budgets from the slow corner's reference arrival.
ECO_HOLD_RESULTS := $(FLOW_WORK)/results/asap7/tcx/eco_hold
ECO_HOLD_LOGS := $(FLOW_WORK)/logs/asap7/tcx/eco_hold
ECO_HOLD_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco_hold

$(ECO_HOLD_RESULTS)/6_0_routed.odb: $(ECO_RESULTS)/6_final.gds
	rm -rf $(ECO_HOLD_RESULTS) $(ECO_HOLD_LOGS) $(FLOW_WORK)/reports/asap7/tcx/eco_hold
	mkdir -p $(ECO_HOLD_RESULTS) $(ECO_HOLD_LOGS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_HOLD_RESULTS)/6_0_routed.sdc
	cp $(ECO_RESULTS)/6_final.spef $(ECO_HOLD_RESULTS)/6_0_routed.spef
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_HOLD_RESULTS)/6_1_fill.odb: $(ECO_HOLD_RESULTS)/6_0_routed.odb
	$(ECO_HOLD_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco CORNERS=fast > /dev/null
	grep '^tcx eco:' $(ECO_HOLD_LOGS)/6_0_eco.log
	test -s $@ || { tail -20 $(ECO_HOLD_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO_HOLD_RESULTS)/6_0_routed.sdc $(ECO_HOLD_RESULTS)/6_1_fill.sdc

$(ECO_HOLD_RESULTS)/6_final.gds: $(ECO_HOLD_RESULTS)/6_1_fill.odb
	$(ECO_HOLD_MAKE) do-6_report do-gds
	test -s $@

flow-eco: flow-recover $(ECO_HOLD_RESULTS)/6_final.gds

# the layout as the sign-off configuration reads it
FLOW_FINAL := $(FLOW_WORK)/final

flow-export: flow-eco
	mkdir -p $(FLOW_FINAL)
	cp $(ECO_HOLD_RESULTS)/6_final.def $(FLOW_FINAL)/tcx.def
	cp $(ECO_HOLD_RESULTS)/6_final.gds $(FLOW_FINAL)/tcx.gds
	cp $(ECO_HOLD_RESULTS)/6_final.v $(FLOW_FINAL)/tcx.v
	cp $(ECO_HOLD_RESULTS)/6_final.spef $(FLOW_FINAL)/tcx.spef

# hand-off views, one timing view a corner in sessions of their own
# $(1) is the views' folder, $(2) the flow's make command for the layout's
# variant, $(3) the exported layout, $(4) the check logs' folder, $(5) a work
# folder, $(6) the variant's log folder and $(7) options of the spare list
HANDOFF := $(FLOW_ROOT)/$(GRADE_DIR)/handoff
HANDOFF_STA = SLOW_LIB_FILES="$(LIBERTY)" FAST_LIB_FILES="$(subst _SS_,_FF_,$(LIBERTY))" \
	sta -no_init -exit -threads $(FLOW_CORES)

define handoff_views
	rm -rf $(1) && mkdir -p $(1)
	grep -v '^set_driving_cell ' $(FLOW_SDC) > $(5)/handoff_views.sdc
	test $$(grep -c '^set_driving_cell ' $(FLOW_SDC)) -eq 1
	for corner in slow fast; do \
		HANDOFF_DIR=$(1) VIEWS_SDC=$(5)/handoff_views.sdc $(2) run \
			RUN_SCRIPT=$(FLOW_ROOT)/scripts/handoff_views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null || exit 1; \
		test -s $(1)/tcx_$$corner.lib || { tail -20 $(6)/handoff_$$corner.log; exit 1; }; \
	done
	test -s $(1)/tcx.lef
	cp $(3)/tcx.gds $(3)/tcx.v $(3)/tcx.spef $(3)/tcx.def $(1)/
	cp $(FLOW_ROOT)/flow/pins/*.txt $(FLOW_ROOT)/flow/stack/derive_platform.tcl $(1)/
	for corner in slow fast; do for mode in func shift; do for step in write check; do \
		CORNERS=$$corner MODE=$$mode SDC_STEP=$$step SDC_IN=$(FLOW_ROOT)/constraints/tcx_$$mode.sdc \
			SDC_RECORD=$(4)/handoff_sdc_$${mode}_$$corner.txt HANDOFF_DIR=$(1) $(HANDOFF_STA) $(FLOW_ROOT)/scripts/handoff_sdc.tcl \
			> $(4)/handoff_sdc_$${mode}_$${corner}_$$step.log 2>&1; status=$$?; \
		grep -E '^(sdc |HANDOFF SDC)' $(4)/handoff_sdc_$${mode}_$${corner}_$$step.log; \
		[ $$status -eq 0 ] || { tail -5 $(4)/handoff_sdc_$${mode}_$${corner}_$$step.log; exit 1; }; \
	done; done; done
	for corner in slow fast; do \
		echo "read_liberty $(1)/tcx_$$corner.lib" | sta -no_init -exit /dev/stdin > $(4)/handoff_liberty_$$corner.log 2>&1 \
			&& ! grep -E '^(Warning|Error)' $(4)/handoff_liberty_$$corner.log \
			|| { echo "HANDOFF LIBERTY FAIL: tcx_$$corner.lib"; exit 1; }; \
		echo "HANDOFF LIBERTY PASS: tcx_$$corner.lib read back without warning"; \
	done
	python3 $(FLOW_ROOT)/scripts/liberty_ports.py $(1)
	python3 $(FLOW_ROOT)/scripts/check_spares.py --def $(3)/tcx.def --netlist $(3)/tcx.v --lef $(LAYOUT_LEFS) \
		--list $(1)/tcx_spares.tsv $(7) > $(4)/handoff_spares.log 2>&1 || { tail -5 $(4)/handoff_spares.log; exit 1; }
	grep -E '^(check_spares: .* listed|SPARES)' $(4)/handoff_spares.log
	ls -l $(1)
endef

flow-handoff: flow-export
	$(call handoff_views,$(HANDOFF),$(ECO_HOLD_MAKE),$(FLOW_FINAL),$(FLOW_LOGS),$(FLOW_WORK),$(ECO_HOLD_LOGS))

# The open tools cannot read laypnr's databases, so they get DEF copies.
$(FLOW_WORK)/tcx_%.def: $(FLOW_RESULTS)/%.odb $(FLOW_ROOT)/flow/write_def.tcl
	DB_IN=$< DEF_OUT=$@ $(FLOW_PNR) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl \
		> $(FLOW_LOGS)/write_def_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/write_def_$*.log; exit 1; }

flow-def: $(FLOW_WORK)/tcx_2_floorplan.def $(FLOW_WORK)/tcx_3_place.def

flow-stage-def: $(FLOW_WORK)/tcx_4_cts.def $(FLOW_WORK)/tcx_5_1_grt.def $(FLOW_WORK)/tcx_5_route.def

$(FLOW_WORK)/tcx_%.v: $(FLOW_RESULTS)/%.odb $(FLOW_ROOT)/flow/write_netlist.tcl
	DB_IN=$< NETLIST_OUT=$@ $(FLOW_PNR) -exit -no_init $(FLOW_ROOT)/flow/write_netlist.tcl \
		> $(FLOW_LOGS)/write_netlist_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/write_netlist_$*.log; exit 1; }

flow-picture: $(FLOW_WORK)/tcx_3_place.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$< PNG_OUT=$(FLOW_WORK)/tcx_place.png \
		PLATFORM_DIR=$(FLOW_PLATFORM) \
		$(FLOW_VIEWER) -exit -no_init $(FLOW_ROOT)/flow/picture.tcl

flow-route-picture: flow-export
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FLOW_FINAL)/tcx.def PNG_OUT=$(FLOW_WORK)/tcx_route.png \
		PLATFORM_DIR=$(FLOW_PLATFORM) \
		$(FLOW_VIEWER) -exit -no_init $(FLOW_ROOT)/flow/picture.tcl

flow-ir: flow-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=3_ir_estimate

# checks
flow-check: $(FLOW_WORK)/tcx_2_floorplan.def $(FLOW_WORK)/tcx_3_place.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --stage floorplan \
		--def $(FLOW_WORK)/tcx_2_floorplan.def --platform $(FLOW_PLATFORM) --config $(FLOW_ROOT)/flow/config.mk
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --stage place \
		--def $(FLOW_WORK)/tcx_3_place.def --platform $(FLOW_PLATFORM) --config $(FLOW_ROOT)/flow/config.mk

flow-check-cases: flow-place
	TCX_ROOT=$(FLOW_ROOT) $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/floorplan/place_checks_cases.tcl \
		RUN_LOG_NAME_STEM=place_checks_cases
	python3 $(FLOW_ROOT)/tests/cases/floorplan/run_cases.py --platform $(FLOW_PLATFORM)

# The stock flow's run target reports the status of its log copy, not of
# the router, so the verdict is read from the log.
flow-clock-cases: flow-cts
	TCX_ROOT=$(FLOW_ROOT) $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/tests/cases/clocks/macro_lead_cases.tcl \
		RUN_LOG_NAME_STEM=macro_lead_cases > /dev/null
	grep -E '^(ok|MISS) ' $(FLOW_LOGS)/macro_lead_cases.log
	grep -q '^tcx clock cases: 0 mismatches' $(FLOW_LOGS)/macro_lead_cases.log

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
