# ECO and final stages of Hemipode-VDC, after layout.mk's detailed route
# Kept apart from layout.mk, whose content the global and detailed route stages hash.

.PHONY: eco eco-stage final final-stage

# ECO on the routed database, which gives the routed result
# Setup, hold and design repair on extracted parasitics, then a detailed route of the nets that
# the repair touched and of those the main route left in violation (its last report), with
# every other net held as fixed shapes (eco.tcl).
eco: route
	@$(STAGE) eco $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_REPORTS)/5_route_drc.rpt $(COMMON_INPUTS) $(FLOW_DIR)/eco.mk $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_skew.tcl \
	  -o $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk -f $(FLOW_DIR)/eco.mk eco-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

# Its detailed route is bounded as the main route is (layout.mk), at five iterations and the
# guide-tiles iteration after them: the stubborn-tiles iterations that follow grew to 49 GB at 6
# threads, past the machine's memory (r34e's ninth attempt).
ECO_ROUTE_END_ITER := 5
# Hold margin of the ECO's repair, in ps (eco.tcl)
ECO_HOLD_SLACK_MARGIN := 1
# Useful skew (eco_skew.tcl): up to two buffers of this cell before a failing flop's clock pin,
# each worth 14 to 17 ps at SS (r37's global route database), where the flop's launch paths
# and data-pin hold have 40 ps to spare
ECO_SKEW_CELL := BUFx2_ASAP7_75t_L
ECO_SKEW_SPARE := 40
ECO_SKEW_ROUNDS := 2
# Nets with wires over new or changed cells routed again too (eco.tcl): 0 or 1. Off since r37e,
# where it left more violations and slower nets than the main route.
ECO_RELEASE_NEIGHBOURS := 0
eco-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
	  ECO_HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) ECO_SKEW_CELL=$(ECO_SKEW_CELL) \
	  ECO_SKEW_SPARE=$(ECO_SKEW_SPARE) ECO_SKEW_ROUNDS=$(ECO_SKEW_ROUNDS) \
	  ECO_RELEASE_NEIGHBOURS=$(ECO_RELEASE_NEIGHBOURS) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	SCAN_RETRIED=DRT-1231:FLW-0962 $(SCAN_LOGS) $(FLOW_LOGS)/5_4_eco.log

# Final database, report and GDS
final: eco
	@$(STAGE) final $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_route.odb $(COMMON_INPUTS) $(FLOW_DIR)/eco.mk $(FLOW_SCRIPTS)/final_report_setup.tcl \
	  -o $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk -f $(FLOW_DIR)/eco.mk final-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

final-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/final_report_setup.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

