# TOP LEVEL: kearsarge_ccb
# Each stage keeps a stamp with the hashes of its inputs. The stamp is rewritten only when a
# hash changes, so a stage is redone when the content of an input changes, not its date.

TOP_DIR := $(BUILD)/kearsarge_ccb
TOP_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
PARTITION_VIEWS ?= $(BUILD)/ccb_partition
PARTITION_LEF ?= $(PARTITION_VIEWS)/ccb_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/ccb_partition_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/ccb_partition_fast.lib
PARTITION_GDS ?= $(PARTITION_VIEWS)/6_final.gds
PARTITION_SCAN_REPORT ?= $(BUILD)/ccb_partition/reports/scan_chains.txt
PARTITION_OUTLINE ?= flow/common/partition_outline.tcl
TOP_EARLY_INPUT ?= $(TOP_DIR)/3_place.odb
TOP_GDS_LIBS := $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)

TOP_RTL := rtl/ccb_pkg.sv $(filter-out rtl/ccb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_COMMON := flow/common/settings.tcl flow/top/views.tcl
TOP_LATE := $(TOP_COMMON) $(TOP_SDC) flow/top/corners.tcl flow/top/reports.tcl
TOP_VIEWS := $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)
TOP_SDC := $(wildcard sdc/kearsarge_ccb_*.sdc)

TOP_OPENROAD := env ROOT=$(ROOT) PLATFORM=$(PLATFORM) OUT_DIR=$(TOP_DIR) \
  PARTITION_OUTLINE=$(PARTITION_OUTLINE) PARTITION_LEF=$(PARTITION_LEF) \
  PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
  PARTITION_SCAN_REPORT=$(PARTITION_SCAN_REPORT) openroad -no_init -exit

# Runs an OpenROAD stage into its log, and shows the log's errors when it fails.
define top_run
	$(TOP_OPENROAD) -threads $(or $(3),$(TOP_THREADS)) $(2) > $(TOP_DIR)/$(1).log 2>&1 || { grep -E "^Error|ERROR" $(TOP_DIR)/$(1).log | tail -5; exit 1; }
endef

# Rewrites $@ from the hashes of $^ only when they differ from the stamp's.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-pdn top-bumps top-place top-scan top-cts top-global-route top-route \
  top-eco top-final top-gds top top-pictures top-layout-picture top-early FORCE
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-scan: $(TOP_DIR)/4_1_scan.odb
top-cts: $(TOP_DIR)/4_2_cts.odb
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_4_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top: top-gds top-clock-pins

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
	$(call top_run,2_floorplan,flow/top/floorplan.tcl)

# POWER GRID
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON) flow/top/pdn.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call top_run,2_pdn,flow/top/pdn.tcl)

# The sign-off feed points follow the M9 straps, and are committed with the configuration.
top-bumps: $(TOP_DIR)/2_pdn.odb
	env ROOT=$(ROOT) PDN_DB=$(TOP_DIR)/2_pdn.odb openroad -no_init -exit flow/top/bump_sources.tcl

# PLACEMENT
$(TOP_DIR)/place.stamp: $(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(TOP_COMMON) flow/common/scan_swap.tcl flow/top/place.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp
	$(call top_run,3_place,flow/top/place.tcl)
	cat $(TOP_DIR)/3_place_hop_rows.rpt

# SCAN CHAINS
# The partition chains' lengths and polarity come from the partition's own chain report.
$(TOP_DIR)/scan.stamp: $(TOP_DIR)/3_place.odb $(PARTITION_SCAN_REPORT) $(TOP_LATE) flow/common/scan_stitch.tcl \
  flow/top/scan_chains.tcl flow/top/scan.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/4_1_scan.odb: $(TOP_DIR)/scan.stamp
	$(call top_run,4_1_scan,flow/top/scan.tcl)
	grep "^scan: 17 chains" $(TOP_DIR)/4_1_scan.log

# CLOCK TREE
# Every stage from the tree on counts a partition's registers from its clock pin's arrival plus their mean latency
# at the pin's slew, which this table gives from the partition's own netlist and extraction, one corner per session.
PARTITION_NETLIST ?= $(PARTITION_VIEWS)/views/ccb_partition.v
PARTITION_SPEF_SLOW ?= $(PARTITION_VIEWS)/views/ccb_partition_slow.spef
PARTITION_SPEF_FAST ?= $(PARTITION_VIEWS)/views/ccb_partition_fast.spef
PARTITION_SDC ?= $(PARTITION_VIEWS)/views/ccb_partition_func.sdc

$(TOP_DIR)/partition_latency.txt: $(PARTITION_NETLIST) $(PARTITION_SPEF_SLOW) $(PARTITION_SPEF_FAST) $(PARTITION_SDC) \
  flow/common/settings.tcl flow/top/partition_latency.tcl
	@mkdir -p $(@D)
	for corner in slow fast; do \
	  env ROOT=$(ROOT) PLATFORM=$(PLATFORM) LATENCY_CORNER=$$corner LATENCY_TABLE=$(TOP_DIR)/partition_latency_$$corner.txt \
	    PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF_SLOW=$(PARTITION_SPEF_SLOW) \
	    PARTITION_SPEF_FAST=$(PARTITION_SPEF_FAST) PARTITION_SDC=$(PARTITION_SDC) \
	    sta -no_init -no_splash -threads 1 -exit flow/top/partition_latency.tcl > $(TOP_DIR)/partition_latency_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/partition_latency_$$corner.log; exit 1; }; \
	done
	cat $(TOP_DIR)/partition_latency_slow.txt $(TOP_DIR)/partition_latency_fast.txt > $@

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/4_1_scan.odb $(TOP_DIR)/partition_latency.txt $(TOP_LATE) flow/top/balance.tcl \
  flow/top/cts.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/4_2_cts.odb: $(TOP_DIR)/cts.stamp
	$(call top_run,4_2_cts,flow/top/cts.tcl)
	head -1 $(TOP_DIR)/reports/4_2_cts_balance.rpt
	cat $(TOP_DIR)/reports/4_2_cts_summary.rpt

