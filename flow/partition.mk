# Lane partition: synthesis, floorplan, power grid and placement.
PART := ccb_partition
PART_BUILD := $(BUILD)/$(PART)
PART_LOGS := $(PART_BUILD)/logs
PART_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(PART).json"))["files"]))')
PART_COMMON := flow/common/settings.tcl flow/common/checks.tcl
PART_SDC := sdc/ccb_partition_func.sdc sdc/ccb_partition_shift.sdc
PART_EARLY_DB ?= $(PART_BUILD)/4_global_place.odb
OPENROAD_RUN := openroad -no_init -exit
PART_ENV := ROOT=$(ROOT) PLATFORM=$(PLATFORM) THREADS=$(THREADS) BUILD_DIR=$(PART_BUILD)

# A stage runs again only when the content of its inputs has changed. Its output keeps a hash of those inputs
# beside it (.inputs), and a stage whose log names an SDC object that was not found fails.
define part_stage
	@mkdir -p $(PART_LOGS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@.inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "$@ is up to date"; \
	else \
	  rm -f $@ $@.inputs; \
	  echo "$(1): $@"; \
	  set -o pipefail; $(3) 2>&1 | tee $(PART_LOGS)/$(1).log || exit 1; \
	  if grep -E '\[WARNING STA-[0-9]+\].*not found' $(PART_LOGS)/$(1).log; then \
	    echo "$(1): the constraints name objects that do not exist"; rm -f $@; exit 1; \
	  fi; \
	  test -f $@ || { echo "$(1): $@ was not written"; exit 1; }; \
	  echo $$hash > $@.inputs; \
	fi
endef

.PHONY: partition-synth partition-outline partition-floorplan partition-pdn partition-global-place \
  partition-place partition-pictures partition-early partition-check partition-check-rejects \
  partition-ci part-force

part-force:

$(PART_BUILD)/1_synth.v: part-force
	$(call part_stage,synth,$(PART_RTL) flow/common/synth.tcl flow/common/settings.tcl,\
	  $(PART_ENV) DESIGN_TOP=$(PART) OUT_DIR=$(PART_BUILD) CLOCK_PERIOD_PS=941 RTL_FILES="$(PART_RTL)" \
	  yosys -c flow/common/synth.tcl)

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/1_synth.v part-force
	$(call part_stage,floorplan,$< flow/partition/floorplan.tcl flow/common/partition_outline.tcl $(PART_COMMON),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/floorplan.tcl)

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/2_floorplan.odb part-force
	$(call part_stage,pdn,$< flow/partition/pdn.tcl $(PART_COMMON),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/pdn.tcl)

$(PART_BUILD)/4_global_place.odb: $(PART_BUILD)/3_pdn.odb part-force
	$(call part_stage,global_place,$< flow/partition/global_place.tcl flow/common/scan_swap.tcl $(PART_SDC) $(PART_COMMON),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/global_place.tcl)

$(PART_BUILD)/5_place.odb: $(PART_BUILD)/4_global_place.odb part-force
	$(call part_stage,place,$< flow/partition/place.tcl $(PART_SDC) $(PART_COMMON),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/place.tcl)

$(PART_BUILD)/pictures/ccb_partition_congestion.png: $(PART_BUILD)/5_place.odb part-force
	$(call part_stage,pictures,$< flow/partition/pictures.tcl $(PART_COMMON),\
	  $(PART_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/partition/pictures.tcl)

partition-synth: $(PART_BUILD)/1_synth.v
partition-floorplan: $(PART_BUILD)/2_floorplan.odb
partition-pdn: $(PART_BUILD)/3_pdn.odb
partition-global-place: $(PART_BUILD)/4_global_place.odb
partition-place: $(PART_BUILD)/5_place.odb

# The outline is fixed at RTL freeze, so it is written only on request, from the synthesized area.
partition-outline: $(PART_BUILD)/1_synth.v
	$(PART_ENV) $(OPENROAD_RUN) flow/partition/outline.tcl

partition-pictures: $(PART_BUILD)/pictures/ccb_partition_congestion.png
	mkdir -p doc/pictures
	cp $(PART_BUILD)/pictures/ccb_partition_placed.png doc/pictures/ccb_partition_placed.png
	cp $(PART_BUILD)/pictures/ccb_partition_congestion.png doc/pictures/ccb_partition_congestion.png

partition-early: $(PART_EARLY_DB)
	signoff run signoff/$(PART).toml --early $(PART_EARLY_DB)

partition-check: $(PART_EARLY_DB)
	$(PART_ENV) FLOORPLAN_DB=$(PART_EARLY_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

partition-ci: partition-global-place partition-check partition-early

# The floorplan check must reject a placed partition whose lane 1 SRAM is turned the wrong way.
partition-check-rejects: $(PART_EARLY_DB)
	$(PART_ENV) FLOORPLAN_DB=$(PART_EARLY_DB) BAD_DB=$(PART_BUILD)/check_sram_turned.odb \
	  $(OPENROAD_RUN) tests/cases/floorplan_sram_turned.tcl
	if $(PART_ENV) FLOORPLAN_DB=$(PART_BUILD)/check_sram_turned.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a turned SRAM"; exit 1; \
	else \
	  echo "the floorplan check rejected the turned SRAM, as it must"; \
	fi
