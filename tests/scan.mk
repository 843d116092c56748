# SCAN SHIFT SIMULATION
# The partition's netlist also stands in for its eight copies at the top.
SCAN_PARTITION_DB ?= $(BUILD)/ccb_partition/6_final.odb
SCAN_PARTITION_REPORT ?= $(BUILD)/ccb_partition/reports/scan_chains.txt
SCAN_TOP_DB ?= $(BUILD)/kearsarge_ccb/6_final.odb
SCAN_TOP_REPORT ?= $(BUILD)/kearsarge_ccb/reports/scan_chains.txt
SCAN_FAULT_DB := $(BUILD)/scan_shift/scan_enable_on_test_mode.odb

.PHONY: scan-shift-partition scan-shift-top scan-shift-rejects

scan-shift-partition:
	bash scripts/scan_shift/run.sh partition $(SCAN_PARTITION_DB) $(SCAN_PARTITION_REPORT)

scan-shift-top:
	bash scripts/scan_shift/run.sh top $(SCAN_TOP_DB) $(SCAN_TOP_REPORT) $(SCAN_PARTITION_DB) $(SCAN_PARTITION_REPORT)

# The simulation must reject a partition whose lane 1 output register shifts on the capture edge.
scan-shift-rejects:
	mkdir -p $(BUILD)/scan_shift
	SCAN_GOOD_DB=$(SCAN_PARTITION_DB) SCAN_BAD_DB=$(SCAN_FAULT_DB) \
	  openroad -no_init -exit tests/faults/scan_enable_on_test_mode.tcl
	if bash scripts/scan_shift/run.sh rejects $(SCAN_FAULT_DB) $(SCAN_PARTITION_REPORT) \
	    >$(BUILD)/scan_shift/rejects.log 2>&1; then \
	  cat $(BUILD)/scan_shift/rejects.log; \
	  echo "scan shift: passed a partition whose output register shifts on the capture edge"; exit 1; \
	fi
	grep '^scan_shift: ' $(BUILD)/scan_shift/rejects.log
	grep -q -E 'capture [1-9]' $(BUILD)/scan_shift/rejects.log