# GLOBAL ROUTE
# The shift session lists the endpoints that shift leaves short of hold, and the stage buffers them first.
$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/4_2_cts.odb $(TOP_DIR)/partition_latency.txt $(TOP_LATE) \
  signoff/ccb_partition.budgets.toml flow/common/hold_buffers.tcl flow/top/shift_hold.tcl flow/top/port_budgets.tcl \
  flow/top/global_route.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/global_route.stamp
	SHIFT_HOLD_STAGE=4_2_cts SHIFT_HOLD_OUT=5_1_shift_hold SHIFT_HOLD_MARGIN=15 $(call top_run,5_1_shift_hold,flow/top/shift_hold.tcl)
	$(call top_run,5_1_global_route,flow/top/global_route.tcl)
	cat $(TOP_DIR)/reports/5_1_global_route_summary.rpt

# DETAILED ROUTE
$(TOP_DIR)/route.stamp: $(TOP_DIR)/5_1_global_route.odb $(TOP_COMMON) flow/top/route.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/route.stamp
	$(call top_run,5_2_route,flow/top/route.tcl,$(TOP_ROUTE_THREADS))
	grep "router violations" $(TOP_DIR)/5_2_route.log

# EXTRACTION AND ECO
# The ECO stage repairs what the extracted wires still miss, and reroutes only the nets that it touched.
$(TOP_DIR)/extract.stamp: $(TOP_DIR)/5_2_route.odb $(TOP_COMMON) flow/top/extract.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_2_route.spef: $(TOP_DIR)/extract.stamp
	$(call top_run,5_2_extract,flow/top/extract.tcl)

# BALANCE ECO
# Only when the extracted offset lies outside the balance window: the root's balance chain is changed, rerouted and
# extracted again, before the timing ECO makes any hold fix against the clock.
$(TOP_DIR)/balance.stamp: $(TOP_DIR)/5_2_route.spef $(TOP_DIR)/5_2_route.odb $(TOP_DIR)/partition_latency.txt $(TOP_LATE) \
  flow/common/eco.tcl flow/common/checks.tcl flow/top/reroute.tcl flow/top/balance.tcl flow/top/balance_eco.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_2_balance.odb: $(TOP_DIR)/balance.stamp
	$(call top_run,5_2_balance,flow/top/balance_eco.tcl,$(TOP_ROUTE_THREADS))
	head -1 $(TOP_DIR)/reports/5_2_balance.rpt
	tail -2 $(TOP_DIR)/reports/5_2_balance.rpt

$(TOP_DIR)/5_2_balance.spef: $(TOP_DIR)/5_2_balance.odb

# The timing ECO starts from TOP_ECO_INPUT and its extraction.
TOP_ECO_INPUT ?= 5_2_balance

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/$(TOP_ECO_INPUT).spef $(TOP_DIR)/$(TOP_ECO_INPUT).odb $(TOP_DIR)/partition_latency.txt \
  $(TOP_LATE) flow/common/eco.tcl flow/common/hold_buffers.tcl flow/top/eco_vt.tcl flow/common/checks.tcl \
  flow/top/shift_hold.tcl flow/top/port_budgets.tcl flow/top/early_inputs.tcl signoff/ccb_partition.budgets.toml flow/top/reroute.tcl flow/top/eco.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/eco.stamp $(TOP_DIR)/reports/5_2_route_clock_pins.rpt
	SHIFT_HOLD_STAGE=$(TOP_ECO_INPUT) $(call top_run,5_3_shift_hold,flow/top/shift_hold.tcl)
	ECO_INPUT=$(TOP_ECO_INPUT) $(call top_run,5_3_eco,flow/top/eco.tcl,$(TOP_ROUTE_THREADS))
	cat $(TOP_DIR)/reports/5_3_eco_summary.rpt

# SECOND TIMING ECO
# The first pass repairs what the balanced extraction shows, and its reroute can move other paths under the
# margins (two hold endpoints in run 73). The same stage runs again on the first pass's extraction.
$(TOP_DIR)/extract_eco.stamp: $(TOP_DIR)/5_3_eco.odb $(TOP_COMMON) flow/top/extract.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_3_eco.spef: $(TOP_DIR)/extract_eco.stamp
	EXTRACT_STAGE=5_3_eco $(call top_run,5_3_extract,flow/top/extract.tcl)

