# Lane partition: synthesis to GDS, and its hand-off views.
PART := ccb_partition
PART_BUILD := $(BUILD)/$(PART)
PART_LOGS := $(PART_BUILD)/logs
PART_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(PART).json"))["files"]))')
PART_COMMON := flow/common/settings.tcl flow/common/checks.tcl
PART_SDC := sdc/ccb_partition_func.sdc sdc/ccb_partition_shift.sdc
PART_EARLY_DB ?= $(PART_BUILD)/4_global_place.odb
OPENROAD_RUN := openroad -no_init -exit
PART_ENV := ROOT=$(ROOT) PLATFORM=$(PLATFORM) THREADS=$(THREADS) BUILD_DIR=$(PART_BUILD)
PART_LATE := $(PART_COMMON) flow/partition/corners.tcl flow/partition/reports.tcl
PART_VIEWS := $(PART_BUILD)/views
SRAM_MASTER := fakeregfile_128x64
PART_GDS_LIBS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage runs again only when the content of its inputs has changed. Its output keeps a hash of those inputs
# beside it (.inputs), and a stage whose log names an SDC object that was not found fails. Arcs that the fast
# Liberty has and the slow one lacks are also reported as not found, and are no constraint's fault.
define part_stage
	@mkdir -p $(PART_LOGS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@.inputs 2>/dev/null)" = "$$hash" ]; then \
	  echo "$@ is up to date"; \
	else \
	  rm -f $@ $@.inputs; \
	  echo "$(1): $@"; \
	  set -o pipefail; $(3) 2>&1 | tee $(PART_LOGS)/$(1).log || exit 1; \
	  if grep -E '\[WARNING STA-[0-9]+\].*not found' $(PART_LOGS)/$(1).log | grep -v 'timing group'; then \
	    echo "$(1): the constraints name objects that do not exist"; rm -f $@; exit 1; \
	  fi; \
	  test -f $@ || { echo "$(1): $@ was not written"; exit 1; }; \
	  echo $$hash > $@.inputs; \
	fi
endef

.PHONY: partition-synth partition-outline partition-floorplan partition-pdn partition-global-place \
  partition-place partition-pictures partition-routed-picture partition-layout-picture partition-early partition-eco partition-check partition-check-rejects \
  partition-ci partition-eco-trial part-force partition-scan partition-cts partition-route partition-final partition-views partition partition-check-scan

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

$(PART_BUILD)/5_1_scan.odb: $(PART_BUILD)/5_place.odb part-force
	$(call part_stage,scan,$< flow/partition/scan.tcl flow/common/scan_stitch.tcl $(PART_SDC) $(PART_LATE),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/scan.tcl)

$(PART_BUILD)/5_2_cts.odb: $(PART_BUILD)/5_1_scan.odb part-force
	$(call part_stage,cts,$< flow/partition/cts.tcl $(PART_SDC) $(PART_LATE),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/cts.tcl)

$(PART_BUILD)/5_3_global_route.odb: $(PART_BUILD)/5_2_cts.odb part-force
	$(call part_stage,global_route,$< flow/partition/global_route.tcl $(PART_SDC) $(PART_LATE),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/global_route.tcl)

$(PART_BUILD)/5_4_route.odb: $(PART_BUILD)/5_3_global_route.odb part-force
	$(call part_stage,route,$< flow/partition/route.tcl $(PART_SDC) $(PART_LATE),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/route.tcl)

$(PART_BUILD)/5_4_route.spef: $(PART_BUILD)/5_4_route.odb part-force
	$(call part_stage,extract,$< flow/partition/extract.tcl $(PART_COMMON),\
	  $(PART_ENV) EXTRACT_STAGE=5_4_route $(OPENROAD_RUN) flow/partition/extract.tcl)

# The ECO stage repairs what the extracted wires still miss, and reroutes only the nets that it touched.
$(PART_BUILD)/5_5_eco.odb: $(PART_BUILD)/5_4_route.spef part-force
	$(call part_stage,eco,$< $(PART_BUILD)/5_4_route.odb flow/partition/eco.tcl flow/common/eco.tcl flow/common/eco_vt.tcl $(PART_SDC) $(PART_LATE),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/eco.tcl)

$(PART_BUILD)/5_5_eco.spef: $(PART_BUILD)/5_5_eco.odb part-force
	$(call part_stage,extract_eco,$< flow/partition/extract.tcl $(PART_COMMON),\
	  $(PART_ENV) EXTRACT_STAGE=5_5_eco $(OPENROAD_RUN) flow/partition/extract.tcl)

$(PART_BUILD)/6_final.odb: $(PART_BUILD)/5_5_eco.spef part-force
	$(call part_stage,final,$< $(PART_BUILD)/5_5_eco.odb flow/partition/final.tcl flow/common/scan_stitch.tcl $(PART_SDC) $(PART_LATE),\
	  $(PART_ENV) $(OPENROAD_RUN) flow/partition/final.tcl)

# The SRAM has no layout, so its cell stays empty in the stream. Cells are kept as instances.
$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.odb part-force
	$(call part_stage,stream,$< $(PART_GDS_LIBS),\
	  GDS_ALLOW_EMPTY='$(SRAM_MASTER)' klayout -zz -rd design_name=$(PART) -rd in_def=$(PART_BUILD)/6_final.def \
	  -rd in_files='$(PART_GDS_LIBS)' -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(PART_BUILD)/6_final.lyt -r $(FLOW_HOME)/util/def2stream.py)

