# HAND-OFF VIEWS
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PART := $(HANDOFF_DIR)/ccb_partition
HANDOFF_TOP := $(HANDOFF_DIR)/kearsarge_ccb
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := env ROOT=$(ROOT) PLATFORM=$(PLATFORM) THREADS=$(HANDOFF_THREADS) openroad -no_init -exit -threads $(HANDOFF_THREADS)

# Each pair is a file that a level's flow writes and its name in the hand-off. The top's database is read
# from a copy, so that a flow that rewrites it meanwhile can't mix two builds in one set of views.
HANDOFF_PART_FILES := \
  $(PART_BUILD)/6_final.gds $(HANDOFF_PART)/ccb_partition.gds \
  $(PART_VIEWS)/ccb_partition.lef $(HANDOFF_PART)/ccb_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/ccb_partition_$(corner).lib $(HANDOFF_PART)/ccb_partition_$(corner).lib) \
  $(PART_VIEWS)/ccb_partition.v $(HANDOFF_PART)/ccb_partition.v \
  $(PART_VIEWS)/ccb_partition_slow.spef $(HANDOFF_PART)/ccb_partition.spef \
  $(PART_VIEWS)/ccb_partition_func.sdc $(HANDOFF_PART)/ccb_partition_func.sdc \
  $(PART_VIEWS)/ccb_partition_shift.sdc $(HANDOFF_PART)/ccb_partition_shift.sdc \
  signoff/ccb_partition.budgets.toml $(HANDOFF_PART)/ccb_partition.budgets.toml
HANDOFF_TOP_FILES := \
  $(TOP_DIR)/6_final.odb $(HANDOFF_WORK)/kearsarge_ccb.odb \
  $(TOP_DIR)/6_final.gds $(HANDOFF_TOP)/kearsarge_ccb.gds \
  $(TOP_DIR)/6_final.v $(HANDOFF_TOP)/kearsarge_ccb.v \
  $(TOP_DIR)/6_final.spef $(HANDOFF_TOP)/kearsarge_ccb.spef \
  $(foreach name,func shift derates crossings,sdc/kearsarge_ccb_$(name).sdc $(HANDOFF_TOP)/kearsarge_ccb_$(name).sdc)

.PHONY: handoff handoff-reject handoff-force
handoff-force:

# A session fails when its log names an SDC object that was not found. Arcs that one corner's Liberty lacks are
# reported alike, and are no constraint's fault.
define handoff_found_objects
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(1) | grep -v 'timing group'; then \
	  echo "handoff: $(1) names objects that do not exist"; rm -f $@; exit 1; \
	fi
endef

# INPUTS
# Nothing here is a prerequisite of another level's flow, so this never starts one. The partition's views stage
# must have finished after its stream was written, or the views belong to an older database.
# The three partition SPEF files come from one extraction each and must differ only in their date.
$(HANDOFF_DIR)/inputs.stamp: handoff-force
	@mkdir -p $(HANDOFF_WORK)
	@test $(PART_VIEWS)/ccb_partition.lef.inputs -nt $(PART_BUILD)/6_final.gds \
	  || { echo "handoff: $(PART_VIEWS) is older than the partition's stream"; exit 1; }
	@for corner in typical fast; do \
	  cmp -s <(grep -v '^\*DATE' $(PART_VIEWS)/ccb_partition_slow.spef) <(grep -v '^\*DATE' $(PART_VIEWS)/ccb_partition_$$corner.spef) \
	    || { echo "handoff: the $$corner partition SPEF differs from the slow one"; exit 1; }; \
	done
	@bash flow/handoff/collect.sh $@ $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES)

# TOP TIMING MODELS AND ABSTRACT
# write_timing_model would count a driving cell into every arc, so the models read the SDC with ::timing_view
# set, which leaves set_driving_cell out. Each corner has a session of its own, so that no model takes another
# corner's delays.
$(HANDOFF_TOP)/kearsarge_ccb_%.lib: $(HANDOFF_DIR)/inputs.stamp flow/handoff/top_views.tcl \
  flow/common/settings.tcl flow/top/corners.tcl
	rm -f $@
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_TOP) VIEW_SDC=$(HANDOFF_TOP)/kearsarge_ccb_func.sdc VIEW_ABSTRACT=$(HANDOFF_WORK)/kearsarge_ccb_drawn.lef \
	  VIEW_STRAPS=$(HANDOFF_WORK)/kearsarge_ccb_straps.txt TOP_DB=$(HANDOFF_WORK)/kearsarge_ccb.odb \
	  TOP_SPEF=$(HANDOFF_TOP)/kearsarge_ccb.spef PARTITION_LIB=$(HANDOFF_PART)/ccb_partition_$*.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_WORK)/kearsarge_ccb_$*.log 2>&1 \
	  || { grep -E "^Error|ERROR" $(HANDOFF_WORK)/kearsarge_ccb_$*.log | tail -5; exit 1; }
	$(call handoff_found_objects,$(HANDOFF_WORK)/kearsarge_ccb_$*.log)
	grep "^timing model" $(HANDOFF_WORK)/kearsarge_ccb_$*.log
	test -s $@

