# Build and check targets; the stage rules of each level live in flow/*.mk.
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON ?= python3

export ROOT BUILD PLATFORM THREADS

.PHONY: all help cases cases-check function-top function-partition ci

all: help

help:
	@echo "ci                  every CI step (the README's test command)"
	@echo "cases               rewrite tests/cases from the reference model"
	@echo "function-top        signoff lock, design, bench and mutants at the top"
	@echo "partition-place     partition to placement; top-place likewise"
	@echo "signoff             every level from a clean checkout to GDS and the whole sign-off"

# REFERENCE MODEL CASES
cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be what the model writes now.
cases-check:
	rm -rf $(BUILD)/cases-check
	mkdir -p $(BUILD)/cases-check
	cp -r tests/cases $(BUILD)/cases-check/committed
	$(PYTHON) model/make_cases.py
	diff -r $(BUILD)/cases-check/committed tests/cases

# FUNCTION
function-top:
	signoff run signoff/kearsarge_ccb.toml --only lock,design,bench,mutants

function-partition:
	signoff run signoff/ccb_partition.toml --only lock,design,bench

# CI
CI_STEPS := cases-check xcheck function-top function-partition partition-ci partition-early top-early floorplan-check
export CI_STEPS

ci:
	bash scripts/ci.sh

-include flow/partition.mk
-include flow/top.mk
-include tests/checks.mk
