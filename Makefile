# Hemipode-VDC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF ?= signoff
CONFIG := signoff/hemipode_vdc.toml

.PHONY: help ci ci-bench bench lint model signoff xcheck final-rtl

help:
	@echo "make ci        checks run on every landing (bench, mutants, flow to placement, floorplan check, scan shift, early sign-off)"
	@echo "make bench     sign-off bench check on the RTL"
	@echo "make lint      Verilator lint of the RTL"
	@echo "make model     Murphi protocol models (needs rumur)"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   flow to GDS, clock report, scan shift and the whole sign-off run (hours)"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module hemipode_vdc sim/models/*.sv $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Landing checks: bench and mutants, four-state check, flow to placement with its floorplan
# check, and sign-off's early checks on the placed database. The bench and the flow run side
# by side (6 and 8 threads).
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-bench ci-flow

.PHONY: ci-flow
ci-flow: xcheck floorplan-check scan-shift place-early

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 6

model:
	$(MAKE) -C model

include flow/flow.mk
include flow/layout.mk

xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --demo-fail

.PHONY: scan-shift
scan-shift: place
	tests/scan_shift/run.sh $(FLOW_RESULTS)/3_place.odb
	tests/scan_shift/run.sh --demo-fail $(FLOW_RESULTS)/3_place.odb

final-rtl:
	eco/final_drop/apply.sh

# Final revision synthesized, placed and given its clock tree in the base's floorplan, to
# measure its area
FINAL_WORK := $(CURDIR)/build/final/flow
FINAL_RTL = $(patsubst $(FLOW_ROOT)/%,$(FLOW_ROOT)/build/final/%,$(FLOW_RTL))

# design_final.json is generated: design.json with every RTL and bench path moved to the
# patched copies in build/final
design_final.json: design.json
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  d["files"] = ["build/final/" + f for f in d["files"]]; \
	  b["files"] = ["build/final/" + f for f in b["files"]]; b["inc"] = ["build/final/" + f for f in b["inc"]]; \
	  open("$@", "w").write(json.dumps(d, indent=2) + "\n")'

.PHONY: final-cts
final-cts: final-rtl
	$(MAKE) --no-print-directory -f flow/flow.mk cts FLOW_WORK=$(FINAL_WORK) FLOW_RTL='$(FINAL_RTL)'

# Whole sign-off of the routed base revision, outside CI
signoff: final
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef
	tests/scan_shift/run.sh $(FLOW_RESULTS)/6_final.odb
	$(SIGNOFF) run $(CONFIG) --out build/signoff/hemipode_vdc
