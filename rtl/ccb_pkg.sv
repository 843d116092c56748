// Sizes shared by the partitions and the spine.
package ccb_pkg;

  // LANES
  localparam int LANES_PER_PARTITION = 4;
  localparam int PARTITIONS = 8;
  localparam int LANE_COUNT = PARTITIONS * LANES_PER_PARTITION;

  // BLOCKS
  localparam int BLOCK_BITS = 66;
  localparam int PAYLOAD_BITS = 64;

  // SCAN
  localparam int PARTITION_CHAINS = 8;
  localparam int TOP_CHAINS = 17;

endpackage
