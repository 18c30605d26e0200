CHECKS_DIR := $(GRADE_DIR)/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_SIM_SECONDS ?= 900
CHECK_STA_SECONDS ?= 1800
# the router's count of edges over capacity in its stage log; a clean route
# prints none
ROUTER_OVERFLOW_FIGURE := GRT-9010\] ([0-9]+) gcell edges
CELL_MODELS_KIT ?= $(KIT_PLATFORM)/verilog/stdcell
MACRO_MODELS := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv
LAYOUT_LEFS := $(addprefix $(STACK_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)

# layout under check
# The final layout is taken once it exists, the placed one until then. The
# placed DEF and its chain report are copied first, because the flow may
# rewrite them at any time, and the netlist is written from the copy.
FINAL_DEF := $(GRADE_DIR)/flow/final/tcx.def
FINAL_NETLIST := $(GRADE_DIR)/flow/final/tcx.v
PLACED_COPY := $(CHECKS_DIR)/placed
CHECK_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_COPY)/tcx.def)
SCAN_CHAINS ?= $(if $(wildcard $(FINAL_NETLIST)),$(GRADE_DIR)/flow/scan_chains.txt,$(PLACED_COPY)/scan_chains.txt)
SPEF ?=

# NETLIST from the command line or the environment wins. The default of the
# equivalence check, the synthesized netlist, has no scan chains.
ifneq ($(filter command line environment,$(origin NETLIST)),)
CHECK_NETLIST := $(NETLIST)
else
CHECK_NETLIST := $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_COPY)/tcx.v)
endif

.PHONY: checks checks-cases check-reset check-reset-rtl check-reset-netlist check-reset-case check-reset-ports \
	check-reset-ports-case check-scan \
	check-scan-case check-gating check-gating-case check-vt check-vt-case check-clocks check-clocks-case \
	check-power check-power-case checks-clean

checks: check-reset check-scan check-gating check-vt check-clocks check-power

checks-cases: check-reset-case check-reset-ports-case check-scan-case check-gating-case check-vt-case check-clocks-case check-power-case

$(PLACED_COPY)/tcx.def: $(GRADE_DIR)/flow/tcx_3_place.def $(GRADE_DIR)/flow/scan_chains.txt
	mkdir -p $(@D)
	cp $(GRADE_DIR)/flow/scan_chains.txt $(@D)/scan_chains.txt
	cp $< $@.part
	tail -1 $@.part | grep -q '^END DESIGN' || { echo "checks: $< ends early"; rm -f $@.part; exit 1; }
	mv $@.part $@

$(PLACED_COPY)/scan_chains.txt: $(PLACED_COPY)/tcx.def ;

$(PLACED_COPY)/tcx.v: $(PLACED_COPY)/tcx.def scripts/def_netlist.tcl $(STACK_DONE)
	PLATFORM_DIR=$(STACK_PLATFORM) DEF_IN=$< NETLIST_OUT=$@ \
		openroad -exit -no_init scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# cell models
# The gate-level benches take the kit's models in all three flavours. The
# reset bench brings its own clock gates, whose latches start closed.
CELL_MODELS := $(CHECKS_DIR)/cells/all/cells.f
CELL_MODELS_NO_GATES := $(CHECKS_DIR)/cells/no_gates/cells.f

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON_EXE) scripts/cell_models.py --kit $(CELL_MODELS_KIT) --out $(@D)

$(CELL_MODELS_NO_GATES): scripts/cell_models.py
	$(PYTHON_EXE) scripts/cell_models.py --kit $(CELL_MODELS_KIT) --out $(@D) --without 'ICG*'

