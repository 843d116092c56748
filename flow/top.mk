# TOP LEVEL: kearsarge_ccb
# Each stage keeps a stamp with the hashes of its inputs. The stamp is rewritten only when a
# hash changes, so a stage is redone when the content of an input changes, not its date.

TOP_DIR := $(BUILD)/kearsarge_ccb
TOP_THREADS ?= 4
PARTITION_VIEWS ?= $(BUILD)/ccb_partition
PARTITION_LEF ?= $(PARTITION_VIEWS)/ccb_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/ccb_partition_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/ccb_partition_fast.lib
PARTITION_OUTLINE ?= flow/common/partition_outline.tcl
TOP_EARLY_INPUT ?= $(TOP_DIR)/3_place.odb

TOP_RTL := rtl/ccb_pkg.sv $(filter-out rtl/ccb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_COMMON := flow/common/settings.tcl flow/top/views.tcl
TOP_VIEWS := $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)
TOP_SDC := $(wildcard sdc/kearsarge_ccb_*.sdc)

TOP_OPENROAD := env ROOT=$(ROOT) PLATFORM=$(PLATFORM) OUT_DIR=$(TOP_DIR) \
  PARTITION_OUTLINE=$(PARTITION_OUTLINE) PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
  openroad -no_init -exit -threads $(TOP_THREADS)

# Rewrites $@ from the hashes of $^ only when they differ from the stamp's.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-pdn top-bumps top-place top-early FORCE
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb

# SYNTHESIS
# The partition is a black box here, and its views stand in for it from the floorplan on.
$(TOP_DIR)/synth.stamp: $(TOP_RTL) flow/common/synth.tcl flow/common/settings.tcl flow/top/synth.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	env ROOT=$(ROOT) PLATFORM=$(PLATFORM) DESIGN_TOP=kearsarge_ccb OUT_DIR=$(TOP_DIR) CLOCK_PERIOD_PS=941 \
	  RTL_FILES="--blackboxed-module ccb_partition $(TOP_RTL)" \
	  yosys -c flow/top/synth.tcl > $(TOP_DIR)/1_synth.log 2>&1
	grep -m1 " cells$$" $(TOP_DIR)/1_synth_cells.rpt

# FLOORPLAN
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(PARTITION_OUTLINE) $(TOP_VIEWS) $(TOP_COMMON) flow/top/floorplan.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_OPENROAD) -log $(TOP_DIR)/2_floorplan.log flow/top/floorplan.tcl > /dev/null

# POWER GRID
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) flow/top/pdn.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_OPENROAD) -log $(TOP_DIR)/2_pdn.log flow/top/pdn.tcl > /dev/null

# The sign-off feed points follow the M9 straps, and are committed with the configuration.
top-bumps: $(TOP_DIR)/2_pdn.odb
	env ROOT=$(ROOT) PDN_DB=$(TOP_DIR)/2_pdn.odb openroad -no_init -exit flow/top/bump_sources.tcl

# PLACEMENT
$(TOP_DIR)/place.stamp: $(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(TOP_COMMON) flow/common/scan_swap.tcl flow/top/place.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp
	env START_DB=$(TOP_DIR)/2_pdn.odb $(TOP_OPENROAD) -log $(TOP_DIR)/3_place.log flow/top/place.tcl > /dev/null
	cat $(TOP_DIR)/3_place_hop_rows.rpt
	env PLATFORM=$(PLATFORM) $(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/3_place.def $(PARTITION_LEF) $(TOP_DIR)/3_place.png 2400
	env PLATFORM=$(PLATFORM) $(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/3_place.def $(PARTITION_LEF) doc/pictures/kearsarge_ccb_placed.png 600

# EARLY SIGN-OFF
top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/kearsarge_ccb.toml --early $(TOP_EARLY_INPUT)
