# Flow stages of Hemipode-VDC on OpenROAD-flow-scripts
# Each stage keeps a stamp with the hash of its inputs' content and its command, and
# reruns only when that hash changes, whatever the files' dates.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_ARGS ?=
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/hemipode_vdc/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/hemipode_vdc/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/hemipode_vdc/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_SDC := $(FLOW_ROOT)/constraints/func.sdc
FLOW_RTL ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))'))
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

# Design settings
# The final revision passes its own file, which includes config.mk, so both are hashed.
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
FLOW_CONFIGS := $(strip $(FLOW_DIR)/config.mk $(filter-out $(FLOW_DIR)/config.mk,$(abspath $(FLOW_CONFIG))))
FLOW_FLOORPLAN_INPUTS ?=

STAGE := bash $(FLOW_SCRIPTS)/stage.sh
SCAN_LOGS := bash $(FLOW_SCRIPTS)/scan_logs.sh

# Cells kept from synthesis and repair
# A value on the command line replaces the platform's list, so it is restated here.
# DFFHQx4 has no scan twin. Synthesis may not map to scan flops; after the swap the
# resizer may size SDFH.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF*
LAYOUT_DONT_USE := $(PLATFORM_DONT_USE) SDFL*

# The flow's steps on one command line depend on each other's files, so they run one at a time
# even under make ci's two jobs
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) VERILOG_FILES='$(FLOW_RTL)' $(FLOW_ARGS)

COMMON_INPUTS := $(FLOW_SDC) $(FLOW_CONFIGS) $(FLOW_DIR)/flow.mk $(FLOW_SCRIPTS)/scan_logs.sh

.PHONY: synth floorplan place floorplan-check place-early synth-units place-report
.PHONY: clock-report cts cts-stage synth-stage floorplan-stage place-stage place-route-probe

# Synthesis
# Settings below the Floorplan heading of each settings file leave synthesis alone
SYNTH_SETTINGS := $(FLOW_STAMPS)/synth_settings.mk

synth:
	@mkdir -p $(FLOW_STAMPS)
	@sed -s '/^# Floorplan$$/,$$d' $(FLOW_CONFIGS) > $(SYNTH_SETTINGS)
	@$(STAGE) synth $(FLOW_STAMPS) -i $(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SETTINGS) $(FLOW_DIR)/flow.mk $(FLOW_SCRIPTS)/scan_logs.sh \
	  -o $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk synth-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

# The written SDC loses exceptions on registers that the scan swap replaces, so every stage
# reads the project's own SDC instead of the flow's canonical copy.
synth-stage:
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_synth.sdc
	$(SCAN_LOGS) $(FLOW_LOGS)/1_synth.log

# Floorplan, macros, taps and power grid
floorplan: synth
	@$(STAGE) floorplan $(FLOW_STAMPS) -i $(FLOW_RESULTS)/1_synth.odb $(COMMON_INPUTS) $(FLOW_FLOORPLAN_INPUTS) \
	  $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/fastroute.tcl \
	  $(FLOW_SCRIPTS)/stage_checks.tcl $(FLOW_SCRIPTS)/check_floorplan_stage.tcl \
	  -o $(FLOW_RESULTS)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk floorplan-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

floorplan-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-2_1_floorplan
	cp $(FLOW_SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(SCAN_LOGS) $(addprefix $(FLOW_LOGS)/,2_1_floorplan.log 2_2_floorplan_macro.log \
	  2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log)

# Global and detailed placement
# The landing checks take global placement and legalisation only (FLOW_PLACE = legalized),
# without the repairs of 3_4 and 3_6, which take about nine of the placement's 25 minutes.
FLOW_PLACE ?= full

place: floorplan
	@$(STAGE) place $(FLOW_STAMPS) -i $(FLOW_RESULTS)/2_floorplan.odb $(COMMON_INPUTS) \
	  $(FLOW_SCRIPTS)/stage_checks.tcl $(FLOW_SCRIPTS)/check_place_stage.tcl $(FLOW_SCRIPTS)/post_global_place.tcl \
	  $(FLOW_SCRIPTS)/release_edges.tcl $(FLOW_SCRIPTS)/word_registers.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
	  -o $(FLOW_RESULTS)/3_place.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk place-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)' \
	  FLOW_PLACE=$(FLOW_PLACE)

