// Fabric bus: a tap station in each row and the north output station.
module ccb_fabric_bus
  import ccb_pkg::*;
(
  input  logic                                                   core_clk,
  input  logic                                                   scan_en,
  input  logic [3:0]                                             row_reset,

  // PARTITIONS, INDEX 0 TO 3 WEST, 4 TO 7 EAST
  input  logic [PARTITIONS-1:0][LANES_PER_PARTITION*BLOCK_BITS-1:0] partition_block,
  input  logic [PARTITIONS-1:0][LANES_PER_PARTITION-1:0]         partition_valid,
  input  logic [PARTITIONS-1:0][LANES_PER_PARTITION-1:0]         partition_start,
  input  logic [PARTITIONS-1:0][LANES_PER_PARTITION-1:0]         partition_filler,

  // NORTH STATION TO THE FABRIC PORTS
  output logic [LANE_COUNT*BLOCK_BITS-1:0]                       north_block,
  output logic [LANE_COUNT-1:0]                                  north_valid,
  output logic [LANE_COUNT-1:0]                                  north_start,
  output logic [LANE_COUNT-1:0]                                  north_filler
);

  localparam int LANES = LANES_PER_PARTITION;
  localparam int ROW_LANES = 2 * LANES;

  // ROW TAP STATIONS
  // Slots 0 to LANES-1 of a row hold the west partition's lanes, the rest the east one's.
  logic [3:0][ROW_LANES-1:0][BLOCK_BITS-1:0] row_block;
  logic [3:0][ROW_LANES-1:0] row_valid;
  logic [3:0][ROW_LANES-1:0] row_start;
  logic [3:0][ROW_LANES-1:0] row_filler;

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar slot = 0; slot < ROW_LANES; slot++) begin : g_lane
      localparam int PARTITION = slot < LANES ? row : row + 4;
      localparam int LANE = slot % LANES;

      logic tap_clk;
      logic [BLOCK_BITS-1:0] tap_block;
      logic tap_valid;
      logic tap_start;
      logic tap_filler;

      ccb_clock_gate u_tap_gate (
        .clk       (core_clk),
        .enable    (partition_valid[PARTITION][LANE]),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        tap_block <= partition_block[PARTITION][BLOCK_BITS*LANE +: BLOCK_BITS];
      end

      always_ff @(posedge core_clk) begin
        if (row_reset[row]) begin
          tap_valid <= 1'b0;
          tap_start <= 1'b0;
          tap_filler <= 1'b0;
        end else begin
          tap_valid <= partition_valid[PARTITION][LANE];
          tap_start <= partition_valid[PARTITION][LANE] && partition_start[PARTITION][LANE];
          tap_filler <= partition_valid[PARTITION][LANE] && partition_filler[PARTITION][LANE];
        end
      end

      assign row_block[row][slot] = tap_block;
      assign row_valid[row][slot] = tap_valid;
      assign row_start[row][slot] = tap_start;
      assign row_filler[row][slot] = tap_filler;
    end
  end

  // NORTH OUTPUT STATION
  // The hop from a row's tap station to here is up to about 420 um in one cycle, so
  // nothing but wire and repeaters may stand between the two stations. The station
  // takes its reset from row 0, the nearest row. The block name sorts after g_row, so
  // that a flattened netlist names the tap valid registers, which also feed the gates
  // here, after the tap station.
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_station_north
    localparam int PARTITION = lane / LANES;
    localparam int ROW = PARTITION % 4;
    localparam int SLOT = PARTITION < 4 ? lane % LANES : LANES + lane % LANES;

    logic north_clk;
    logic [BLOCK_BITS-1:0] station_block;
    logic station_valid;
    logic station_start;
    logic station_filler;

    ccb_clock_gate u_north_gate (
      .clk       (core_clk),
      .enable    (row_valid[ROW][SLOT]),
      .scan_en   (scan_en),
      .gated_clk (north_clk)
    );

    always_ff @(posedge north_clk) begin
      station_block <= row_block[ROW][SLOT];
    end

    always_ff @(posedge core_clk) begin
      if (row_reset[0]) begin
        station_valid <= 1'b0;
        station_start <= 1'b0;
        station_filler <= 1'b0;
      end else begin
        station_valid <= row_valid[ROW][SLOT];
        station_start <= row_start[ROW][SLOT];
        station_filler <= row_filler[ROW][SLOT];
      end
    end

    assign north_block[BLOCK_BITS*lane +: BLOCK_BITS] = station_block;
    assign north_valid[lane] = station_valid;
    assign north_start[lane] = station_start;
    assign north_filler[lane] = station_filler;
  end

endmodule