# A bench passes on a clean exit with its PASS line, and fails on anything
# else, a time-out included. $(1) is the run below $(GRADE_DIR)/checks, $(2) the
# top, $(3) the label of the verdict lines, $(4) more options.
define simulate
	timeout $(CHECK_SIM_SECONDS) poppy sim -f $(CHECKS_DIR)/$(1).f --top $(2) --seed $(CHECK_SEED) \
		--threads $(CHECK_THREADS) $(4) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -iE '^$(3)' $(CHECKS_DIR)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "$(3) FAIL: time-out after $(CHECK_SIM_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(CHECKS_DIR)/$(1).log; then \
		grep -q '^$(3) FAIL' $(CHECKS_DIR)/$(1).log || { tail -20 $(CHECKS_DIR)/$(1).log; echo "$(3) FAIL: simulator exit $$status"; }; \
		exit 1; fi
endef

# A bad case passes when its check fails with the fault named. $(1) is the
# case, $(2) the command, $(3) the label, $(4) the message expected.
define bad_case
	mkdir -p $(CHECKS_DIR)/cases
	$(2) > $(CHECKS_DIR)/cases/$(1).log 2>&1; status=$$?; \
	grep -E '^$(3) (PASS|FAIL)' $(CHECKS_DIR)/cases/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '$(4)' $(CHECKS_DIR)/cases/$(1).log; then \
		echo "case $(1): the check did not fail as required (exit $$status)"; exit 1; fi
	@echo "case $(1): failed as required ($(4))"
endef

# the ring crossing behind the core reset path, over core resets at every
# ring_clk phase, for the clk and ring_clk periods of both grades up to their
# bounds: the core must never take a request while core ready is low, nor one
# that the ring side abandoned, and the ring side must start no access with
# status OK at or after TA
RING_CDC_FILES := tb/models/ICGx1_ASAP7_75t_R.sv rtl/tcx_sync.sv rtl/tcx_clock_gate.sv rtl/tcx_reset_sync.sv \
	rtl/tcx_ring_cdc.sv tests/unit/ring_cdc_tb.sv
RING_CDC_CASE := $(CHECKS_DIR)/ring_cdc_case
RING_CDC_PATCH := tests/cases/unit/take_without_core_ready.patch
ring_cdc_fault := take without core ready
RING_CDC_BOUND_CASE := $(CHECKS_DIR)/ring_cdc_bound_case
RING_CDC_BOUND_PERIODS := tests/cases/unit/ring_period_beyond_bound.f
ring_cdc_bound_fault := access reported OK after TA

.PHONY: check-ring-cdc check-ring-cdc-case check-ring-cdc-bound-case

check-ring-cdc: CHECK_SIM_SECONDS := 120
check-ring-cdc: $(RING_CDC_FILES)
	mkdir -p $(CHECKS_DIR)/ring_cdc
	printf '%s\n' $(RING_CDC_FILES) > $(CHECKS_DIR)/ring_cdc/rtl.f
	$(call simulate,ring_cdc/rtl,ring_cdc_tb,RING CDC)

check-ring-cdc-case: $(RING_CDC_FILES) $(RING_CDC_PATCH)
	rm -rf $(RING_CDC_CASE) && mkdir -p $(RING_CDC_CASE)
	cp --parents rtl/tcx_ring_cdc.sv $(RING_CDC_CASE)
	patch -s -p1 -d $(RING_CDC_CASE) < $(RING_CDC_PATCH)
	printf '%s\n' $(subst rtl/tcx_ring_cdc.sv,$(RING_CDC_CASE)/rtl/tcx_ring_cdc.sv,$(RING_CDC_FILES)) > $(RING_CDC_CASE)/case.f
	timeout 120 poppy sim -f $(RING_CDC_CASE)/case.f --top ring_cdc_tb --seed $(CHECK_SEED) --threads 1 \
		> $(RING_CDC_CASE)/sim.log 2>&1; status=$$?; \
	grep -E '^RING CDC (PASS|FAIL)' $(RING_CDC_CASE)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RING CDC FAIL: $(ring_cdc_fault)' $(RING_CDC_CASE)/sim.log; then \
		echo "case ring_cdc: the check did not fail as required (exit $$status)"; exit 1; fi
	@echo "case ring_cdc: failed as required ($(ring_cdc_fault))"

