# Routing stages of Hemipode-VDC, after flow.mk's clock tree
# Kept apart from flow.mk, whose content the earlier stages hash.

.PHONY: grt grt-stage route route-stage final final-stage

# Global route, with setup and hold repair on its parasitics
grt: cts
	@$(STAGE) grt $(FLOW_STAMPS) -i $(FLOW_RESULTS)/4_cts.odb $(COMMON_INPUTS) $(FLOW_DIR)/layout.mk \
	  -o $(FLOW_RESULTS)/5_1_grt.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk grt-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

grt-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_1_grt
	$(SCAN_LOGS) $(FLOW_LOGS)/5_1_grt.log

# Detailed route and filler cells
route: grt
	@$(STAGE) route $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_1_grt.odb $(COMMON_INPUTS) $(FLOW_DIR)/layout.mk \
	  -o $(FLOW_RESULTS)/5_route.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk route-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

route-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(SCAN_LOGS) $(FLOW_LOGS)/5_2_route.log

# Final database, report and GDS
final: route
	@$(STAGE) final $(FLOW_STAMPS) -i $(FLOW_RESULTS)/5_route.odb $(COMMON_INPUTS) $(FLOW_DIR)/layout.mk $(FLOW_SCRIPTS)/final_report_setup.tcl \
	  -o $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/layout.mk final-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

final-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/final_report_setup.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