# Each timing view is written in a session with one corner loaded, so that no view takes another corner's delays.
$(PART_VIEWS)/ccb_partition.lef: $(PART_BUILD)/6_final.gds part-force
	$(call part_stage,views,$(PART_BUILD)/6_final.odb $< flow/partition/views.tcl flow/partition/ring_shapes.py $(PART_SDC) $(PART_COMMON),\
	  ( mkdir -p $(PART_VIEWS) && $(PYTHON_EXE) flow/partition/ring_shapes.py $< $(PART) 0.5 $(PART_VIEWS)/ring_shapes.txt || exit 1; \
	  for corner in slow typical fast; do \
	    $(PART_ENV) VIEW_CORNER=$$corner $(OPENROAD_RUN) flow/partition/views.tcl || exit 1; \
	  done; cp $(PART_VIEWS)/ccb_partition.lef $(PART_VIEWS)/ccb_partition_slow.lib \
	  $(PART_VIEWS)/ccb_partition_typical.lib $(PART_VIEWS)/ccb_partition_fast.lib $(PART_BUILD)/ ))

# The ECO reroute, tried on the routed partition as it stands: one leaf buffer moves to its sinks (or, with
# PART_TRIAL_HOLD_BUFFERS, that many hold endpoints get a delay buffer), and only the touched nets are routed
# again. It writes nothing into the build, and starts no stage.
PART_TRIAL_DIR ?= $(PART_BUILD)/eco_trial
PART_TRIAL_CELL ?= clkbuf_3_3__f_g_lane\[1\].fabric_port_clk
PART_TRIAL_HOLD_BUFFERS ?=
PART_TRIAL_RELEASE_MARGIN ?= 0
partition-eco-trial:
	test -f $(PART_BUILD)/5_4_route.odb || { echo "no routed partition in $(PART_BUILD)"; exit 1; }
	mkdir -p $(PART_TRIAL_DIR)
	$(PART_ENV) TRIAL_DIR=$(PART_TRIAL_DIR) TRIAL_CELL='$(PART_TRIAL_CELL)' TRIAL_HOLD_BUFFERS=$(PART_TRIAL_HOLD_BUFFERS) \
	  TRIAL_RELEASE_MARGIN=$(PART_TRIAL_RELEASE_MARGIN) $(OPENROAD_RUN) flow/partition/eco_trial.tcl \
	  2>&1 | tee $(PART_TRIAL_DIR)/trial.log | grep "^trial:\|^ECO"

partition-synth: $(PART_BUILD)/1_synth.v
partition-floorplan: $(PART_BUILD)/2_floorplan.odb
partition-pdn: $(PART_BUILD)/3_pdn.odb
partition-global-place: $(PART_BUILD)/4_global_place.odb
partition-place: $(PART_BUILD)/5_place.odb
partition-scan: $(PART_BUILD)/5_1_scan.odb
partition-cts: $(PART_BUILD)/5_2_cts.odb
partition-route: $(PART_BUILD)/5_4_route.odb
partition-eco: $(PART_BUILD)/5_5_eco.odb
partition-final: $(PART_BUILD)/6_final.gds
partition-views: $(PART_VIEWS)/ccb_partition.lef
partition: partition-views

# The outline is fixed at RTL freeze, so it is written only on request, from the synthesized area.
partition-outline: $(PART_BUILD)/1_synth.v
	$(PART_ENV) $(OPENROAD_RUN) flow/partition/outline.tcl

partition-pictures: $(PART_BUILD)/pictures/ccb_partition_congestion.png
	mkdir -p doc/pictures
	cp $(PART_BUILD)/pictures/ccb_partition_placed.png doc/pictures/ccb_partition_placed.png
	cp $(PART_BUILD)/pictures/ccb_partition_congestion.png doc/pictures/ccb_partition_congestion.png

# The routed picture reads the final database as it stands and starts no stage.
partition-routed-picture:
	$(PART_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/partition/picture_routed.tcl
	cp $(PART_BUILD)/pictures/ccb_partition_routed.png doc/pictures/ccb_partition_routed.png

# The routing layers as streamed, drawn by KLayout from the final GDS.
partition-layout-picture:
	$(PYTHON_EXE) flow/common/layout_picture.py $(PART_BUILD)/6_final.gds doc/pictures/ccb_partition_layout.png 500

partition-early: $(PART_EARLY_DB)
	signoff run signoff/$(PART).toml --early $(PART_EARLY_DB)

partition-check: $(PART_EARLY_DB)
	$(PART_ENV) FLOORPLAN_DB=$(PART_EARLY_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

partition-ci: partition-global-place partition-check partition-early

# The same check on the stitched database also traces the eight scan chains.
partition-check-scan: $(PART_BUILD)/5_1_scan.odb
	$(PART_ENV) FLOORPLAN_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The floorplan check must reject a placed partition whose lane 1 SRAM is turned the wrong way.
partition-check-rejects: $(PART_EARLY_DB)
	$(PART_ENV) FLOORPLAN_DB=$(PART_EARLY_DB) BAD_DB=$(PART_BUILD)/check_sram_turned.odb \
	  $(OPENROAD_RUN) tests/cases/floorplan_sram_turned.tcl
	if $(PART_ENV) FLOORPLAN_DB=$(PART_BUILD)/check_sram_turned.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a turned SRAM"; exit 1; \
	else \
	  echo "the floorplan check rejected the turned SRAM, as it must"; \
	fi