ifeq ($(FLOW_PLACE),legalized)
place-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-3_5_place_dp do-3_place do-3_place.sdc
	$(SCAN_LOGS) $(addprefix $(FLOW_LOGS)/,3_1_place_gp_skip_io.log 3_2_place_iop.log \
	  3_3_place_gp.log 3_5_place_dp.log)
else
# Setup repair after detailed placement, whose result stands as the placed database
place-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-place do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(SCAN_LOGS) $(addprefix $(FLOW_LOGS)/,3_1_place_gp_skip_io.log 3_2_place_iop.log \
	  3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log 3_6_place_repair_timing.log)
endif

# Clock tree, with setup and hold repair after it
cts: place
	@$(STAGE) cts $(FLOW_STAMPS) -i $(FLOW_RESULTS)/3_place.odb $(COMMON_INPUTS) \
	  $(FLOW_SCRIPTS)/cts_setup.tcl $(FLOW_SCRIPTS)/clock_gate_split.tcl $(FLOW_SCRIPTS)/post_cts.tcl \
	  $(FLOW_SCRIPTS)/clock_leaves.tcl \
	  $(FLOW_ROOT)/constraints/flow.sdc \
	  -o $(FLOW_RESULTS)/4_cts.odb \
	  -- $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk cts-stage FLOW_WORK=$(FLOW_WORK) FLOW_RTL='$(FLOW_RTL)' FLOW_ARGS='$(FLOW_ARGS)'

cts-stage:
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-cts
	$(SCAN_LOGS) $(FLOW_LOGS)/4_1_cts.log

# Clock insertion, skew and port register arrival, one corner a session
CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
clock-report:
	@set -o pipefail; ( status=0; for corner in slow:WC typical:TC fast:BC; do \
	  libs="$$($(ORFS) print-$${corner#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') $$($(ORFS) print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')"; \
	  CLOCK_LIBS="$$libs" CLOCK_CORNER=$${corner%%:*} CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_SDC=$(FLOW_SDC) CLOCK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl CLOCK_MAX_SLEW_PS=60 \
	    openroad -exit -no_init -no_splash -threads 4 $(FLOW_ROOT)/scripts/clock_report.tcl \
	    | grep -v 'WARNING STA-1212' || status=1; \
	done; exit $$status ) | tee $(FLOW_REPORTS)/clock_report.txt

# Floorplan and scan targets held on the placed design
floorplan-check: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_DIR)/config.mk \
	  CHECK_LIMITS=$(FLOW_ROOT)/signoff/hemipode_vdc.limits.toml CHECK_PENDING=$(FLOW_ROOT)/signoff/pending \
	  openroad -exit -no_init -no_splash -threads 4 $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  | tee $(FLOW_REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

# Sign-off's early checks on the placed design
place-early: place
	cd $(FLOW_ROOT) && signoff run signoff/hemipode_vdc.toml --early $(FLOW_RESULTS)/3_place.odb

# Cells and area of each unit, from a second mapping with the hierarchy kept
synth-units: synth
	libs="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	UNIT_LIBS="$$libs" UNIT_DONT_USE='$(SYNTH_DONT_USE)' FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
	  UNIT_RTLIL=$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil UNIT_REPORT=$(FLOW_REPORTS)/synth_units.txt \
	  yosys -q -c $(FLOW_SCRIPTS)/synth_units.tcl > $(FLOW_LOGS)/synth_units.log 2>&1
	python3 $(FLOW_SCRIPTS)/unit_table.py $(FLOW_REPORTS)/synth_units.txt

# Placed timing report and layout picture
place-report: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=place_report
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_IMAGE=$(FLOW_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash $(FLOW_SCRIPTS)/layout_image.tcl

# Global route of the placed database, before the clock tree, with its congestion map
place-route-probe: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_route_probe.tcl RUN_LOG_NAME_STEM=place_route_probe
	$(SCAN_LOGS) $(FLOW_LOGS)/place_route_probe.log