# The chip level reaches the pins from outside, so only a ring of 0.5 um keeps its shapes. M8 and M9 carry the
# supply straps, which stay as drawn, and the M9 straps become the VDD and VSS pins.
# The drawn edge pins on M1, M2 and M6 are dropped, because a chip-level tool could feed the grid there instead of on M9.
$(HANDOFF_TOP)/kearsarge_ccb.lef: $(HANDOFF_TOP)/kearsarge_ccb_slow.lib flow/handoff/cover_lef.py
	grep "^abstract" $(HANDOFF_WORK)/kearsarge_ccb_slow.log
	$(PYTHON) flow/handoff/cover_lef.py --lef $(HANDOFF_WORK)/kearsarge_ccb_drawn.lef --output $@ --margin 0.5 --keep M8 M9 \
	  --supply-straps $(HANDOFF_WORK)/kearsarge_ccb_straps.txt

# READ-BACK
# Each view is read once by the tool that uses it: abstract and models into a fresh OpenROAD session, the
# netlist linked against the Liberty with its SPEF and both modes' SDC, and the GDS into KLayout.
define handoff_read_back
	$(1) $(HANDOFF_OPENROAD) $(2) > $(@:.passed=.log) 2>&1 || { tail -3 $(@:.passed=.log); exit 1; }
	$(call handoff_found_objects,$(@:.passed=.log))
	grep "^read-back" $(@:.passed=.log)
	touch $@
endef

# The specification reserves a third of the M6 tracks over each partition for the top's routes.
$(HANDOFF_WORK)/ccb_partition_views.passed: $(HANDOFF_DIR)/inputs.stamp flow/handoff/check_views.tcl
	$(call handoff_read_back,DESIGN=ccb_partition VIEW_DIR=$(HANDOFF_PART) M6_FREE_SHARE=0.3333,flow/handoff/check_views.tcl)

# The bump feed points of the sign-off configuration must land on the abstract's M9 supply pins.
HANDOFF_SUPPLY := SUPPLY_DB=$(HANDOFF_WORK)/kearsarge_ccb.odb FEED_CONFIG=signoff/kearsarge_ccb.power.toml

$(HANDOFF_WORK)/kearsarge_ccb_views.passed: $(HANDOFF_TOP)/kearsarge_ccb.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kearsarge_ccb_$(corner).lib) \
  flow/handoff/check_views.tcl signoff/kearsarge_ccb.toml
	$(call handoff_read_back,DESIGN=kearsarge_ccb VIEW_DIR=$(HANDOFF_TOP) $(HANDOFF_SUPPLY),flow/handoff/check_views.tcl)

$(HANDOFF_WORK)/ccb_partition_netlist.passed: $(HANDOFF_DIR)/inputs.stamp flow/handoff/check_netlist.tcl
	$(call handoff_read_back,DESIGN=ccb_partition VIEW_DIR=$(HANDOFF_PART) MACROS="fakeregfile_128x64 4",flow/handoff/check_netlist.tcl)

$(HANDOFF_WORK)/kearsarge_ccb_netlist.passed: $(HANDOFF_DIR)/inputs.stamp $(HANDOFF_WORK)/ccb_partition_views.passed flow/handoff/check_netlist.tcl
	$(call handoff_read_back,DESIGN=kearsarge_ccb VIEW_DIR=$(HANDOFF_TOP) MACROS="ccb_partition 8" PARTITION_DIR=$(HANDOFF_PART),flow/handoff/check_netlist.tcl)

$(HANDOFF_WORK)/ccb_partition_gds.passed: $(HANDOFF_DIR)/inputs.stamp flow/handoff/check_gds.py
	$(PYTHON_EXE) flow/handoff/check_gds.py --gds $(HANDOFF_PART)/ccb_partition.gds --lef $(HANDOFF_PART)/ccb_partition.lef \
	  --top ccb_partition --empty fakeregfile_128x64 > $(@:.passed=.log) 2>&1 || { cat $(@:.passed=.log); exit 1; }
	cat $(@:.passed=.log)
	touch $@

