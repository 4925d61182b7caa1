# Hemipode-VDC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF ?= signoff
CONFIG := signoff/hemipode_vdc.toml

.PHONY: help ci bench lint model signoff early xcheck

help:
	@echo "make ci        checks run on every landing (bench, mutants, flow to placement, floorplan check, early sign-off)"
	@echo "make bench     sign-off bench check on the RTL"
	@echo "make lint      Verilator lint of the RTL"
	@echo "make model     Murphi protocol models (needs rumur)"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   full sign-off run"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module hemipode_vdc sim/models/*.sv $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C model

include flow/flow.mk

xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --demo-fail
