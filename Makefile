# weaver_dmvr: RTL to GDS, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/weaver_dmvr.toml
SIGNOFF_OUT := build/signoff
JOBS ?= 4

include tools/tools.mk
include tools/sim.mk

.PHONY: help cases cases-check bench function early ci signoff

help:
	@echo "make ci        checks run on every landing (see README)"
	@echo "make signoff   rebuild the layout from RTL to GDS and run the whole sign-off"
	@echo "make bench     testbench runs on the RTL"
	@echo "make place     synthesis, floorplan and placement"

# test cases, regenerated from the reference model
cases:
	python3 model/gen_cases.py

CASE_DIRS := $(sort $(dir $(wildcard tests/cases/*/count.hex)))

cases-check:
	python3 model/weaver_model.py --check $(CASE_DIRS)
	python3 model/crosscheck.py $(CASE_DIRS)

# testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

# testbench, mutants and coverage
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design
early: $(DESIGN_BUILD)/place_global.def
	signoff run $(CONFIG) --early $(DESIGN_BUILD)/place_global.def -j $(JOBS) --out $(SIGNOFF_OUT)/early

# everything that runs on a landing
ci: function cases-check ci-place check-floorplan-test ci-checks-test early
