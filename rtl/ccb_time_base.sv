// Local time base: time counter, radio frame position and the block pace tick.
module ccb_time_base (
  input  logic        core_clk,
  input  logic        core_reset,

  // FRAME TIMING
  input  logic        frame_sync,
  input  logic [11:0] frame_number,

  // REGISTERS
  input  logic        spine_select,
  input  logic        spine_write,
  input  logic [7:0]  spine_word,
  input  logic [3:0]  spine_strobe,
  input  logic [31:0] spine_wdata,
  output logic [31:0] time_rdata,

  // TIME BUS
  output logic [31:0] time_count,
  output logic        time_tick
);

  // 18,432 blocks every 53,125 cycles. The accumulator adds the block count and wraps
  // at the cycle count, and the next cycle ticks exactly when this one wraps.
  localparam logic [15:0] PACE_STEP = 16'd18432;
  localparam logic [15:0] PACE_WRAP = 16'd34693;      // 53,125 - 18,432
  localparam logic [23:0] FRAME_LENGTH_RESET = 24'd10625000;

  localparam logic [7:0] TIME_CONTROL_WORD = 8'h40;
  localparam logic [7:0] TIME_STATUS_WORD = 8'h41;
  localparam logic [7:0] FRAME_LENGTH_WORD = 8'h42;
  localparam logic [7:0] FRAME_NUMBER_WORD = 8'h43;
  localparam logic [7:0] SYNC_ERRORS_WORD = 8'h44;
  localparam logic [7:0] TIME_COUNT_WORD = 8'h45;
  localparam logic [7:0] CAPTURE_FRAME_WORD = 8'h46;
  localparam logic [7:0] CAPTURE_POSITION_WORD = 8'h47;

  // FRAME TIMING PORT REGISTERS
  logic sync_in;
  logic [11:0] frame_number_in;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sync_in <= 1'b0;
    end else begin
      sync_in <= frame_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    frame_number_in <= frame_number;
  end

  // CONTROL REGISTERS
  logic free_run;
  logic [23:0] frame_length;
  logic [23:0] frame_last;                           // frame_length - 1, kept beside it
  logic [23:0] frame_length_written;
  logic control_write;
  logic status_write;
  logic length_write;

  assign control_write = spine_select && spine_write && spine_word == TIME_CONTROL_WORD;
  assign status_write = spine_select && spine_write && spine_word == TIME_STATUS_WORD;
  assign length_write = spine_select && spine_write && spine_word == FRAME_LENGTH_WORD;

  always_comb begin
    frame_length_written = frame_length;
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      if (spine_strobe[byte_index]) begin
        frame_length_written[8*byte_index +: 8] = spine_wdata[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_run <= 1'b0;
      frame_length <= FRAME_LENGTH_RESET;
      frame_last <= FRAME_LENGTH_RESET - 24'd1;
    end else begin
      if (control_write && spine_strobe[0]) begin
        free_run <= spine_wdata[0];
      end
      if (length_write) begin
        frame_length <= frame_length_written;
        frame_last <= frame_length_written - 24'd1;
      end
    end
  end

  // ALIGNMENT
  logic started;
  logic [23:0] position;
  logic [15:0] pace;
  logic at_last;
  logic align;
  logic restart;
  logic wrap;

  // Greater or equal, so that a frame length written below the current position
  // wraps at once instead of running on to 2^24.
  assign at_last = position >= frame_last;
  // A frame_sync that falls where the position wraps anyway changes nothing.
  assign align = sync_in && !(started && at_last);
  assign restart = align || (free_run && !started);
  assign wrap = started && at_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      started <= 1'b0;
    end else if (restart) begin
      started <= 1'b1;
    end
  end

  // FRAME POSITION AND PACE
  logic pace_high;

  assign pace_high = pace >= PACE_WRAP;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      position <= '0;
      pace <= '0;
    end else if (restart || wrap) begin
      position <= '0;
      pace <= '0;
    end else if (started) begin
      position <= position + 24'd1;
      if (pace_high) begin
        pace <= pace - PACE_WRAP;
      end else begin
        pace <= pace + PACE_STEP;
      end
    end
  end

  // The tick that a new grid puts right after a tick is dropped, so that no lane
  // reads in two adjacent cycles.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      time_tick <= 1'b0;
    end else begin
      time_tick <= !time_tick && (restart || wrap || (started && pace_high));
    end
  end

  // TIME COUNTER
  // Split in two halves. The carry into the upper half is taken from a flag that is
  // set one cycle ahead, so each half needs only a 16-bit increment.
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic low_at_max;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart) begin
      count_low <= '0;
      count_high <= '0;
      low_at_max <= 1'b0;
    end else if (started) begin
      count_low <= count_low + 16'd1;
      low_at_max <= count_low == 16'hFFFE;
      if (low_at_max) begin
        count_high <= count_high + 16'd1;
      end
    end
  end

  assign time_count = {count_high, count_low};

  // FRAME NUMBER AND SYNC ERRORS
  logic [11:0] local_frame_number;
  logic [15:0] sync_errors;
  logic sync_error;
  logic sync_error_set;
  logic sync_error_clear;

  assign sync_error_set = sync_in && started && !at_last;
  assign sync_error_clear = status_write && spine_strobe[1] && spine_wdata[8];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      local_frame_number <= '0;
      sync_errors <= '0;
      sync_error <= 1'b0;
    end else begin
      if (align) begin
        local_frame_number <= frame_number_in;
      end else if (wrap) begin
        local_frame_number <= local_frame_number + 12'd1;
      end
      if (sync_error_set) begin
        sync_errors <= sync_errors + 16'd1;
      end
      sync_error <= sync_error_set || (sync_error && !sync_error_clear);
    end
  end

  // TIME CAPTURE
  // A read of TIME_COUNT loads the frame number and position of the cycle whose count it returns.
  logic capture_load;
  logic [11:0] capture_frame;
  logic [23:0] capture_position;

  assign capture_load = spine_select && !spine_write && spine_word == TIME_COUNT_WORD;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_frame <= '0;
      capture_position <= '0;
    end else if (capture_load) begin
      capture_frame <= local_frame_number;
      capture_position <= position;
    end
  end

  // READ DATA
  always_ff @(posedge core_clk) begin
    time_rdata <= '0;
    if (spine_select && !spine_write) begin
      case (spine_word)
        TIME_CONTROL_WORD: time_rdata <= {31'h0, free_run};
        TIME_STATUS_WORD: time_rdata <= {23'h0, sync_error, 7'h0, started};
        FRAME_LENGTH_WORD: time_rdata <= {8'h0, frame_length};
        FRAME_NUMBER_WORD: time_rdata <= {20'h0, local_frame_number};
        SYNC_ERRORS_WORD: time_rdata <= {16'h0, sync_errors};
        TIME_COUNT_WORD: time_rdata <= time_count;
        CAPTURE_FRAME_WORD: time_rdata <= {20'h0, capture_frame};
        CAPTURE_POSITION_WORD: time_rdata <= {8'h0, capture_position};
        default: time_rdata <= '0;
      endcase
    end
  end

endmodule