check-ring-cdc-bound-case: $(RING_CDC_FILES) $(RING_CDC_BOUND_PERIODS)
	rm -rf $(RING_CDC_BOUND_CASE) && mkdir -p $(RING_CDC_BOUND_CASE)
	printf '%s\n' $(RING_CDC_FILES) > $(RING_CDC_BOUND_CASE)/case.f
	timeout 120 poppy sim -f $(RING_CDC_BOUND_CASE)/case.f -f $(RING_CDC_BOUND_PERIODS) --top ring_cdc_tb \
		--seed $(CHECK_SEED) --threads 1 > $(RING_CDC_BOUND_CASE)/sim.log 2>&1; status=$$?; \
	grep -E '^RING CDC (PASS|FAIL)' $(RING_CDC_BOUND_CASE)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RING CDC FAIL: $(ring_cdc_bound_fault)' $(RING_CDC_BOUND_CASE)/sim.log; then \
		echo "case ring_cdc_bound: the check did not fail as required (exit $$status)"; exit 1; fi
	@echo "case ring_cdc_bound: failed as required ($(ring_cdc_bound_fault))"

# reset from unknown
RESET_BENCH := tests/reset/closed_clock_gates.sv tests/reset/reset_check_tb.sv
RESET_NETLIST ?= $(SYNTH_DIR)/tcx.v

check-reset: check-reset-rtl check-reset-netlist check-reset-ports

check-reset-rtl: $(FILES) $(MACRO_MODELS) $(RESET_BENCH)
	mkdir -p $(CHECKS_DIR)/reset
	printf '%s\n' $(FILES) $(MACRO_MODELS) $(RESET_BENCH) > $(CHECKS_DIR)/reset/rtl.f
	@echo "reset check: RTL of design.json"
	$(call simulate,reset/rtl,reset_check_tb,RESET CHECK)

check-reset-netlist: $(RESET_NETLIST) $(CELL_MODELS_NO_GATES) $(MACRO_MODELS) $(RESET_BENCH)
	mkdir -p $(CHECKS_DIR)/reset
	{ cat $(CELL_MODELS_NO_GATES); printf '%s\n' $(MACRO_MODELS) $(RESET_NETLIST) $(RESET_BENCH); } > $(CHECKS_DIR)/reset/netlist.f
	@echo "reset check: netlist $(RESET_NETLIST)"
	$(call simulate,reset/netlist,reset_check_tb,RESET CHECK,-nospecify)

RESET_CASE := $(CHECKS_DIR)/reset_case
reset_fault := unknown control output samples after reset, the first egr_valid

check-reset-case: $(FILES) $(MACRO_MODELS) $(RESET_BENCH) tests/cases/reset/egr_valid_reset.patch
	rm -rf $(RESET_CASE) && mkdir -p $(RESET_CASE)
	cp --parents $(FILES) $(RESET_CASE)
	patch -s -p1 -d $(RESET_CASE) < tests/cases/reset/egr_valid_reset.patch
	printf '%s\n' $(addprefix $(RESET_CASE)/,$(FILES)) $(MACRO_MODELS) $(RESET_BENCH) > $(CHECKS_DIR)/reset_case.f
	$(call bad_case,reset,$(MAKE) --no-print-directory check-reset-run RUN=reset_case,RESET CHECK,$(reset_fault))

# reset inputs reach only their synchronizers
check-reset-ports: $(RESET_NETLIST) $(CHECK_NETLIST) scripts/check_reset_ports.py scripts/netlist.py
	$(PYTHON_EXE) scripts/check_reset_ports.py $(RESET_NETLIST) --lef $(LAYOUT_LEFS)
	$(PYTHON_EXE) scripts/check_reset_ports.py $(CHECK_NETLIST) --lef $(LAYOUT_LEFS)

