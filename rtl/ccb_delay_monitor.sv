// Entry and exit timestamps of the start blocks of one lane.
module ccb_delay_monitor (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [31:0] time_count,
  input  logic        time_jump,
  input  logic        entry,
  input  logic        exit,
  input  logic [7:0]  fill,

  output logic [31:0] entry_time,
  output logic [31:0] exit_time,
  output logic [15:0] delay,
  output logic [7:0]  exit_fill,
  output logic [6:0]  reading_count,
  output logic        marked
);

  // ENTRY
  logic        entry_clk;
  logic [31:0] entry_stamp;
  logic        jump_seen;           // time jump since the entry cycle

  ccb_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_stamp <= time_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      jump_seen <= 1'b0;
    end else if (entry) begin
      jump_seen <= 1'b0;
    end else if (time_jump) begin
      jump_seen <= 1'b1;
    end
  end

  // READINGS
  logic reading_clk;

  ccb_clock_gate u_reading_gate (
    .clk       (clk),
    .enable    (exit || reset),
    .scan_en   (scan_en),
    .gated_clk (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    if (reset) begin
      entry_time <= 32'd0;
      exit_time <= 32'd0;
      delay <= 16'd0;
      exit_fill <= 8'd0;
    end else begin
      entry_time <= entry_stamp;
      exit_time <= time_count;
      delay <= time_count[15:0] - entry_stamp[15:0];
      exit_fill <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading_count <= 7'd0;
      marked <= 1'b0;
    end else if (exit) begin
      reading_count <= reading_count + 7'd1;
      marked <= jump_seen || time_jump;
    end
  end

endmodule
