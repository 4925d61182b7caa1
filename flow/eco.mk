# ECO and final stages of Hemipode-VDC, after layout.mk's detailed route
# Kept apart from layout.mk, whose content the global and detailed route stages hash.

.PHONY: eco eco-stage final final-stage

# ECO on the routed database, which gives the routed result
# Extraction of the routed database (eco_extract.tcl); then rounds (ECO_ROUNDS) of setup, hold
# and design repair on the last extraction and a detailed route of the nets that the repair
# touched and of those the last route left in violation (eco.tcl), each followed by an
# extraction of its result; and threshold-voltage swaps on the last round's result for setup
# (eco_vt.tcl).
eco: route
	@$(STAGE) eco $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_REPORTS)/5_route_drc.rpt $(COMMON_INPUTS) $(FLOW_DIR)/eco.mk $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/eco_skew.tcl \
	  $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco_vt.tcl \
	  -o $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk -f $(FLOW_DIR)/eco.mk eco-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

# Its detailed route is bounded as the main route is (layout.mk), at five iterations and the
# guide-tiles iteration after them: the stubborn-tiles iterations that follow grew to 49 GB at 6
# threads, past the machine's memory (r34e's ninth attempt).
ECO_ROUTE_END_ITER := 5
# Hold margin of the ECO's repair, in ps (eco.tcl). At 1 ps r37e left one endpoint at -0.4 ps
# at FF (sign-off run s2), where the new buffers' estimated wires met their routed ones.
ECO_HOLD_SLACK_MARGIN := 2
# Setup repair moves (repair_timing -sequence, eco.tcl). Threshold-voltage swaps keep every pin
# where it was, so the nets on them keep their wires. On r37's route, with r37's extracted
# parasitics, they alone took setup from -67.9 to -11.6 ps (110 cells, probe before r39e's
# run); the pick flops left are the skew step's.
ECO_SETUP_SEQUENCE := vt_swap
# Setup margin of the last swaps, on the routed result (eco_vt.tcl), in ps
ECO_VT_SETUP_MARGIN := 5
# Useful skew (eco_skew.tcl): up to two buffers of this cell before a failing flop's clock pin,
# each worth 14 to 17 ps at SS (r37's global route database), where the flop's launch paths
# and data-pin hold have 40 ps to spare
ECO_SKEW_CELL := BUFx2_ASAP7_75t_L
ECO_SKEW_SPARE := 40
ECO_SKEW_ROUNDS := 2
# Setup margin (ps) under which a flop whose clock already comes through a skew buffer gets
# another: r42e's u_miss.pick[7] got one, read +1.5 ps before the route and so took no second,
# and read -1.6 ps at sign-off (run s6)
ECO_SKEW_MARGIN := 10
# Latest clock arrival (ps after the clock's mean at SS) at which a flop may get a skew buffer.
# The port registers' limit is 5% of the period (55.6 ps) from the mean; a buffer adds 14 to
# 17 ps, so a buffered flop's clock stays within 37 ps after it. u_miss.pick[7]'s clock was
# 17.6 ps before the mean before its first buffer (r42e's stage log).
ECO_SKEW_LATE := 20
# Route (eco.tcl): 0 routes the touched nets among all others as the flow's own incremental
# route does; 1 holds every other net as fixed shapes. The plain route, tried again in r38e's
# first attempt with the extraction in sessions of its own, reached 27.7 GB before a fifth of
# its first iteration at 8 threads (19.2 GB at a tenth, after 5 min 24 s) and was stopped, as
# r34e's first attempt had grown to 44 GB at a quarter.
ECO_HOLD_NETS := 1
# With held nets only: nets with wires on these layers over a new or changed cell, or within
# the margin (um) of it, are routed again too (1) or not (0). M1 to M3 and 0.27 um released
# 2,506 nets for 161 cells in r37e, whose route then left 62 violations and slower nets; M1 and
# M2 over the cell, which answer r34e's M2 shorts against held wires, released 181 nets for 109
# cells in r42e (router count 29).
ECO_RELEASE_NEIGHBOURS := 1
ECO_RELEASE_LAYERS := M1 M2
ECO_RELEASE_MARGIN := 0
# Rounds of repair and route. Each repairs what the last round's route left, which only the
# extraction after that route shows: r42e's one round rerouted net21671, which the main route
# had left in violation, on a longer path, and three of its loads read 348 to 376 ps of slew
# against 320 (sign-off run s6). In r43e's second round the repair buffered that net with a
# BUFx2 at its near end (load_slew28072), judged by the estimate of the new net's wire, and
# after the route two loads still read 324.1 and 321.9 ps (its stage report); the third round
# repairs them.
ECO_ROUNDS := 3
ECO_ARGS = DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
  ECO_HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_SKEW_CELL=$(ECO_SKEW_CELL) \
  ECO_SKEW_SPARE=$(ECO_SKEW_SPARE) ECO_SKEW_ROUNDS=$(ECO_SKEW_ROUNDS) ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) ECO_SKEW_LATE=$(ECO_SKEW_LATE) ECO_HOLD_NETS=$(ECO_HOLD_NETS) \
  ECO_RELEASE_NEIGHBOURS=$(ECO_RELEASE_NEIGHBOURS) ECO_RELEASE_LAYERS='$(ECO_RELEASE_LAYERS)' \
  ECO_RELEASE_MARGIN=$(ECO_RELEASE_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS)
ECO_ROUND_LIST := $(shell seq 1 $(ECO_ROUNDS))
ECO_LOGS = 5_4_eco_before $(foreach round,$(ECO_ROUND_LIST),5_4_eco_$(round) 5_4_eco_$(round)_after) 5_4_eco_vt
eco-stage:
	$(ORFS) $(ECO_ARGS) ECO_EXTRACT_DB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco_before.spef \
	  ECO_EXTRACT_TITLE='Before the ECO' ECO_EXTRACT_APPEND=0 \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before
	for round in $(ECO_ROUND_LIST); do \
	  $(ORFS) $(ECO_ARGS) ECO_ROUND=$$round run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || exit 1; \
	  $(ORFS) $(ECO_ARGS) ECO_EXTRACT_DB=5_4_eco_$$round.odb ECO_EXTRACT_SPEF=5_4_eco_$$round.spef \
	    ECO_EXTRACT_TITLE="After ECO round $$round" ECO_EXTRACT_APPEND=1 \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_after || exit 1; \
	done
	$(ORFS) $(ECO_ARGS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt
	SCAN_RETRIED=DRT-1231:FLW-0962 $(SCAN_LOGS) $(addprefix $(FLOW_LOGS)/,$(addsuffix .log,$(ECO_LOGS)))

# Final database, report and GDS
final: eco
	@$(STAGE) final $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_route.odb $(COMMON_INPUTS) $(FLOW_DIR)/eco.mk $(FLOW_SCRIPTS)/final_report_setup.tcl \
	  -o $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk -f $(FLOW_DIR)/eco.mk final-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

final-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/final_report_setup.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