check-reset-ports-case: $(RESET_NETLIST) scripts/check_reset_ports.py scripts/netlist.py tests/cases/reset/async_clear.py
	mkdir -p $(CHECKS_DIR)/reset_ports_case
	$(PYTHON_EXE) tests/cases/reset/async_clear.py $(RESET_NETLIST) $(CHECKS_DIR)/reset_ports_case/tcx.v
	$(call bad_case,reset_ports,$(PYTHON_EXE) scripts/check_reset_ports.py $(CHECKS_DIR)/reset_ports_case/tcx.v --lef $(LAYOUT_LEFS),RESET PORT CHECK,has the asynchronous pin RESETN)

.PHONY: check-reset-run
check-reset-run:
	$(call simulate,$(RUN),reset_check_tb,RESET CHECK)

# scan shift
SCAN_BENCH := tests/scan/scan_shift_tb.sv

define scan_files
	$(PYTHON_EXE) scripts/scan_chains.py $(2) --plusargs $(CHECKS_DIR)/$(1).lengths
	{ cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(3) $(SCAN_BENCH); cat $(CHECKS_DIR)/$(1).lengths; } > $(CHECKS_DIR)/$(1).f
endef

check-scan: $(CHECK_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_BENCH)
	mkdir -p $(CHECKS_DIR)/scan
	@echo "scan check: netlist $(CHECK_NETLIST), chains $(SCAN_CHAINS)"
	$(call scan_files,scan/shift,$(SCAN_CHAINS),$(CHECK_NETLIST))
	$(call simulate,scan/shift,scan_shift_tb,SCAN CHECK,-nospecify)

scan_fault := chain 3, [0-9]* flops on clk, [0-9]* of 256 bits wrong

check-scan-case: $(CHECK_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_BENCH) tests/cases/scan/swap_links.py
	mkdir -p $(CHECKS_DIR)/scan_case
	$(PYTHON_EXE) tests/cases/scan/swap_links.py $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_case/tcx.v
	$(call scan_files,scan_case/shift,$(SCAN_CHAINS),$(CHECKS_DIR)/scan_case/tcx.v)
	$(call bad_case,scan,$(MAKE) --no-print-directory check-scan-run RUN=scan_case/shift,SCAN CHECK,$(scan_fault))

.PHONY: check-scan-run
check-scan-run:
	$(call simulate,$(RUN),scan_shift_tb,SCAN CHECK,-nospecify)

# clock gating
check-gating: $(CHECK_NETLIST) scripts/check_gating.py scripts/netlist.py
	$(PYTHON_EXE) scripts/check_gating.py $(CHECK_NETLIST) --lef $(LAYOUT_LEFS)

check-gating-case: $(CHECK_NETLIST) scripts/check_gating.py scripts/netlist.py tests/cases/gating/bypass_gates.py
	mkdir -p $(CHECKS_DIR)/gating_case
	$(PYTHON_EXE) tests/cases/gating/bypass_gates.py $(CHECK_NETLIST) $(CHECKS_DIR)/gating_case/tcx.v
	$(call bad_case,gating,$(PYTHON_EXE) scripts/check_gating.py $(CHECKS_DIR)/gating_case/tcx.v --lef $(LAYOUT_LEFS),CLOCK GATING,CLOCK GATING FAIL: 0.00% of flops)

# threshold flavours
check-vt: $(CHECK_DEF) scripts/check_vt.py
	$(PYTHON_EXE) scripts/check_vt.py $(CHECK_DEF)

check-vt-case: $(CHECK_DEF) scripts/check_vt.py tests/cases/vt/raise_slvt.py
	mkdir -p $(CHECKS_DIR)/vt_case
	$(PYTHON_EXE) tests/cases/vt/raise_slvt.py $(CHECK_DEF) $(CHECKS_DIR)/vt_case/tcx.def
	$(call bad_case,vt,$(PYTHON_EXE) scripts/check_vt.py $(CHECKS_DIR)/vt_case/tcx.def,VT MIX,VT MIX FAIL: SLVT)

# clock tree figures
CLOCK_REPORT = PLATFORM_DIR=$(STACK_PLATFORM) LIBERTY_FILES="$(LIBERTY)" SDC_IN=constraints/tcx_func.sdc SPEF_IN=$(SPEF) \
	timeout $(CHECK_STA_SECONDS) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_report.tcl

