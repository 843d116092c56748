# OWN CHECKS
.PHONY: xcheck slvt-share radio-frame radio-frame-reject

xcheck:
	bash tests/xcheck/run.sh

# The bench's long run, in which the hyperframe counter wraps (about 3.7 million cycles). It must fail on RTL whose
# counter wraps one hyperframe early.
radio-frame:
	bash tests/radio_frame/run.sh

radio-frame-reject:
	! bash tests/radio_frame/run.sh tests/faults/radio_frame_wrap.patch
	grep "expected hyperframe 149" build/checks/radio_frame_reject/run.log | head -3

# Takes a placed or routed database (ODB=...) or a netlist (NETLIST=... NETLIST_TOP=...).
slvt-share:
	ROOT=$(CURDIR) PLATFORM=$(PLATFORM) SLVT_DB=$(ODB) SLVT_NETLIST=$(NETLIST) SLVT_TOP=$(NETLIST_TOP) \
	  openroad -no_init -exit -threads 4 scripts/slvt_share.tcl

# M6 DROP BETWEEN THE TOP'S STACKS
# The partition's straps carry current sideways to the top's via stacks, which neither level's drop run counts.
# The worst of it is added to both levels' sign-off drops and held to the 3% that the specification allows.
M6_TOP_DB ?= $(BUILD)/kearsarge_ccb/6_final.odb
M6_PARTITION_IR ?= $(BUILD)/signoff/ccb_partition/ir
M6_REPORTS ?= $(BUILD)/signoff/ccb_partition/report.json $(BUILD)/signoff/kearsarge_ccb/report.json

.PHONY: m6-segments m6-segments-reject
m6-segments:
	mkdir -p $(BUILD)/checks
	ROOT=$(CURDIR) PLATFORM=$(PLATFORM) TOP_DB=$(M6_TOP_DB) PARTITION_IR_DIR=$(M6_PARTITION_IR) \
	  LEVEL_REPORTS="$(M6_REPORTS)" OUTPUT=$(BUILD)/checks/m6_segments.txt \
	  openroad -no_init -exit scripts/m6_segments.tcl

# The check must fail on a current file with a line it can't read.
m6-segments-reject:
	rm -rf $(BUILD)/checks/m6_reject
	mkdir -p $(BUILD)/checks/m6_reject
	cp $(M6_PARTITION_IR)/VDD.current.csv $(M6_PARTITION_IR)/VSS.current.csv $(BUILD)/checks/m6_reject/
	echo "M5,0.4920,1.0800,M6" >> $(BUILD)/checks/m6_reject/VSS.current.csv
	! ROOT=$(CURDIR) PLATFORM=$(PLATFORM) TOP_DB=$(M6_TOP_DB) PARTITION_IR_DIR=$(BUILD)/checks/m6_reject \
	  LEVEL_REPORTS="$(M6_REPORTS)" OUTPUT=$(BUILD)/checks/m6_reject/out.txt \
	  openroad -no_init -exit scripts/m6_segments.tcl > $(BUILD)/checks/m6_reject/log.txt 2>&1
	grep "line not understood" $(BUILD)/checks/m6_reject/log.txt

# One test of the bench on the project's RTL, as the fault list runs it.
BENCH_TEST ?= capture
.PHONY: bench-test
bench-test:
	BENCH_TEST=$(BENCH_TEST) BENCH_OUT=$(BUILD)/checks/bench_$(BENCH_TEST) bash tests/radio_frame/run.sh
