FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STACK_PLATFORM ?= build/platform/asap7_m7
STACK_TOP_LAYER ?= M7
LIBRARY_DIR ?= $(KIT_PLATFORM)/lib/NLDM
SYNTH_DIR ?= $(GRADE_DIR)/synth
SYNTH_THREADS ?= 8
SYNTH_SDC ?= constraints/tcx_func.sdc
NETLIST ?= $(SYNTH_DIR)/tcx.v
EQUIVALENCE_DIR ?= $(SYNTH_DIR)/eqcheck
EQCHECK_WALL_SECONDS ?= 3600
STACK_GDS ?=

ifeq ($(origin FILES),undefined)
FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

# every flavour at the slow corner, the register files last
LIBERTY := $(foreach flavour,LVT RVT SLVT,\
	$(LIBRARY_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIBRARY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(LIBRARY_DIR)/fakeregfile_64x64.lib $(LIBRARY_DIR)/fakeregfile_128x64.lib
MACROS := fakeregfile_64x64 fakeregfile_128x64

.PHONY: stack stack-check stack-cases synth eqcheck equivalence

# derived stack
STACK_DONE := $(STACK_PLATFORM).ok

stack: $(STACK_DONE)

$(STACK_DONE): flow/stack/derive_platform.tcl scripts/check_stack.py $(KIT_PLATFORM)/config.mk
	rm -f $@
	tclsh flow/stack/derive_platform.tcl $(KIT_PLATFORM) $(STACK_PLATFORM) $(STACK_TOP_LAYER)
	$(PYTHON_EXE) scripts/check_stack.py --reference $(KIT_PLATFORM) --top-layer $(STACK_TOP_LAYER) --platform $(STACK_PLATFORM)
	touch $@

stack-check: $(STACK_DONE)
	$(PYTHON_EXE) scripts/check_stack.py --reference $(KIT_PLATFORM) --top-layer $(STACK_TOP_LAYER) \
		--platform $(STACK_PLATFORM) $(addprefix --gds ,$(STACK_GDS))

# each bad case must fail with its own fault, and the clean one must pass
STACK_CASES := build/platform/cases
STACK_CHECK := $(PYTHON_EXE) scripts/check_stack.py --reference $(KIT_PLATFORM) --top-layer $(STACK_TOP_LAYER)

define stack_case
	$(STACK_CHECK) $(2) > $(STACK_CASES)/$(1).log 2>&1; test $$? -eq 1
	grep -q '$(3)' $(STACK_CASES)/$(1).log
	@echo "stack case $(1): failed as required ($(3))"
endef

stack-cases: $(STACK_DONE)
	rm -rf $(STACK_CASES) && mkdir -p $(STACK_CASES)
	$(PYTHON_EXE) tests/cases/stack/make_layer_gds.py --reference $(KIT_PLATFORM) --layer M8 --output $(STACK_CASES)/m8_shape.gds
	$(PYTHON_EXE) tests/cases/stack/make_layer_gds.py --reference $(KIT_PLATFORM) --layer $(STACK_TOP_LAYER) --output $(STACK_CASES)/top_shape.gds
	cp -R $(STACK_PLATFORM) $(STACK_CASES)/planted
	cat tests/cases/stack/make_tracks_m8.tcl >> $(STACK_CASES)/planted/openRoad/make_tracks.tcl
	$(call stack_case,kit_platform,--platform $(KIT_PLATFORM),defines LAYER M8)
	$(call stack_case,kit_lef,--lef $(wildcard $(KIT_PLATFORM)/lef/*_tech_*.lef),VIARULE M8_M7 uses M8)
	$(call stack_case,m8_gds,--gds $(STACK_CASES)/m8_shape.gds,shapes on 80/0 (M8))
	$(call stack_case,planted_tracks,--platform $(STACK_CASES)/planted,make_tracks.tcl:.*names M8)
	$(call stack_case,missing_gds,--gds $(STACK_CASES)/absent.gds,cannot check)
	$(STACK_CHECK) --gds $(STACK_CASES)/top_shape.gds
	@echo "stack cases: all failed as required, the clean GDS passed"

# synthesis
# the RTL is copied first, so that the netlist, its stages and the
# equivalence check all rest on one version of every file
SYNTH_SOURCES := $(SYNTH_DIR)/sources

$(SYNTH_DIR)/tcx.v: $(FILES) $(SYNTH_SDC) tools/synth.tcl $(STACK_DONE) $(wildcard design.json)
	@test -n "$(FILES)" || { echo "synth: no RTL files; give FILES or design.json"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_SOURCES) $@
	mkdir -p $(SYNTH_SOURCES)
	cp --parents $(FILES) $(SYNTH_SOURCES)
	gatesyn tools/synth.tcl -out $(SYNTH_DIR) -libraries $(LIBRARY_DIR) -platform $(STACK_PLATFORM) \
		-sdc $(SYNTH_SDC) -threads $(SYNTH_THREADS) $(addprefix $(SYNTH_SOURCES)/,$(FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-040|Warning|ERROR' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cells_by_unit.txt

synth: $(SYNTH_DIR)/tcx.v

# equivalence
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with every input one level below. scan_out is taken
# off both sides because the chains drive it only after stitching.
EQCHECK_JOB := $(EQUIVALENCE_DIR)/job.yaml
comma := ,
quote = '$(1)'

equivalence: eqcheck

eqcheck: $(NETLIST) $(SYNTH_DIR)/tcx.v
	@for file in $(FILES); do cmp -s $$file $(SYNTH_SOURCES)/$$file \
		|| { echo "eqcheck: $$file changed since synthesis; run make synth first"; exit 1; }; done
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top tcx $(addprefix --lib ,$(LIBERTY)) $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
		--threads $(SYNTH_THREADS) --findings $(EQUIVALENCE_DIR)/in/ref.found -o $(EQUIVALENCE_DIR)/in/ref.v $(addprefix $(SYNTH_SOURCES)/,$(FILES)) \
		> $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	perl -0pe 's/^(module\s+tcx\s*\([^;]*?),\s*scan_out\b/$$1/m or s/^(module\s+tcx\s*\([^;]*?)\bscan_out\s*,\s*/$$1/m or die "no scan_out port\n"; \
		s/^(\s*)output\s+\[7:0\]\s+scan_out\s*;/$${1}wire [7:0] scan_out;/m or die "no scan_out declaration\n"' \
		$(NETLIST) > $(EQUIVALENCE_DIR)/in/netlist.v
	cp -R $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/netlist.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'tcx'" \
		"verilog_design2_top: 'tcx'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(LIBERTY),$(call quote,$(or $(realpath $(file)),$(error missing $(file))))))]" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/ref.found && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: ['clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/hints']" \
		"clock_gates: as_enables" \
		"budget_wall_s: $(EQCHECK_WALL_SECONDS)" \
		"threads: $(SYNTH_THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQCHECK_JOB)
	cd $$(realpath $(EQUIVALENCE_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep 'Verdict' run.log || tail -5 run.log; exit $$status; }

# RTL changes for power
# The RTL's outputs must equal those of the reference RTL from reset, 2.1's
# function with the core reset delayed behind core ready. The chain runs
# through the netlists: the reference RTL against its own netlist, that
# netlist against this one register by register from every state, and this
# RTL against its netlist (eqcheck above). The reference is read from git.
RTL_REFERENCE ?= 142e649
RTL_PROOF_DIR ?= $(GRADE_DIR)/rtl_proof
RTL_PROOF_SOURCES := $(RTL_PROOF_DIR)/reference
RTL_PROOF_SYNTH := $(RTL_PROOF_DIR)/synth

# $(1) is the folder, $(2) the command that writes this design's netlist and
# $(3) the exit status required
define netlist_proof
	rm -rf $(1) && mkdir -p $(1)/in
	perl -0pe 's/^(module\s+tcx\s*\([^;]*?),\s*scan_out\b/$$1/m or s/^(module\s+tcx\s*\([^;]*?)\bscan_out\s*,\s*/$$1/m or die "no scan_out port\n"; \
		s/^(\s*)output\s+\[7:0\]\s+scan_out\s*;/$${1}wire [7:0] scan_out;/m or die "no scan_out declaration\n"' \
		$(RTL_PROOF_SYNTH)/tcx.v > $(1)/in/reference.v
	$(2) $(SYNTH_DIR)/tcx.v | perl -0pe 's/^(module\s+tcx\s*\([^;]*?),\s*scan_out\b/$$1/m or s/^(module\s+tcx\s*\([^;]*?)\bscan_out\s*,\s*/$$1/m or die "no scan_out port\n"; \
		s/^(\s*)output\s+\[7:0\]\s+scan_out\s*;/$${1}wire [7:0] scan_out;/m or die "no scan_out declaration\n"' > $(1)/in/design.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v']" \
		"  - ['in/design.v']" \
		"verilog_design1_top: 'tcx'" \
		"verilog_design2_top: 'tcx'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach file,$(LIBERTY),$(call quote,$(or $(realpath $(file)),$(error missing $(file))))))]" \
		"mode: strict" \
		"registers: paired" \
		"clock: ['clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"clock_gates: as_enables" \
		"budget_wall_s: $(EQCHECK_WALL_SECONDS)" \
		"threads: $(SYNTH_THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		grep 'Verdict' run.log || tail -5 run.log; test $$status -eq $(3); }
endef

.PHONY: rtl-proof rtl-proof-case

rtl-proof: $(SYNTH_DIR)/tcx.v
	rm -rf $(RTL_PROOF_DIR) && mkdir -p $(RTL_PROOF_SOURCES)
	git archive $(RTL_REFERENCE) $(FILES) | tar -x -C $(RTL_PROOF_SOURCES)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RTL_PROOF_SYNTH) FILES="$(addprefix $(RTL_PROOF_SOURCES)/,$(FILES))"
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(RTL_PROOF_SYNTH) FILES="$(addprefix $(RTL_PROOF_SOURCES)/,$(FILES))" \
		EQUIVALENCE_DIR=$(RTL_PROOF_DIR)/reference_rtl
	$(call netlist_proof,$(RTL_PROOF_DIR)/netlists,cat,0)
	$(MAKE) --no-print-directory eqcheck EQUIVALENCE_DIR=$(RTL_PROOF_DIR)/design_rtl
	@echo "rtl proof: the RTL's outputs equal those of $(RTL_REFERENCE) from reset"

# The netlist proof must fail where the fetch gate of the counters is held
# shut.
RTL_PROOF_FAULT := perl -0pe '$$done ||= s/(u_counters\.u_fetch_gate\.u_cell\s*\([^;]*?\.ENA\()[^)]*\)/$${1}1\x27b0)/s; END { $$done or die "no fetch gate\n" }'

rtl-proof-case: rtl-proof
	$(call netlist_proof,$(RTL_PROOF_DIR)/netlists_case,$(RTL_PROOF_FAULT),1)
	@echo "rtl proof case: a gate held shut failed as required"