check-clocks: $(CHECK_DEF) scripts/clock_report.tcl $(STACK_DONE)
	mkdir -p $(CHECKS_DIR)/clocks
	DEF_IN=$(CHECK_DEF) $(CLOCK_REPORT) > $(CHECKS_DIR)/clocks/report.log 2>&1; status=$$?; \
	grep -E '^(clock |CLOCK REPORT)' $(CHECKS_DIR)/clocks/report.log; \
	if [ $$status -ne 0 ]; then grep -q '^CLOCK REPORT FAIL' $(CHECKS_DIR)/clocks/report.log \
		|| { tail -20 $(CHECKS_DIR)/clocks/report.log; echo "CLOCK REPORT FAIL: exit $$status"; }; exit 1; fi

check-clocks-case: $(CHECK_DEF) scripts/clock_report.tcl $(STACK_DONE) tests/cases/clocks/cut_macro_clocks.py
	mkdir -p $(CHECKS_DIR)/clocks_case
	$(PYTHON_EXE) tests/cases/clocks/cut_macro_clocks.py $(CHECK_DEF) $(CHECKS_DIR)/clocks_case/tcx.def
	$(call bad_case,clocks,DEF_IN=$(CHECKS_DIR)/clocks_case/tcx.def $(CLOCK_REPORT),CLOCK REPORT,reached by no single clock)

# the bench at the grade's period (BENCH_PERIOD_NS and BENCH_TIMESCALE from the
# Makefile); the simulator's precision is set only where the grade asks for it
BENCH_GRADE_FLAGS = $(if $(BENCH_TIMESCALE),--timescale-override $(BENCH_TIMESCALE)) +period_ns=$(BENCH_PERIOD_NS)

# idle power
# Each bench run goes twice: in full, which must pass and gives the window
# from its FIGURE lines, and again up to the window end with the activity
# dumped, which must repeat the full run's lines up to there.
POWER_DIR := $(CHECKS_DIR)/power
POWER_BENCH := model/tcx_model_pkg.sv tb/tcx_tb.sv tests/power/activity_window.sv
IDLE_ACTIVITY ?= $(POWER_DIR)/idle.vcd
LOAD_ACTIVITY ?= $(POWER_DIR)/workload.vcd
IDLE_LIMIT ?= 15
window_idle := idle_start_ns idle_end_ns
window_workload := load_start_ns load_end_ns

.PRECIOUS: $(POWER_DIR)/%.full.log $(POWER_DIR)/%.vcd $(POWER_DIR)/%.power

# the netlist's and parasitics' paths and content, so that others start the
# runs again
$(POWER_DIR)/netlist.txt: $(CHECK_NETLIST) FORCE
	mkdir -p $(@D)
	{ realpath $(CHECK_NETLIST); md5sum < $(CHECK_NETLIST); } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(POWER_DIR)/spef.txt: FORCE
	mkdir -p $(@D)
	{ echo "$(SPEF)"; test -z "$(SPEF)" || md5sum < "$(SPEF)"; } > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(POWER_DIR)/power.f: $(POWER_DIR)/netlist.txt $(CELL_MODELS) $(MACRO_MODELS) $(POWER_BENCH)
	{ cat $(CELL_MODELS); printf '%s\n' $(MACRO_MODELS) $(CHECK_NETLIST) $(POWER_BENCH); } > $@

