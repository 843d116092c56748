# Build and check targets; the stage rules of each level live in flow/*.mk.
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON ?= python3
SIGNOFF_CORES ?= 12

export ROOT BUILD PLATFORM THREADS

.PHONY: all help cases cases-check function-top function-partition ci top-early-synth signoff signoff-partition signoff-top slvt-share-partition slvt-share-top

all: help

help:
	@echo "ci                  every CI step (the README's test command)"
	@echo "cases               rewrite tests/cases from the reference model"
	@echo "function-top        signoff lock, design, bench and mutants at the top"
	@echo "partition-place     partition to placement; top-place likewise"
	@echo "signoff             every level from a clean checkout to GDS, the whole sign-off and the hand-off views"
	@echo "handoff             hand-off views of both levels from their final databases, each read back"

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
	signoff run signoff/kearsarge_ccb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

function-partition:
	signoff run signoff/ccb_partition.toml --only lock,design,bench -j $(SIGNOFF_CORES)

# CI
# The top is not placed in CI, so its early check reads the synthesized netlist.
top-early-synth:
	$(MAKE) top-early TOP_EARLY_INPUT=$(BUILD)/kearsarge_ccb/1_synth.v

CI_STEPS := cases-check xcheck function-top function-partition partition-ci top-early-synth

ci:
	bash scripts/run_steps.sh ci $(CI_STEPS)

# FULL SIGN-OFF
# Every level to GDS, the hand-off views, the sign-off command at each level and the project's own checks. The
# partition must rebuild to release 1.0.1's database, netlist and stream (partition-released), and the top's
# sign-off holds its abstract to release 1.1's (views/kearsarge_ccb.lef), so the views come first.
# Steps joined by '+' run side by side (scripts/run_steps.sh): the partition's sign-off and checks while the top is
# built, the top's own checks while its sign-off runs. SIGNOFF_FLAGS=--release makes both sign-off runs release runs.
SIGNOFF_PARTITION_CORES ?= 3
SIGNOFF_TOP_CORES ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := partition partition-released \
  top+signoff-partition+scan-shift-partition+slvt-share-partition+xcheck+radio-frame \
  handoff signoff-top+scan-shift-top+flat-timing+slvt-share-top m6-segments+budget-table

signoff-partition:
	signoff run signoff/ccb_partition.toml -j $(SIGNOFF_PARTITION_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/kearsarge_ccb.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

slvt-share-partition:
	$(MAKE) slvt-share ODB=$(BUILD)/ccb_partition/6_final.odb

slvt-share-top:
	$(MAKE) slvt-share ODB=$(BUILD)/kearsarge_ccb/6_final.odb

signoff:
	bash scripts/run_steps.sh signoff $(SIGNOFF_STEPS)

-include flow/partition.mk
-include flow/top.mk
-include tests/checks.mk
-include tests/scan.mk
-include tests/flat.mk
-include flow/handoff.mk
-include flow/released.mk
