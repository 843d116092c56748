// Lane registers of one partition on the partition register bus.
module ccb_partition_regs #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // REQUEST
  input  logic                   select,
  input  logic                   write,
  input  logic [7:0]             address,
  // Bits of the write data outside the RW and W1C fields are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             strobe,
  input  logic [31:0]            write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // RESPONSE
  output logic [31:0]            read_data,
  output logic                   ready,

  // LANE CONTROL
  output logic [LANES-1:0]       enable,
  output logic [LANES-1:0][6:0]  fill_target,
  output logic [LANES-1:0][7:0]  slip_wait,

  // LANE STATUS AND EVENTS
  input  logic [LANES-1:0]       block_lock,
  input  logic [LANES-1:0]       aligned,
  input  logic [LANES-1:0]       running,
  input  logic [LANES-1:0]       slip,
  input  logic [LANES-1:0]       lock_lost,
  input  logic [LANES-1:0]       misaligned,
  input  logic [LANES-1:0]       overflow,
  input  logic [LANES-1:0]       filler_sparse,
  input  logic [LANES-1:0]       inserted,
  input  logic [LANES-1:0]       deleted,
  input  logic [LANES-1:0][7:0]  fill,
  input  logic [LANES-1:0][7:0]  hyperframe,

  // DELAY READINGS
  input  logic [LANES-1:0][31:0] entry_time,
  input  logic [LANES-1:0][31:0] exit_time,
  input  logic [LANES-1:0][15:0] delay,
  input  logic [LANES-1:0][7:0]  exit_fill,
  input  logic [LANES-1:0][6:0]  reading_count,
  input  logic [LANES-1:0]       marked
);

  // WORD OFFSETS
  localparam logic [4:0] LANE_CONTROL = 5'h00;
  localparam logic [4:0] LANE_STATUS = 5'h01;
  localparam logic [4:0] SLIP_COUNT = 5'h02;
  localparam logic [4:0] FILLER_COUNT = 5'h03;
  localparam logic [4:0] ERROR_COUNT = 5'h04;
  localparam logic [4:0] FILL = 5'h05;
  localparam logic [4:0] ENTRY_TIME = 5'h06;
  localparam logic [4:0] EXIT_TIME = 5'h07;
  localparam logic [4:0] DELAY = 5'h08;

  logic [LANES-1:0][3:0]  sticky;         // filler_sparse, overflow, misaligned, lock_lost
  logic [LANES-1:0][15:0] slip_count;
  logic [LANES-1:0][15:0] insert_count;
  logic [LANES-1:0][15:0] delete_count;
  logic [LANES-1:0][15:0] overflow_count;
  logic [LANES-1:0][15:0] misalign_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_hit;
    logic control_write;
    logic status_write;
    logic control_clk;
    logic [3:0] events;
    logic [3:0] clear;
    logic       lane_enable;
    logic [6:0] lane_fill_target;
    logic [7:0] lane_slip_wait;
    logic [3:0] lane_sticky;
    logic [15:0] lane_slip_count;
    logic [15:0] lane_insert_count;
    logic [15:0] lane_delete_count;
    logic [15:0] lane_overflow_count;
    logic [15:0] lane_misalign_count;

    assign lane_hit = select && write && address[7:5] == 3'(lane);
    assign control_write = lane_hit && address[4:0] == LANE_CONTROL;
    assign status_write = lane_hit && address[4:0] == LANE_STATUS;

    // CONTROL FIELDS
    ccb_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (control_write || reset),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (reset) begin
        lane_enable <= 1'b1;
        lane_fill_target <= 7'd1;
        lane_slip_wait <= 8'd32;
      end else begin
        if (strobe[0]) begin
          lane_enable <= write_data[0];
        end
        if (strobe[1]) begin
          lane_fill_target <= write_data[14:8];
        end
        if (strobe[2]) begin
          lane_slip_wait <= write_data[23:16];
        end
      end
    end

    assign enable[lane] = lane_enable;
    assign fill_target[lane] = lane_fill_target;
    assign slip_wait[lane] = lane_slip_wait;

    // STICKY EVENTS
    // An event in the cycle of a clearing write keeps its bit set.
    assign events = {filler_sparse[lane], overflow[lane], misaligned[lane], lock_lost[lane]};
    assign clear = status_write && strobe[1] ? write_data[11:8] : 4'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_sticky <= 4'd0;
      end else begin
        lane_sticky <= events | (lane_sticky & ~clear);
      end
    end

    assign sticky[lane] = lane_sticky;

    // COUNTERS
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_slip_count <= 16'd0;
        lane_insert_count <= 16'd0;
        lane_delete_count <= 16'd0;
        lane_overflow_count <= 16'd0;
        lane_misalign_count <= 16'd0;
      end else begin
        lane_slip_count <= lane_slip_count + {15'd0, slip[lane]};
        lane_insert_count <= lane_insert_count + {15'd0, inserted[lane]};
        lane_delete_count <= lane_delete_count + {15'd0, deleted[lane]};
        lane_overflow_count <= lane_overflow_count + {15'd0, overflow[lane]};
        lane_misalign_count <= lane_misalign_count + {15'd0, misaligned[lane]};
      end
    end

    assign slip_count[lane] = lane_slip_count;
    assign insert_count[lane] = lane_insert_count;
    assign delete_count[lane] = lane_delete_count;
    assign overflow_count[lane] = lane_overflow_count;
    assign misalign_count[lane] = lane_misalign_count;
  end

  // READ MUX
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (address[7:5] == 3'(lane)) begin
        case (address[4:0])
          LANE_CONTROL: read_word = {8'd0, slip_wait[lane], 1'b0, fill_target[lane], 7'd0, enable[lane]};
          LANE_STATUS:  read_word = {hyperframe[lane], 12'd0, sticky[lane], 5'd0, running[lane], aligned[lane], block_lock[lane]};
          SLIP_COUNT:   read_word = {16'd0, slip_count[lane]};
          FILLER_COUNT: read_word = {delete_count[lane], insert_count[lane]};
          ERROR_COUNT:  read_word = {misalign_count[lane], overflow_count[lane]};
          FILL:         read_word = {24'd0, fill[lane]};
          ENTRY_TIME:   read_word = entry_time[lane];
          EXIT_TIME:    read_word = exit_time[lane];
          DELAY:        read_word = {marked[lane], reading_count[lane], exit_fill[lane], delay[lane]};
          default:      read_word = 32'd0;
        endcase
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= 32'd0;
      ready <= 1'b0;
    end else begin
      read_data <= select && !write ? read_word : 32'd0;
      ready <= select;
    end
  end

endmodule