# The top's stream must hold the partition's own GDS in each of its eight placements. A cell name that the top's
# DEF and the partition's stream both define is merged into one cell, which then no longer equals the partition's.
$(HANDOFF_WORK)/kearsarge_ccb_gds.passed: $(HANDOFF_DIR)/inputs.stamp $(HANDOFF_TOP)/kearsarge_ccb.lef flow/handoff/check_gds.py
	$(PYTHON_EXE) flow/handoff/check_gds.py --gds $(HANDOFF_TOP)/kearsarge_ccb.gds --lef $(HANDOFF_TOP)/kearsarge_ccb.lef \
	  --top kearsarge_ccb --empty fakeregfile_128x64 --block ccb_partition $(HANDOFF_PART)/ccb_partition.gds 8 \
	  > $(@:.passed=.log) 2>&1 || { cat $(@:.passed=.log); exit 1; }
	cat $(@:.passed=.log)
	touch $@

# The GDS check must fail on a top stream written with the reader's own VIA_ prefix, whose DEF via cells share
# names with the partition's.
.PHONY: handoff-gds-reject
handoff-gds-reject: $(HANDOFF_DIR)/inputs.stamp $(HANDOFF_TOP)/kearsarge_ccb.lef
	rm -rf $(HANDOFF_WORK)/reject_gds
	mkdir -p $(HANDOFF_WORK)/reject_gds
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=kearsarge_ccb -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files='$(TOP_DIR)/spine_cells.gds $(HANDOFF_PART)/ccb_partition.gds' -rd seal_file= -rd layer_map= \
	  -rd out_file=$(HANDOFF_WORK)/reject_gds/kearsarge_ccb.gds -rd tech_file=$(TOP_DIR)/6_final.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(HANDOFF_WORK)/reject_gds/stream.log 2>&1
	! $(PYTHON_EXE) flow/handoff/check_gds.py --gds $(HANDOFF_WORK)/reject_gds/kearsarge_ccb.gds --lef $(HANDOFF_TOP)/kearsarge_ccb.lef \
	  --top kearsarge_ccb --empty fakeregfile_128x64 --block ccb_partition $(HANDOFF_PART)/ccb_partition.gds 8 \
	  > $(HANDOFF_WORK)/reject_gds/check.log 2>&1
	grep "cells below ccb_partition differ" $(HANDOFF_WORK)/reject_gds/check.log
	! grep "kearsarge_ccb passes" $(HANDOFF_WORK)/reject_gds/check.log
	@echo "handoff gds reject: the stream with shared via cell names failed the GDS check"

HANDOFF_CHECKS := $(foreach level,ccb_partition kearsarge_ccb,$(foreach view,views netlist gds,$(HANDOFF_WORK)/$(level)_$(view).passed))

handoff: $(HANDOFF_CHECKS)
	@echo "handoff: views of both levels written to $(HANDOFF_DIR) and read back"

# REJECT
# The read-back must fail on a partition model cut off halfway through, and on a top abstract without its M9
# supply pins.
handoff-reject: $(HANDOFF_DIR)/inputs.stamp $(HANDOFF_TOP)/kearsarge_ccb.lef
	rm -rf $(HANDOFF_WORK)/reject
	mkdir -p $(HANDOFF_WORK)/reject
	cp $(HANDOFF_PART)/ccb_partition.lef $(HANDOFF_PART)/ccb_partition_slow.lib $(HANDOFF_PART)/ccb_partition_fast.lib $(HANDOFF_WORK)/reject/
	head -c $$(( $$(stat -c %s $(HANDOFF_PART)/ccb_partition_typical.lib) / 2 )) $(HANDOFF_PART)/ccb_partition_typical.lib \
	  > $(HANDOFF_WORK)/reject/ccb_partition_typical.lib
	! DESIGN=ccb_partition VIEW_DIR=$(HANDOFF_WORK)/reject M6_FREE_SHARE=0.3333 \
	  $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl > $(HANDOFF_WORK)/reject/views.log 2>&1
	grep "syntax error" $(HANDOFF_WORK)/reject/views.log
	! grep "models pass" $(HANDOFF_WORK)/reject/views.log
	@echo "handoff reject: the truncated model failed the read-back"
	awk '/^ *PORT *$$/ { port = $$0; getline; if ($$0 ~ /^ *LAYER M9 ;/) { skip = 1; next } print port } \
	  skip && /^ *END *$$/ { skip = 0; next } !skip' $(HANDOFF_TOP)/kearsarge_ccb.lef > $(HANDOFF_WORK)/reject/kearsarge_ccb.lef
	! grep -q "LAYER M9" $(HANDOFF_WORK)/reject/kearsarge_ccb.lef
	! DESIGN=kearsarge_ccb VIEW_DIR=$(HANDOFF_WORK)/reject $(HANDOFF_SUPPLY) \
	  $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl > $(HANDOFF_WORK)/reject/supply_pins.log 2>&1
	grep -E "M9 straps of (VDD|VSS) are no pin shape" $(HANDOFF_WORK)/reject/supply_pins.log
	! grep "feed points on pins" $(HANDOFF_WORK)/reject/supply_pins.log
	@echo "handoff reject: the abstract without M9 supply pins failed the read-back"
