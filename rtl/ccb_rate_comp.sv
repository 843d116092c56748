// Read decision of one lane: send, insert or delete on each pace tick.
module ccb_rate_comp (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        tick,
  input  logic [6:0]  fill_target,
  input  logic        active,
  input  logic [7:0]  fill,
  input  logic        empty,
  input  logic        head_filler,
  input  logic        head_start,
  input  logic        next_start,

  input  logic [63:0] read_data,
  input  logic        read_control,
  input  logic        read_filler,

  output logic        read_head,
  output logic        read_next,
  output logic        exit,
  output logic        inserted,
  output logic        deleted,

  output logic        out_valid,
  output logic        out_start,
  output logic        out_filler,
  output logic [65:0] out_block
);

  // TARGET
  logic [7:0] target;
  logic       above_target;
  logic       below_band;

  // A target of 0 counts as 1
  assign target = {1'b0, fill_target[6:1], fill_target[0] || fill_target == 7'd0};
  assign above_target = fill > target;
  assign below_band = {1'b0, fill} + 9'd2 <= {1'b0, target};

  // DECISION
  logic send;
  logic insert;

  assign send = tick && active;
  assign insert = send && (empty || below_band);
  assign read_next = send && head_filler && above_target;
  assign read_head = send && !empty && !below_band && !read_next;
  assign exit = (read_head && head_start) || (read_next && next_start);

  // READ STAGE
  logic sent;
  logic sent_insert;
  logic sent_start;

  assign inserted = sent_insert;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      sent_insert <= 1'b0;
      sent_start <= 1'b0;
      deleted <= 1'b0;
    end else begin
      sent <= send;
      sent_insert <= insert;
      sent_start <= exit;
      deleted <= read_next;
    end
  end

  // READ DATA REGISTER
  // An inserted filler replaces the SRAM data here, ahead of the register.
  logic data_clk;

  ccb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sent),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (sent_insert) begin
      out_block <= {64'h1E, 2'b01};
    end else begin
      out_block <= {read_data, read_control ? 2'b01 : 2'b10};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_filler <= 1'b0;
    end else begin
      out_valid <= sent;
      out_start <= sent_start;
      out_filler <= sent && (sent_insert || read_filler);
    end
  end

endmodule