$(POWER_DIR)/%.full.log: $(POWER_DIR)/power.f
	timeout $(CHECK_SIM_SECONDS) poppy sim -f $< --top tcx_tb --top activity_window --seed $(CHECK_SEED) \
		--threads $(CHECK_THREADS) -nospecify $(BENCH_GRADE_FLAGS) +test=$* > $@.part 2>&1 \
		|| { tail -20 $@.part; echo "IDLE POWER FAIL: the $* run failed on $(CHECK_NETLIST)"; exit 1; }
	mv $@.part $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.full.log scripts/bench_window.py
	$(PYTHON_EXE) scripts/bench_window.py window $< $(window_$*) $(POWER_DIR)/$*.window.f
	timeout $(CHECK_SIM_SECONDS) poppy sim -f $(POWER_DIR)/power.f -f $(POWER_DIR)/$*.window.f --top tcx_tb \
		--top activity_window --seed $(CHECK_SEED) --threads $(CHECK_THREADS) -nospecify $(BENCH_GRADE_FLAGS) +test=$* \
		+activity_vcd=$@.part > $(POWER_DIR)/$*.dump.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$*.dump.log; echo "IDLE POWER FAIL: the $* dump run failed"; exit 1; }
	$(PYTHON_EXE) scripts/bench_window.py replay $< $(POWER_DIR)/$*.dump.log
	grep -v -E '^(\$$var real(time)? |[rR][^ ]* )' $@.part > $@.nets
	rm $@.part && mv $@.nets $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.vcd $(POWER_DIR)/spef.txt scripts/cell_power.tcl
	LIBERTY_FILES="$(LIBERTY)" NETLIST_IN=$(CHECK_NETLIST) SDC_IN=constraints/tcx_func.sdc SPEF_IN=$(SPEF) \
		VCD_IN=$< VCD_SCOPE=tcx_tb/dut RESULT_OUT=$@.part \
		timeout $(CHECK_STA_SECONDS) sta -no_init -exit -threads $(CHECK_THREADS) scripts/cell_power.tcl \
		> $(POWER_DIR)/$*.power.log 2>&1; status=$$?; \
	grep -E '^(power:|POWER FAIL)' $(POWER_DIR)/$*.power.log; \
	if [ $$status -ne 0 ]; then tail -5 $(POWER_DIR)/$*.power.log; echo "IDLE POWER FAIL: power of $* not measured"; exit 1; fi
	mv $@.part $@

check-power: $(IDLE_ACTIVITY:.vcd=.power) $(LOAD_ACTIVITY:.vcd=.power) scripts/power_ratio.py
	$(PYTHON_EXE) scripts/power_ratio.py $(IDLE_ACTIVITY:.vcd=.power) $(LOAD_ACTIVITY:.vcd=.power) --limit $(IDLE_LIMIT)

check-power-case:
	$(call bad_case,power,$(MAKE) --no-print-directory check-power IDLE_ACTIVITY=$(LOAD_ACTIVITY),IDLE POWER,idle standard-cell power 100.0% of full load)

checks-clean:
	rm -rf $(CHECKS_DIR)

# a bench run on the final netlist with the kit's own cell models; it stands
# in where the sign-off's gate-level run of the same bench disagrees
NETLIST_RUN ?= +test=clients
check-netlist-run: $(POWER_DIR)/power.f
	timeout $(CHECK_SIM_SECONDS) poppy sim -f $(POWER_DIR)/power.f --top tcx_tb --seed $(CHECK_SEED) \
		--threads $(CHECK_THREADS) -nospecify $(NETLIST_RUN) $(BENCH_GRADE_FLAGS) > $(CHECKS_DIR)/netlist_run.log 2>&1; \
	status=$$?; tail -1 $(CHECKS_DIR)/netlist_run.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(CHECKS_DIR)/netlist_run.log)" != "BENCH PASS" ]; then \
		echo "NETLIST RUN FAIL: $(NETLIST_RUN) on $(CHECK_NETLIST), exit $$status"; exit 1; fi; \
	echo "NETLIST RUN PASS: $(NETLIST_RUN) on $(CHECK_NETLIST)"

check-netlist-run-case: $(POWER_DIR)/power.f
	! $(MAKE) --no-print-directory check-netlist-run NETLIST_RUN=+test=no_such_run CHECKS_DIR=$(CHECKS_DIR)/netlist_case \
		POWER_DIR=$(POWER_DIR) > $(CHECKS_DIR)/netlist_run_case.log 2>&1
	grep -q 'NETLIST RUN FAIL' $(CHECKS_DIR)/netlist_run_case.log
	@echo "case netlist run: failed as required"
