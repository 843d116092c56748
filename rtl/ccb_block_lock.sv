// Block lock, slip requests and descrambler of one lane.
module ccb_block_lock (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic [7:0]  slip_wait,

  output logic        block_lock,
  output logic        slip,
  output logic        lock_lost,
  output logic        out_valid,
  output logic [1:0]  out_header,
  output logic [63:0] out_payload
);

  // HEADER TEST
  logic       header_valid;
  logic       testing;
  logic [5:0] header_count;       // headers tested in this window
  logic [3:0] invalid_count;      // invalid headers in this window
  logic [7:0] hold_count;         // valid blocks left to skip after a slip

  assign header_valid = in_block[1] ^ in_block[0];
  assign testing = in_valid && hold_count == 8'd0;

  // LOCK STATE MACHINE
  always_ff @(posedge clk) begin
    if (reset) begin
      block_lock <= 1'b0;
      slip <= 1'b0;
      lock_lost <= 1'b0;
      header_count <= 6'd0;
      invalid_count <= 4'd0;
      hold_count <= 8'd0;
    end else begin
      slip <= 1'b0;
      lock_lost <= 1'b0;
      if (in_valid && !testing) begin
        hold_count <= hold_count - 8'd1;
      end
      if (testing && !block_lock) begin
        if (!header_valid) begin
          slip <= 1'b1;
          header_count <= 6'd0;
          hold_count <= slip_wait;
        end else if (header_count == 6'd63) begin
          block_lock <= 1'b1;
          header_count <= 6'd0;
          invalid_count <= 4'd0;
        end else begin
          header_count <= header_count + 6'd1;
        end
      end
      if (testing && block_lock) begin
        if (!header_valid && invalid_count == 4'd15) begin
          block_lock <= 1'b0;
          slip <= 1'b1;
          lock_lost <= 1'b1;
          header_count <= 6'd0;
          invalid_count <= 4'd0;
          hold_count <= slip_wait;
        end else if (header_count == 6'd63) begin
          header_count <= 6'd0;
          invalid_count <= 4'd0;
        end else begin
          header_count <= header_count + 6'd1;
          invalid_count <= invalid_count + {3'd0, !header_valid};
        end
      end
    end
  end

  // DESCRAMBLER
  // Scrambled bits in line order: the 58 bits before this block, then this block's payload.
  logic [57:0]  history;
  logic [121:0] line_bits;
  logic [63:0]  descrambled;

  assign line_bits = {in_block[65:2], history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = line_bits[i + 58] ^ line_bits[i + 19] ^ line_bits[i];
    end
  end

  // OUTPUT STAGE
  logic data_clk;

  ccb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    history <= in_block[65:8];
    out_header <= in_block[1:0];
    out_payload <= descrambled;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && block_lock;
    end
  end

endmodule
