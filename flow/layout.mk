# Routing stages of Hemipode-VDC, after flow.mk's clock tree
# Kept apart from flow.mk, whose content the earlier stages hash, and from eco.mk, so that the
# ECO and final stages can change without routing again.

.PHONY: grt grt-stage route route-stage

# Global route, with setup and hold repair on its parasitics
# The placed probe of r15 still lost overflow at its thirtieth extra iteration (313 after ten,
# 19 after twenty, 1 after thirty), so the router gets up to sixty.
GRT_ARGS := -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

grt: cts
	@$(STAGE) grt $(FLOW_STAMPS) -i $(FLOW_RESULTS)/4_cts.odb $(COMMON_INPUTS) $(FLOW_DIR)/layout.mk $(FLOW_SCRIPTS)/pre_global_route.tcl \
	  -o $(FLOW_RESULTS)/5_1_grt.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk grt-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

grt-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' GLOBAL_ROUTE_ARGS='$(GRT_ARGS)' do-5_1_grt
	$(SCAN_LOGS) $(FLOW_LOGS)/5_1_grt.log

# Detailed route and filler cells
# The platform's arguments, with a DRC report after every iteration rather than every fifth, so
# that flow/scripts/drc_map.py can show where a route that does not converge stands.
# The route ends after its five search-and-repair iterations (0 to 4) and the guide-tiles
# iteration that follows them. On r33's layout at 12 threads that took 3 h 30 min and left 36
# violations (51 after iteration 4). No database is written until the route ends, so an
# open-ended route can leave nothing to sign off. The ECO stage's detailed route (eco.tcl) is
# meant to work on the violations that remain, and the sign-off's drc check judges the result.
DRT_ARGS := -droute_end_iter 5 -verbose 1 -drc_report_iter_step 1
route: grt
	@$(STAGE) route $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_1_grt.odb $(COMMON_INPUTS) $(FLOW_DIR)/layout.mk \
	  -o $(FLOW_RESULTS)/5_3_fillcell.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk route-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

route-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' DETAILED_ROUTE_ARGS='$(DRT_ARGS)' do-5_2_route do-5_3_fillcell
	$(SCAN_LOGS) $(FLOW_LOGS)/5_2_route.log
