# RELEASED PARTITION
# The partition is built as in release 1.0.1. Its database and netlist must have that release's checksums, and its
# stream the same content once the dates of its library and structure records are masked.
PARTITION_RELEASED := releases/partition_1.0.1.sha256
PARTITION_RELEASED_STREAM := releases/partition_1.0.1_stream.sha256

.PHONY: partition-released partition-released-reject
partition-released:
	sha256sum -c $(PARTITION_RELEASED)
	$(PYTHON) scripts/stream/masked_sha256.py $(BUILD)/ccb_partition/6_final.gds | diff $(PARTITION_RELEASED_STREAM) - \
	  && echo "$(BUILD)/ccb_partition/6_final.gds: OK with its dates masked"

# The stream check must fail on a copy with one coordinate moved.
partition-released-reject:
	mkdir -p $(BUILD)/checks/released_reject
	$(PYTHON) scripts/stream/move_coordinate.py $(BUILD)/ccb_partition/6_final.gds $(BUILD)/checks/released_reject/6_final.gds
	! $(PYTHON) scripts/stream/masked_sha256.py $(BUILD)/checks/released_reject/6_final.gds \
	  | sed 's|$(BUILD)/checks/released_reject/|$(BUILD)/ccb_partition/|' | diff $(PARTITION_RELEASED_STREAM) -
