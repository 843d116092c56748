# TIME CAPTURE: PATCHED SOURCES
# The released rtl/, tb/ and model/ stay as they are. The change is applied to a copy under build/time_capture/src,
# which the ECO's synthesis, bench and sign-off configuration read.
CAPTURE_DIR := $(BUILD)/time_capture
CAPTURE_SRC := $(CAPTURE_DIR)/src
CAPTURE_PATCHES := $(sort $(wildcard eco/time_capture/*.patch))

.PHONY: capture-sources
capture-sources: $(CAPTURE_SRC)/applied

$(CAPTURE_SRC)/sources.stamp: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(CAPTURE_PATCHES) FORCE
	$(top_stamp)

$(CAPTURE_SRC)/applied: $(CAPTURE_SRC)/sources.stamp
	rm -rf $(CAPTURE_SRC)/rtl $(CAPTURE_SRC)/tb $(CAPTURE_SRC)/model $@
	cp -r rtl tb model $(CAPTURE_SRC)/
	for file in $(CAPTURE_PATCHES); do patch -s -p1 -d $(CAPTURE_SRC) < $$file || exit 1; done
	printf '%s\n' $(CAPTURE_PATCHES) > $@

# SYNTHESIS OF THE PATCHED RTL
# The released top's synthesis script and settings, on the patched copy. Its netlist is the reference that the
# ECO's equivalence check proves the spliced netlist against.
CAPTURE_RTL := $(addprefix $(CAPTURE_SRC)/,$(TOP_RTL))

.PHONY: capture-synth
capture-synth: $(CAPTURE_DIR)/1_synth.v

$(CAPTURE_DIR)/synth.stamp: $(CAPTURE_SRC)/applied flow/common/synth.tcl flow/common/settings.tcl flow/top/synth.tcl FORCE
	$(top_stamp)

$(CAPTURE_DIR)/1_synth.v: $(CAPTURE_DIR)/synth.stamp
	env ROOT=$(ROOT) PLATFORM=$(PLATFORM) DESIGN_TOP=kearsarge_ccb OUT_DIR=$(CAPTURE_DIR) CLOCK_PERIOD_PS=941 \
	  RTL_FILES="--blackboxed-module ccb_partition $(CAPTURE_RTL)" \
	  yosys -c flow/top/synth.tcl > $(CAPTURE_DIR)/1_synth.log 2>&1
	grep -m1 " cells$$" $(CAPTURE_DIR)/1_synth_cells.rpt

# ECO ON THE RELEASED TOP
# The released top's final database is the start. Its checksum is that of release 1.0.1 (eco/time_capture/released.sha256).
RELEASED_TOP_DB ?= $(TOP_DIR)/6_final.odb
CAPTURE_OPENROAD := env ROOT=$(ROOT) PLATFORM=$(PLATFORM) OUT_DIR=$(CAPTURE_DIR) RELEASED_DB=$(RELEASED_TOP_DB) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
  PARTITION_SCAN_REPORT=$(PARTITION_SCAN_REPORT) openroad -no_init -exit

define capture_run
	$(CAPTURE_OPENROAD) -threads $(or $(3),$(TOP_THREADS)) $(2) > $(CAPTURE_DIR)/$(1).log 2>&1 || { grep -E "^Error|ERROR" $(CAPTURE_DIR)/$(1).log | tail -5; exit 1; }
endef

.PHONY: capture-splice capture-released
capture-splice: $(CAPTURE_DIR)/7_1_splice.odb

# The released top's database as rebuilt here must be the one that release 1.0.1 signed off.
capture-released: $(RELEASED_TOP_DB)
	echo "$$(cut -d' ' -f1 eco/time_capture/released.sha256)  $(RELEASED_TOP_DB)" | sha256sum -c

$(CAPTURE_DIR)/splice.stamp: $(RELEASED_TOP_DB) $(TOP_VIEWS) flow/common/settings.tcl flow/top/corners.tcl eco/time_capture/splice.tcl FORCE
	$(top_stamp)

$(CAPTURE_DIR)/7_1_splice.odb: $(CAPTURE_DIR)/splice.stamp
	$(MAKE) capture-released
	$(call capture_run,7_1_splice,eco/time_capture/splice.tcl)
	grep "^splice:" $(CAPTURE_DIR)/7_1_splice.log

.PHONY: capture-place
capture-place: $(CAPTURE_DIR)/7_2_place.odb

$(CAPTURE_DIR)/place.stamp: $(CAPTURE_DIR)/7_1_splice.odb $(TOP_SDC) eco/time_capture/place.tcl FORCE
	$(top_stamp)

$(CAPTURE_DIR)/7_2_place.odb: $(CAPTURE_DIR)/place.stamp
	$(call capture_run,7_2_place,eco/time_capture/place.tcl)
	grep "^place:" $(CAPTURE_DIR)/7_2_place.log

# ROUTE, EXTRACTION AND REPAIR
# Only the new and changed nets are routed, with every other wire kept (eco/time_capture/reroute.tcl). The routed
# result is extracted and repaired on the change's own nets, and the repair is routed and extracted again, twice.
CAPTURE_REROUTE ?= eco/time_capture/reroute.tcl
.PHONY: capture-route capture-repair capture-final capture-gds capture
capture-route: $(CAPTURE_DIR)/7_3_route.odb
capture-repair: $(CAPTURE_DIR)/7_5_repair.odb
capture-final: $(CAPTURE_DIR)/top/6_final.odb
capture-gds: $(CAPTURE_DIR)/top/6_final.gds
capture: capture-synth capture-gds capture-clock-shift

$(CAPTURE_DIR)/route.stamp: $(CAPTURE_DIR)/7_2_place.odb flow/common/eco.tcl $(CAPTURE_REROUTE) eco/time_capture/route.tcl FORCE
	$(top_stamp)

$(CAPTURE_DIR)/7_3_route.odb: $(CAPTURE_DIR)/route.stamp
	ROUTE_INPUT=7_2_place ROUTE_OUTPUT=7_3_route REROUTE_SCRIPT=$(ROOT)/$(CAPTURE_REROUTE) $(call capture_run,7_3_route,eco/time_capture/route.tcl,$(TOP_ROUTE_THREADS))
	grep -E "^(route|reroute):" $(CAPTURE_DIR)/7_3_route.log

# Extraction and the shift session's hold list of one stage; $(1) is the stage.
define capture_extract
	EXTRACT_STAGE=$(1) $(call capture_run,$(1)_extract,eco/time_capture/extract.tcl)
	SHIFT_HOLD_STAGE=$(1) SHIFT_HOLD_OUT=$(1)_shift_hold $(call capture_run,$(1)_shift_hold,flow/top/shift_hold.tcl)
endef

$(CAPTURE_DIR)/7_3_route.spef: $(CAPTURE_DIR)/7_3_route.odb eco/time_capture/extract.tcl flow/top/shift_hold.tcl
	$(call capture_extract,7_3_route)

$(CAPTURE_DIR)/repair.stamp: $(CAPTURE_DIR)/7_3_route.spef $(TOP_LATE) flow/common/eco.tcl flow/common/hold_buffers.tcl \
  $(CAPTURE_REROUTE) eco/time_capture/repair.tcl FORCE
	$(top_stamp)

$(CAPTURE_DIR)/7_4_repair.odb: $(CAPTURE_DIR)/repair.stamp
	REPAIR_INPUT=7_3_route REPAIR_OUTPUT=7_4_repair REROUTE_SCRIPT=$(ROOT)/$(CAPTURE_REROUTE) $(call capture_run,7_4_repair,eco/time_capture/repair.tcl,$(TOP_ROUTE_THREADS))
	grep -E "^(repair|reroute):" $(CAPTURE_DIR)/7_4_repair.log

$(CAPTURE_DIR)/7_4_repair.spef: $(CAPTURE_DIR)/7_4_repair.odb
	$(call capture_extract,7_4_repair)

$(CAPTURE_DIR)/7_5_repair.odb: $(CAPTURE_DIR)/7_4_repair.spef $(CAPTURE_DIR)/repair.stamp
	REPAIR_INPUT=7_4_repair REPAIR_OUTPUT=7_5_repair REROUTE_SCRIPT=$(ROOT)/$(CAPTURE_REROUTE) $(call capture_run,7_5_repair,eco/time_capture/repair.tcl,$(TOP_ROUTE_THREADS))
	grep -E "^(repair|reroute):" $(CAPTURE_DIR)/7_5_repair.log

# FILL, CHECKS, VIEWS AND STREAM
# The released top's final stage runs unchanged on the repaired database, in a folder of its own: it fills the
# empty sites, reports the scan chains, writes the database, DEF and netlist, and extracts.
CAPTURE_TOP := $(CAPTURE_DIR)/top

$(CAPTURE_TOP)/6_final.odb: $(CAPTURE_DIR)/7_5_repair.odb $(PARTITION_SCAN_REPORT) $(TOP_LATE) flow/common/checks.tcl \
  flow/top/scan_chains.tcl flow/top/final.tcl
	mkdir -p $(CAPTURE_TOP)
	cp $(CAPTURE_DIR)/7_5_repair.odb $(CAPTURE_TOP)/5_3_eco.odb
	$(subst OUT_DIR=$(TOP_DIR) ,OUT_DIR=$(CAPTURE_TOP) ,$(TOP_OPENROAD)) -threads $(TOP_THREADS) flow/top/final.tcl > $(CAPTURE_TOP)/6_final.log 2>&1 || \
	  { grep -E "^Error|ERROR" $(CAPTURE_TOP)/6_final.log | tail -5; exit 1; }
	cat $(CAPTURE_TOP)/reports/6_final_summary.rpt

$(CAPTURE_TOP)/6_final.gds: $(CAPTURE_TOP)/6_final.odb $(PARTITION_GDS) flow/top/spine_cells.py flow/top/stream_technology.py
	$(call top_stream,$(CAPTURE_TOP))

# FUNCTION ON THE PATCHED DESIGN
# The sign-off command's function checks, the four-state check and the bench's long run, on the patched RTL and
# testbench. capture-bench runs one test of the patched bench (CAPTURE_TEST).
CAPTURE_TEST ?= capture
.PHONY: function-capture capture-xcheck capture-radio-frame capture-bench capture-checks

function-capture: capture-sources
	signoff run signoff/kearsarge_ccb_capture.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/kearsarge_ccb_capture_function

capture-xcheck: capture-sources
	XCHECK_RTL=$(CAPTURE_SRC)/rtl XCHECK_OUT=$(BUILD)/checks/capture_xcheck bash tests/xcheck/run.sh

capture-radio-frame: capture-sources
	BENCH_SOURCES=$(CAPTURE_SRC) BENCH_TEST=radio_frame BENCH_OUT=$(BUILD)/checks/capture_radio_frame bash tests/radio_frame/run.sh

# Both checks read the one patched copy, which two makes side by side would write at the same time.
capture-checks: capture-xcheck capture-radio-frame

capture-bench: capture-sources
	BENCH_SOURCES=$(CAPTURE_SRC) BENCH_TEST=$(CAPTURE_TEST) BENCH_OUT=$(BUILD)/checks/capture_$(CAPTURE_TEST) \
	  bash tests/radio_frame/run.sh

# SIGN-OFF AND OWN CHECKS ON THE ECO TOP
# The released top's own checks, pointed at the ECO's final database, netlist and parasitics, each in a folder of
# its own. The hand-off views of the ECO top include the check that its stream holds the partition's stream
# unchanged in all eight placements.
.PHONY: signoff-capture scan-shift-capture flat-timing-capture budget-table-capture slvt-share-capture \
  m6-segments-capture handoff-capture
CAPTURE_FLAT := FLAT_DIR=$(CAPTURE_DIR)/flat FLAT_TOP_NETLIST=$(CAPTURE_TOP)/6_final.v FLAT_TOP_SPEF=$(CAPTURE_TOP)/6_final.spef

signoff-capture:
	signoff run signoff/kearsarge_ccb_capture.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

scan-shift-capture:
	$(MAKE) scan-shift-top SCAN_TOP_DB=$(CAPTURE_TOP)/6_final.odb SCAN_TOP_REPORT=$(CAPTURE_TOP)/reports/scan_chains.txt

flat-timing-capture:
	$(MAKE) flat-timing $(CAPTURE_FLAT)

budget-table-capture:
	$(MAKE) budget-table $(CAPTURE_FLAT)

slvt-share-capture:
	$(MAKE) slvt-share ODB=$(CAPTURE_TOP)/6_final.odb

m6-segments-capture:
	$(MAKE) m6-segments M6_TOP_DB=$(CAPTURE_TOP)/6_final.odb \
	  M6_REPORTS="$(BUILD)/signoff/ccb_partition/report.json $(BUILD)/signoff/kearsarge_ccb_capture/report.json"

handoff-capture:
	$(MAKE) handoff TOP_DIR=$(CAPTURE_TOP) HANDOFF_DIR=$(CAPTURE_DIR)/handoff

# CLOCK ARRIVAL SHIFT
# The registers on the leaf nets that took new registers, in the release and in the ECO top, with their clock
# arrival at SS and FF and the worst slack of their paths. The join gives each register's shift.
.PHONY: capture-clock-shift
capture-clock-shift: $(CAPTURE_DIR)/reports/clock_shift.txt

$(CAPTURE_DIR)/reports/clock_shift.txt: $(CAPTURE_TOP)/6_final.odb eco/time_capture/clock_shift.tcl eco/time_capture/clock_shift.py
	awk '/^clock / && $$3 == "takes" { print $$2 }' $(CAPTURE_DIR)/reports/7_2_place.txt > $(CAPTURE_DIR)/reports/clock_nets.txt
	SHIFT_DB=$(RELEASED_TOP_DB) SHIFT_SPEF=$(TOP_DIR)/6_final.spef SHIFT_NETS=$(CAPTURE_DIR)/reports/clock_nets.txt \
	  SHIFT_OUT=$(CAPTURE_DIR)/reports/clock_released.txt $(call capture_run,clock_released,eco/time_capture/clock_shift.tcl)
	SHIFT_DB=$(CAPTURE_TOP)/6_final.odb SHIFT_SPEF=$(CAPTURE_TOP)/6_final.spef SHIFT_NETS=$(CAPTURE_DIR)/reports/clock_nets.txt \
	  SHIFT_OUT=$(CAPTURE_DIR)/reports/clock_eco.txt $(call capture_run,clock_eco,eco/time_capture/clock_shift.tcl)
	$(PYTHON) eco/time_capture/clock_shift.py $(CAPTURE_DIR)/reports/clock_released.txt $(CAPTURE_DIR)/reports/clock_eco.txt > $@
	cat $@
