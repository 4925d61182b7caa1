# Hemipode-VDC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF ?= signoff
CONFIG := signoff/hemipode_vdc.toml

.PHONY: help ci ci-bench bench lint model signoff xcheck final-rtl

help:
	@echo "make ci             checks run on every landing (bench, mutants, flow to placement, floorplan check, scan shift, scan_en cover, early sign-off)"
	@echo "make bench          sign-off bench check on the RTL"
	@echo "make lint           Verilator lint of the RTL"
	@echo "make model          Murphi protocol models (needs rumur)"
	@echo "make place          flow through detailed placement"
	@echo "make final-gds      final revision to GDS in the base's outline and pins (BASE_DB)"
	@echo "make final-outline  die, rows, tracks and pins of the final revision against the base's"
	@echo "make views          hand-off views of the base from its routed database, into build/views/base"
	@echo "make views-final    hand-off views of the final revision, into build/views/final"
	@echo "make routed-checks  scan shift, clock report, floorplan check, scan_en timing and four-state check of a routed database"
	@echo "make signoff        both revisions to GDS, each with its routed checks and sign-off run, and the outline check (hours)"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module hemipode_vdc sim/models/*.sv $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Landing checks: bench and mutants, four-state check, flow through global placement and
# legalisation with its floorplan check, the scan_en cover check, and sign-off's early checks on
# the legalised database. The bench and the flow run side by side (6 and 8 threads), and the
# four-state check beside the flow, as do the four checks on the placed database. The flow has a folder of its own, so
# that a landing never reuses or replaces the full flow's placement.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-bench ci-flow

.PHONY: ci-flow ci-flow-checks
ci-flow:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-flow-checks FLOW_WORK=$(CURDIR)/build/ci_flow FLOW_PLACE=legalized

ci-flow-checks: xcheck floorplan-check scan-shift place-early scan-enable-cover

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 6

model:
	$(MAKE) -C model

include flow/flow.mk
include flow/layout.mk
include flow/eco.mk

# The test scripts find the kit through it
export FLOW_HOME

xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --demo-fail

.PHONY: scan-shift
scan-shift: place
	tests/scan_shift/run.sh $(FLOW_RESULTS)/3_place.odb
	tests/scan_shift/run.sh --demo-fail $(FLOW_RESULTS)/3_place.odb

final-rtl:
	eco/final_drop/apply.sh

# Final revision
# The final RTL is implemented again in build/final/flow with flow/config_final.mk, which takes
# the die, the rows, the tracks and every signal pin from the base's routed database (BASE_DB)
# through a floorplan DEF. Before the base is routed, BASE_DB may name one of its earlier
# databases, whose floorplan is the same.
FINAL_WORK := $(CURDIR)/build/final/flow
FINAL_RESULTS = $(FINAL_WORK)/results/asap7/hemipode_vdc/base
FINAL_REPORTS = $(FINAL_WORK)/reports/asap7/hemipode_vdc/base
FINAL_RTL = $(patsubst $(FLOW_ROOT)/%,$(FLOW_ROOT)/build/final/%,$(FLOW_RTL))
FINAL_DEF = $(FINAL_WORK)/base_floorplan.def
BASE_DB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk -f flow/layout.mk -f flow/eco.mk FLOW_WORK=$(FINAL_WORK) \
  FLOW_RTL='$(FINAL_RTL)' FLOW_CONFIG=$(FLOW_DIR)/config_final.mk \
  FLOW_FLOORPLAN_INPUTS='$(FINAL_DEF) $(FLOW_SCRIPTS)/floorplan_final.tcl $(FLOW_SCRIPTS)/base_tracks.tcl'

# design_final.json is generated: design.json with every RTL and bench path moved to the
# patched copies in build/final
design_final.json: design.json
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  d["files"] = ["build/final/" + f for f in d["files"]]; \
	  b["files"] = ["build/final/" + f for f in b["files"]]; b["inc"] = ["build/final/" + f for f in b["inc"]]; \
	  open("$@", "w").write(json.dumps(d, indent=2) + "\n")'

.PHONY: final-floorplan-def final-floorplan final-cts final-gds final-outline

# Floorplan DEF of the base, written again whenever the base database changes. The final
# floorplan hashes the DEF, so it reruns only when the die, rows, tracks or pins have moved.
final-floorplan-def:
	@$(STAGE) base_floorplan $(FINAL_WORK)/stamps -i $(BASE_DB) $(FLOW_SCRIPTS)/base_floorplan.tcl \
	  -o $(FINAL_DEF) \
	  -- env BASE_DB=$(BASE_DB) BASE_FLOORPLAN_DEF=$(FINAL_DEF) \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_SCRIPTS)/base_floorplan.tcl

final-floorplan: final-rtl final-floorplan-def
	$(FINAL_FLOW) floorplan

# Clock tree of the final revision, to measure its area
final-cts: final-rtl final-floorplan-def
	$(FINAL_FLOW) cts

final-gds: final-rtl final-floorplan-def
	$(FINAL_FLOW) final

# Die, core, rows, tracks and pins of the final revision against the base's
OUTLINE_REFERENCE ?= $(BASE_DB)
OUTLINE_DB ?= $(FINAL_RESULTS)/6_final.odb
final-outline:
	@mkdir -p $(FINAL_REPORTS)
	OUTLINE_REFERENCE=$(OUTLINE_REFERENCE) OUTLINE_DB=$(OUTLINE_DB) \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_same_outline.tcl \
	  | tee $(FINAL_REPORTS)/check_same_outline.txt; exit $${PIPESTATUS[0]}

# Hand-off views
# VIEWS_DB, VIEWS_GDS and VIEWS_SYNTH may name files of an earlier stage to try the targets.
# An unrouted database then needs VIEWS_PARASITICS=placement, and an empty VIEWS_GDS leaves the
# GDS out.
VIEWS_NAME ?= base
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SYNTH ?= $(VIEWS_RESULTS)/1_2_yosys.v
VIEWS_PARASITICS ?= extracted
VIEWS_OUT = $(CURDIR)/build/views/$(VIEWS_NAME)
VIEWS_WORK = $(CURDIR)/build/views/work/$(VIEWS_NAME)
VIEWS_FILES = hemipode_vdc.v hemipode_vdc_pg.v hemipode_vdc_synth.v hemipode_vdc.lef \
  hemipode_vdc_slow.lib hemipode_vdc_fast.lib hemipode_vdc_slow.spef hemipode_vdc_fast.spef \
  hemipode_vdc_func.sdc hemipode_vdc_shift.sdc $(if $(VIEWS_GDS),hemipode_vdc.gds)
VIEWS_SESSION = openroad -exit -no_init -no_splash -threads 2

.PHONY: views views-final views-check

views:
	@test -s $(VIEWS_DB) || { echo "views: no database at $(VIEWS_DB)"; exit 1; }
	@rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	cp $(VIEWS_SYNTH) $(VIEWS_OUT)/hemipode_vdc_synth.v
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_OUT)/hemipode_vdc.gds,@echo "views: VIEWS_GDS is empty, so the GDS view is absent")
	@set -e; \
	run() { log=$(VIEWS_WORK)/$$1.log; shift; echo "views: $${log#$(CURDIR)/}"; \
	  "$$@" > $$log 2>&1 || { tail -n 20 $$log; echo "views: failed, see $$log"; exit 1; }; }; \
	slow="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	fast="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	export VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_CONSTRAINTS=$(CURDIR)/constraints VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  VIEWS_SLOW_LIBS="$$slow" VIEWS_FAST_LIBS="$$fast"; \
	run views $(VIEWS_SESSION) $(FLOW_SCRIPTS)/views.tcl; \
	for mode in func shift; do \
	  VIEWS_MODE=$$mode run sdc_$$mode $(VIEWS_SESSION) $(FLOW_SCRIPTS)/views_sdc.tcl; \
	done; \
	VIEWS_CORNER=slow VIEWS_LIBS="$$slow" run model_slow $(VIEWS_SESSION) $(FLOW_SCRIPTS)/views_model.tcl; \
	VIEWS_CORNER=fast VIEWS_LIBS="$$fast" run model_fast $(VIEWS_SESSION) $(FLOW_SCRIPTS)/views_model.tcl
	@$(MAKE) --no-print-directory views-check

views-final:
	$(MAKE) --no-print-directory views VIEWS_NAME=final VIEWS_RESULTS=$(FINAL_RESULTS)

# Every view present and not empty, and both clock pins in each timing model
views-check:
	@status=0; \
	for view in $(VIEWS_FILES); do \
	  test -s $(VIEWS_OUT)/$$view || { echo "views-check: $$view is missing or empty"; status=1; }; \
	done; \
	for corner in slow fast; do \
	  for clock in clk pclk; do \
	    grep -Es -A2 "^\s*pin\s*\(\"?$$clock\"?\)" $(VIEWS_OUT)/hemipode_vdc_$$corner.lib | grep -q "clock : true" || \
	      { echo "views-check: hemipode_vdc_$$corner.lib has no clock pin $$clock"; status=1; }; \
	  done; \
	done; \
	$(if $(VIEWS_GDS),,echo "views-check: no GDS view, since VIEWS_GDS is empty";) \
	$(if $(filter extracted,$(VIEWS_PARASITICS)),,echo "views-check: SPEF from placement estimates, not extracted";) \
	ls -l $(VIEWS_OUT); \
	if [ $$status = 0 ]; then echo "views-check: $(VIEWS_NAME) pass"; else echo "views-check: $(VIEWS_NAME) FAIL"; fi; \
	exit $$status

# scan_en bounds at every endpoint, at the slow and fast corners (scripts/scan_enable_timing.tcl)
# SCAN_EN_TREE = 1 times a database with its clock trees, and SCAN_EN_SLACK = 1 fails on a
# negative slack as well as on an endpoint without a path.
SCAN_EN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_EN_SPEF ?= $(FLOW_RESULTS)/6_final.spef
SCAN_EN_SDC ?= $(CURDIR)/constraints/flow.sdc
SCAN_EN_TREE ?= 1
SCAN_EN_SLACK ?= 1
SCAN_EN_CORNERS ?= slow:WC fast:BC
SCAN_EN_REPORT ?= $(FLOW_REPORTS)/scan_enable_timing.txt

.PHONY: scan-enable-timing scan-enable-cover
scan-enable-timing:
	@mkdir -p $(dir $(SCAN_EN_REPORT))
	@set -o pipefail; ( status=0; for corner in $(SCAN_EN_CORNERS); do \
	  libs="$$($(ORFS) print-$${corner#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') $$($(ORFS) print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p')"; \
	  SCAN_EN_LIBS="$$libs" SCAN_EN_CORNER=$${corner%%:*} SCAN_EN_DB=$(SCAN_EN_DB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) \
	    SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    SCAN_EN_TREE=$(SCAN_EN_TREE) SCAN_EN_SLACK=$(SCAN_EN_SLACK) \
	    openroad -exit -no_init -no_splash -threads 4 $(CURDIR)/scripts/scan_enable_timing.tcl \
	    | grep -v 'WARNING STA-1212\|WARNING STA-1010' || status=1; \
	done; exit $$status ) | tee $(SCAN_EN_REPORT)

# Landing check: every scan_en endpoint of the placed design bounded by flow.sdc, slack not
# judged since the tree is not yet built; then the same check with the pclk endpoints cut,
# which must fail
SCAN_EN_CUT_SDC := $(FLOW_WORK)/scan_en_cut.sdc
scan-enable-cover: place
	$(MAKE) --no-print-directory scan-enable-timing SCAN_EN_DB=$(FLOW_RESULTS)/3_place.odb SCAN_EN_SPEF= \
	  SCAN_EN_TREE=0 SCAN_EN_SLACK=0 SCAN_EN_CORNERS=slow:WC
	printf 'source $(CURDIR)/constraints/flow.sdc\nset_false_path -from [get_ports scan_en] -to [get_clocks pclk]\n' > $(SCAN_EN_CUT_SDC)
	@if $(MAKE) --no-print-directory scan-enable-timing SCAN_EN_DB=$(FLOW_RESULTS)/3_place.odb SCAN_EN_SPEF= \
	  SCAN_EN_TREE=0 SCAN_EN_SLACK=0 SCAN_EN_CORNERS=slow:WC SCAN_EN_SDC=$(SCAN_EN_CUT_SDC) \
	  SCAN_EN_REPORT=$(FLOW_REPORTS)/scan_enable_cut.txt; then \
	  echo "scan-enable-cover: the check passed with scan_en's pclk endpoints cut"; exit 1; \
	else \
	  echo "scan-enable-cover: demonstration failed as expected"; \
	fi

# Project checks on one revision's routed database, after its ECO stage: scan shift through every
# chain, clock report, floorplan and threshold-voltage check, scan_en timing, and the four-state
# check of the routed netlist. Every check runs, and the target fails if any of them failed.
CHECKS_NAME ?= base
CHECKS_WORK ?= $(FLOW_WORK)
CHECKS_CONFIG ?= $(FLOW_DIR)/config.mk
CHECKS_RESULTS = $(CHECKS_WORK)/results/asap7/hemipode_vdc/base
CHECKS_REPORTS = $(CHECKS_WORK)/reports/asap7/hemipode_vdc/base
CHECKS_DB = $(CHECKS_RESULTS)/6_final.odb
CHECKS_SPEF = $(CHECKS_RESULTS)/6_final.spef
CHECKS_NETLIST = $(CHECKS_RESULTS)/6_final.v

.PHONY: routed-checks routed-checks-final signoff-base signoff-final
routed-checks:
	@mkdir -p $(CHECKS_REPORTS)
	@status=0; failed=; \
	step() { name=$$1; shift; echo "routed-checks: $(CHECKS_NAME) $$name"; \
	  "$$@" || { status=1; failed="$$failed $$name"; }; }; \
	step scan-shift env SCAN_SHIFT_BUILD=$(CHECKS_WORK)/scan_shift tests/scan_shift/run.sh $(CHECKS_DB); \
	step clock-report $(MAKE) --no-print-directory clock-report FLOW_WORK=$(CHECKS_WORK) FLOW_CONFIG=$(CHECKS_CONFIG) \
	  CLOCK_DB=$(CHECKS_DB) CLOCK_SPEF=$(CHECKS_SPEF); \
	step floorplan-check bash -c 'set -o pipefail; CHECK_DB=$(CHECKS_DB) CHECK_CONFIG=$(FLOW_DIR)/config.mk \
	  CHECK_LIMITS=$(CURDIR)/signoff/hemipode_vdc.limits.toml CHECK_PENDING=$(CURDIR)/signoff/pending \
	  openroad -exit -no_init -no_splash -threads 4 $(CURDIR)/scripts/check_floorplan.tcl \
	  | tee $(CHECKS_REPORTS)/check_floorplan_routed.txt'; \
	step scan-enable-timing $(MAKE) --no-print-directory scan-enable-timing FLOW_WORK=$(CHECKS_WORK) FLOW_CONFIG=$(CHECKS_CONFIG) \
	  SCAN_EN_DB=$(CHECKS_DB) SCAN_EN_SPEF=$(CHECKS_SPEF); \
	step xcheck env XCHECK_BUILD=$(CHECKS_WORK)/xcheck tests/xcheck/run.sh --netlist $(CHECKS_NETLIST); \
	if [ $$status = 0 ]; then echo "routed-checks: $(CHECKS_NAME) pass"; \
	else echo "routed-checks: $(CHECKS_NAME) FAIL:$$failed"; fi; \
	exit $$status

routed-checks-final:
	$(MAKE) --no-print-directory routed-checks CHECKS_NAME=final CHECKS_WORK=$(FINAL_WORK) CHECKS_CONFIG=$(FLOW_DIR)/config_final.mk

# Whole sign-off of both revisions, outside CI
# A miss of the base does not stop the final revision, whose flow needs only the base's routed
# database. The target fails at the end if either revision missed.
# The base's routed checks and its sign-off run go side by side.
SIGNOFF_ARGS ?=
.PHONY: signoff-run-base
signoff-base: final
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target routed-checks signoff-run-base

signoff-run-base:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/hemipode_vdc

signoff-final: design_final.json final-gds
	status=0; \
	$(MAKE) --no-print-directory routed-checks-final || status=1; \
	$(MAKE) --no-print-directory final-outline || status=1; \
	$(SIGNOFF) run signoff/hemipode_vdc_final.toml $(SIGNOFF_ARGS) --out build/signoff/hemipode_vdc_final || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-final || status=1; \
	exit $$status
