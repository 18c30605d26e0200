# ECO 2's layout steps on the 2.0 final layout, in a work folder of the
# ECO's own: the router's session on the 2.0 DEF, the spliced layout as a
# database, the stock final report and GDS merge, and the hand-off views
ECO2_WORK := $(FLOW_ROOT)/$(ECO2)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/tcx/eco2
ECO2_LOGS := $(ECO2_WORK)/logs/asap7/tcx/eco2
ECO2_MAKE = $(FLOW_MAKE) WORK_HOME=$(ECO2_WORK) FLOW_VARIANT=eco2
ECO2_SESSION = LEF_FILES="$(ECO2_LEFS)" $(FLOW_PNR) -exit -no_init -threads $(FLOW_CORES)

.PHONY: eco2-handoff

# the edits with every other net held as special wiring, and the changed
# nets routed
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

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_ROUTE)/tcx_spliced.def eco/eco2_database.tcl
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	DEF_IN=$< DB_OUT=$@.part.odb $(ECO2_SESSION) eco/eco2_database.tcl > $(ECO2_LOGS)/6_0_database.log 2>&1 \
		|| { tail -20 $(ECO2_LOGS)/6_0_database.log; exit 1; }
	cp $(FLOW_SDC) $(ECO2_RESULTS)/6_1_fill.sdc
	mv $@.part.odb $@

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_MAKE) do-6_report do-gds
	test -s $@

# hand-off views of release 2.1, with the used spares marked in the list
eco2-handoff: eco2-layout
	$(call handoff_views,$(FLOW_ROOT)/$(ECO2)/handoff,$(ECO2_MAKE),$(ECO2_FINAL),$(ECO2_LOGS),$(ECO2_WORK),$(ECO2_LOGS),--used $(ECO2_EDITS))