$(TOP_DIR)/eco2.stamp: $(TOP_DIR)/5_3_eco.spef $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/partition_latency.txt \
  $(TOP_LATE) flow/common/eco.tcl flow/common/hold_buffers.tcl flow/top/eco_vt.tcl flow/common/checks.tcl \
  flow/top/shift_hold.tcl flow/top/port_budgets.tcl flow/top/early_inputs.tcl signoff/ccb_partition.budgets.toml \
  flow/top/reroute.tcl flow/top/eco.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/eco2.stamp
	SHIFT_HOLD_STAGE=5_3_eco SHIFT_HOLD_OUT=5_4_shift_hold $(call top_run,5_4_shift_hold,flow/top/shift_hold.tcl)
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_SHIFT_HOLD=5_4_shift_hold ECO_PREFIX=eco2 \
	  $(call top_run,5_4_eco,flow/top/eco.tcl,$(TOP_ROUTE_THREADS))
	cat $(TOP_DIR)/reports/5_4_eco_summary.rpt

# CLOCK PIN FIGURES
# The load on each clock pin's net and the arrival at the spine's registers, on the routed top's extraction and
# on the final one, so that one build shows what its ECO stages did to them.
define top_clock_pins
	CLOCK_PINS_STAGE=$(1) $(call top_run,$(1)_clock_pins,flow/top/clock_pins.tcl)
	cat $(TOP_DIR)/reports/$(1)_clock_pins.rpt
endef

.PHONY: top-clock-pins
top-clock-pins: $(TOP_DIR)/reports/5_2_route_clock_pins.rpt $(TOP_DIR)/reports/6_final_clock_pins.rpt

$(TOP_DIR)/reports/5_2_route_clock_pins.rpt: $(TOP_DIR)/5_2_route.spef $(TOP_LATE) flow/top/clock_pins.tcl
	$(call top_clock_pins,5_2_route)

$(TOP_DIR)/reports/6_final_clock_pins.rpt: $(TOP_DIR)/6_final.odb $(TOP_LATE) flow/top/clock_pins.tcl
	$(call top_clock_pins,6_final)

# FILL, CHECKS AND EXTRACTED TIMING
$(TOP_DIR)/final.stamp: $(TOP_DIR)/5_4_eco.odb $(PARTITION_SCAN_REPORT) $(TOP_LATE) flow/common/checks.tcl \
  flow/top/scan_chains.tcl flow/top/final.tcl FORCE
	$(top_stamp)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.stamp
	$(call top_run,6_final,flow/top/final.tcl)
	cat $(TOP_DIR)/reports/6_final_summary.rpt

# GDS
# The partition's own GDS stands in for its abstract. Cells are kept as instances.
# The kit cells that the partition's stream brings are left out of the kit's files (flow/top/spine_cells.py), so
# that no cell is read twice.
# The via cells that the reader makes from the top's DEF are named VIA_kearsarge_ccb_*. With the reader's own
# VIA_ prefix, nine of them took the names of the partition's via cells, and the merge added their shapes to those.
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/6_final.odb $(PARTITION_GDS) flow/top/spine_cells.py flow/top/stream_technology.py FORCE
	$(top_stamp)

# Streams the final DEF of the top in folder $(1) (the released top, or the time capture ECO's).
define top_stream
	$(PYTHON_EXE) flow/top/spine_cells.py $(1)/spine_cells.gds $(PARTITION_GDS) $(TOP_GDS_LIBS)
	$(PYTHON_EXE) flow/top/stream_technology.py $(1)/6_final.lyt $(1)/6_final_stream.lyt VIA_kearsarge_ccb_
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=kearsarge_ccb -rd in_def=$(1)/6_final.def \
	  -rd in_files='$(1)/spine_cells.gds $(PARTITION_GDS)' -rd seal_file= -rd layer_map= -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/6_final_stream.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1
endef

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.stamp
	$(call top_stream,$(TOP_DIR))

# PICTURES
top-pictures: $(TOP_DIR)/6_final.odb
	env PLATFORM=$(PLATFORM) $(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/3_place.def $(PARTITION_LEF) doc/pictures/kearsarge_ccb_placed.png 900
	env PLATFORM=$(PLATFORM) $(PYTHON_EXE) flow/top/picture.py $(TOP_DIR)/6_final.def $(PARTITION_LEF) doc/pictures/kearsarge_ccb_routed.png 900

# The routing layers as streamed, drawn by KLayout from the final GDS.
top-layout-picture: $(TOP_DIR)/6_final.gds
	$(PYTHON_EXE) flow/common/layout_picture.py $(TOP_DIR)/6_final.gds doc/pictures/kearsarge_ccb_layout.png 600

# EARLY SIGN-OFF
top-early: $(TOP_EARLY_INPUT)
	signoff run signoff/kearsarge_ccb.toml --early $(TOP_EARLY_INPUT)
