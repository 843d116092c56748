// 32-lane CPRI receive clock-compensation bridge: eight lane partitions around the spine.
module kearsarge_ccb
  import ccb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,

  // LANES
  input  logic [LANE_COUNT*66-1:0]      lane_rx_block,
  input  logic [LANE_COUNT-1:0]         lane_rx_valid,
  input  logic [LANE_COUNT-1:0]         lane_phy_ready,
  output logic [LANE_COUNT-1:0]         lane_slip,
  output logic [LANE_COUNT-1:0]         lane_phy_enable,

  // FABRIC
  output logic [LANE_COUNT*66-1:0]      fabric_block,
  output logic [LANE_COUNT-1:0]         fabric_valid,
  output logic [LANE_COUNT-1:0]         fabric_start,
  output logic [LANE_COUNT-1:0]         fabric_filler,

  // FRAME TIMING
  input  logic                          frame_sync,
  input  logic [11:0]                   frame_number,

  // APB
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [15:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  input  logic [2:0]                    apb_pprot,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // TEST
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_CHAINS-1:0]         scan_in,
  output logic [TOP_CHAINS-1:0]         scan_out
);

  localparam int LANES = LANES_PER_PARTITION;

  // RESETS
  logic core_reset;
  logic core_reset_state;
  logic apb_reset;

  ccb_reset_control u_reset_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .core_reset_state (core_reset_state),
    .apb_reset        (apb_reset)
  );

  // APB SLAVE AND HANDSHAKE
  logic request;
  logic held_write;
  logic [3:0] held_target;
  logic [7:0] held_word;
  logic [3:0] held_strobe;
  logic [31:0] held_wdata;
  logic acknowledge;
  logic [31:0] held_rdata;

  ccb_apb_slave u_apb_slave (
    .apb_clk          (apb_clk),
    .apb_reset        (apb_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[15:2]),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .request          (request),
    .held_write       (held_write),
    .held_target      (held_target),
    .held_word        (held_word),
    .held_strobe      (held_strobe),
    .held_wdata       (held_wdata),
    .acknowledge      (acknowledge),
    .held_rdata       (held_rdata),
    .core_reset_state (core_reset_state)
  );

  logic bus_select;
  logic bus_write;
  logic [3:0] bus_target;
  logic [7:0] bus_word;
  logic [3:0] bus_strobe;
  logic [31:0] bus_wdata;
  logic bus_ready;
  logic [31:0] bus_rdata;

  ccb_reg_cdc u_reg_cdc (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .request     (request),
    .held_write  (held_write),
    .held_target (held_target),
    .held_word   (held_word),
    .held_strobe (held_strobe),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .held_rdata  (held_rdata),
    .bus_select  (bus_select),
    .bus_write   (bus_write),
    .bus_target  (bus_target),
    .bus_word    (bus_word),
    .bus_strobe  (bus_strobe),
    .bus_wdata   (bus_wdata),
    .bus_ready   (bus_ready),
    .bus_rdata   (bus_rdata)
  );

  // REGISTER, TIME AND RESET DISTRIBUTION
  logic [31:0] time_count;
  logic time_tick;
  logic spine_select;
  logic spine_write;
  logic [7:0] spine_word;
  logic [3:0] spine_strobe;
  logic [31:0] spine_wdata;
  logic [31:0] time_rdata;
  logic [31:0] phy_rdata;
  logic [PARTITIONS-1:0] reg_select;
  logic [3:0] reg_write;
  logic [3:0][7:0] reg_addr;
  logic [3:0][3:0] reg_strobe;
  logic [3:0][31:0] reg_wdata;
  logic [PARTITIONS-1:0] reg_ready;
  logic [PARTITIONS-1:0][31:0] reg_rdata;
  logic [3:0][31:0] row_time_count;
  logic [3:0] row_time_tick;
  logic [3:0] row_reset;

  ccb_reg_bus u_reg_bus (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .bus_select     (bus_select),
    .bus_write      (bus_write),
    .bus_target     (bus_target),
    .bus_word       (bus_word),
    .bus_strobe     (bus_strobe),
    .bus_wdata      (bus_wdata),
    .bus_ready      (bus_ready),
    .bus_rdata      (bus_rdata),
    .time_count     (time_count),
    .time_tick      (time_tick),
    .spine_select   (spine_select),
    .spine_write    (spine_write),
    .spine_word     (spine_word),
    .spine_strobe   (spine_strobe),
    .spine_wdata    (spine_wdata),
    .time_rdata     (time_rdata),
    .phy_rdata      (phy_rdata),
    .reg_select     (reg_select),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_strobe     (reg_strobe),
    .reg_wdata      (reg_wdata),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .row_time_count (row_time_count),
    .row_time_tick  (row_time_tick),
    .row_reset      (row_reset)
  );

  // TIME BASE
  ccb_time_base u_time_base (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .frame_sync   (frame_sync),
    .frame_number (frame_number),
    .spine_select (spine_select),
    .spine_write  (spine_write),
    .spine_word   (spine_word),
    .spine_strobe (spine_strobe),
    .spine_wdata  (spine_wdata),
    .time_rdata   (time_rdata),
    .time_count   (time_count),
    .time_tick    (time_tick)
  );

  // PHY CONTROL
  ccb_phy_control u_phy_control (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .spine_select    (spine_select),
    .spine_write     (spine_write),
    .spine_word      (spine_word),
    .spine_strobe    (spine_strobe),
    .spine_wdata     (spine_wdata),
    .phy_rdata       (phy_rdata),
    .lane_phy_ready  (lane_phy_ready),
    .lane_phy_enable (lane_phy_enable)
  );

  // PARTITIONS
  // Index p is 0 to 3 for w0 to w3 and 4 to 7 for e0 to e3, and partition p carries
  // lanes LANES*p up. Partitions wN and eN share row N of the stations.
  logic [PARTITIONS-1:0][LANES*BLOCK_BITS-1:0] partition_block;
  logic [PARTITIONS-1:0][LANES-1:0] partition_valid;
  logic [PARTITIONS-1:0][LANES-1:0] partition_start;
  logic [PARTITIONS-1:0][LANES-1:0] partition_filler;
  logic [PARTITIONS-1:0][PARTITION_CHAINS-1:0] unused_scan_out;      // chains are stitched in the flow

  ccb_partition u_partition_w0 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[0]),
    .lane_rx_block (lane_rx_block[0*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[0*LANES +: LANES]),
    .lane_slip     (lane_slip[0*LANES +: LANES]),
    .fabric_block  (partition_block[0]),
    .fabric_valid  (partition_valid[0]),
    .fabric_start  (partition_start[0]),
    .fabric_filler (partition_filler[0]),
    .reg_select    (reg_select[0]),
    .reg_write     (reg_write[0]),
    .reg_addr      (reg_addr[0]),
    .reg_strobe    (reg_strobe[0]),
    .reg_wdata     (reg_wdata[0]),
    .reg_rdata     (reg_rdata[0]),
    .reg_ready     (reg_ready[0]),
    .time_count    (row_time_count[0]),
    .time_tick     (row_time_tick[0])
  );

  ccb_partition u_partition_w1 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[1]),
    .lane_rx_block (lane_rx_block[1*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[1*LANES +: LANES]),
    .lane_slip     (lane_slip[1*LANES +: LANES]),
    .fabric_block  (partition_block[1]),
    .fabric_valid  (partition_valid[1]),
    .fabric_start  (partition_start[1]),
    .fabric_filler (partition_filler[1]),
    .reg_select    (reg_select[1]),
    .reg_write     (reg_write[1]),
    .reg_addr      (reg_addr[1]),
    .reg_strobe    (reg_strobe[1]),
    .reg_wdata     (reg_wdata[1]),
    .reg_rdata     (reg_rdata[1]),
    .reg_ready     (reg_ready[1]),
    .time_count    (row_time_count[1]),
    .time_tick     (row_time_tick[1])
  );

  ccb_partition u_partition_w2 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[2]),
    .lane_rx_block (lane_rx_block[2*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[2*LANES +: LANES]),
    .lane_slip     (lane_slip[2*LANES +: LANES]),
    .fabric_block  (partition_block[2]),
    .fabric_valid  (partition_valid[2]),
    .fabric_start  (partition_start[2]),
    .fabric_filler (partition_filler[2]),
    .reg_select    (reg_select[2]),
    .reg_write     (reg_write[2]),
    .reg_addr      (reg_addr[2]),
    .reg_strobe    (reg_strobe[2]),
    .reg_wdata     (reg_wdata[2]),
    .reg_rdata     (reg_rdata[2]),
    .reg_ready     (reg_ready[2]),
    .time_count    (row_time_count[2]),
    .time_tick     (row_time_tick[2])
  );

  ccb_partition u_partition_w3 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[3]),
    .lane_rx_block (lane_rx_block[3*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[3*LANES +: LANES]),
    .lane_slip     (lane_slip[3*LANES +: LANES]),
    .fabric_block  (partition_block[3]),
    .fabric_valid  (partition_valid[3]),
    .fabric_start  (partition_start[3]),
    .fabric_filler (partition_filler[3]),
    .reg_select    (reg_select[3]),
    .reg_write     (reg_write[3]),
    .reg_addr      (reg_addr[3]),
    .reg_strobe    (reg_strobe[3]),
    .reg_wdata     (reg_wdata[3]),
    .reg_rdata     (reg_rdata[3]),
    .reg_ready     (reg_ready[3]),
    .time_count    (row_time_count[3]),
    .time_tick     (row_time_tick[3])
  );

  ccb_partition u_partition_e0 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[4]),
    .lane_rx_block (lane_rx_block[4*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[4*LANES +: LANES]),
    .lane_slip     (lane_slip[4*LANES +: LANES]),
    .fabric_block  (partition_block[4]),
    .fabric_valid  (partition_valid[4]),
    .fabric_start  (partition_start[4]),
    .fabric_filler (partition_filler[4]),
    .reg_select    (reg_select[4]),
    .reg_write     (reg_write[0]),
    .reg_addr      (reg_addr[0]),
    .reg_strobe    (reg_strobe[0]),
    .reg_wdata     (reg_wdata[0]),
    .reg_rdata     (reg_rdata[4]),
    .reg_ready     (reg_ready[4]),
    .time_count    (row_time_count[0]),
    .time_tick     (row_time_tick[0])
  );

  ccb_partition u_partition_e1 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[5]),
    .lane_rx_block (lane_rx_block[5*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[5*LANES +: LANES]),
    .lane_slip     (lane_slip[5*LANES +: LANES]),
    .fabric_block  (partition_block[5]),
    .fabric_valid  (partition_valid[5]),
    .fabric_start  (partition_start[5]),
    .fabric_filler (partition_filler[5]),
    .reg_select    (reg_select[5]),
    .reg_write     (reg_write[1]),
    .reg_addr      (reg_addr[1]),
    .reg_strobe    (reg_strobe[1]),
    .reg_wdata     (reg_wdata[1]),
    .reg_rdata     (reg_rdata[5]),
    .reg_ready     (reg_ready[5]),
    .time_count    (row_time_count[1]),
    .time_tick     (row_time_tick[1])
  );

  ccb_partition u_partition_e2 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[6]),
    .lane_rx_block (lane_rx_block[6*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[6*LANES +: LANES]),
    .lane_slip     (lane_slip[6*LANES +: LANES]),
    .fabric_block  (partition_block[6]),
    .fabric_valid  (partition_valid[6]),
    .fabric_start  (partition_start[6]),
    .fabric_filler (partition_filler[6]),
    .reg_select    (reg_select[6]),
    .reg_write     (reg_write[2]),
    .reg_addr      (reg_addr[2]),
    .reg_strobe    (reg_strobe[2]),
    .reg_wdata     (reg_wdata[2]),
    .reg_rdata     (reg_rdata[6]),
    .reg_ready     (reg_ready[6]),
    .time_count    (row_time_count[2]),
    .time_tick     (row_time_tick[2])
  );

  ccb_partition u_partition_e3 (
    .core_clk      (core_clk),
    .core_reset    (row_reset[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (unused_scan_out[7]),
    .lane_rx_block (lane_rx_block[7*LANES*BLOCK_BITS +: LANES*BLOCK_BITS]),
    .lane_rx_valid (lane_rx_valid[7*LANES +: LANES]),
    .lane_slip     (lane_slip[7*LANES +: LANES]),
    .fabric_block  (partition_block[7]),
    .fabric_valid  (partition_valid[7]),
    .fabric_start  (partition_start[7]),
    .fabric_filler (partition_filler[7]),
    .reg_select    (reg_select[7]),
    .reg_write     (reg_write[3]),
    .reg_addr      (reg_addr[3]),
    .reg_strobe    (reg_strobe[3]),
    .reg_wdata     (reg_wdata[3]),
    .reg_rdata     (reg_rdata[7]),
    .reg_ready     (reg_ready[7]),
    .time_count    (row_time_count[3]),
    .time_tick     (row_time_tick[3])
  );

  // FABRIC BUS
  ccb_fabric_bus u_fabric_bus (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .row_reset        (row_reset),
    .partition_block  (partition_block),
    .partition_valid  (partition_valid),
    .partition_start  (partition_start),
    .partition_filler (partition_filler),
    .north_block      (fabric_block),
    .north_valid      (fabric_valid),
    .north_start      (fabric_start),
    .north_filler     (fabric_filler)
  );

  // SCAN
  assign scan_out = '0;

  // UNUSED INPUTS
  logic unused_inputs;

  assign unused_inputs = ^{apb_pprot, apb_paddr[1:0], scan_in};

endmodule
