// Hyperframe aligner of one lane.
module ccb_frame_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        block_lock,
  input  logic        in_valid,
  input  logic [1:0]  in_header,
  input  logic [63:0] in_payload,

  output logic        aligned,
  output logic [7:0]  hyperframe,        // hyperframe in radio frame, 0 to 149
  output logic        misaligned,
  output logic        filler_sparse,
  output logic        out_valid,
  output logic        out_control,
  output logic        out_start,
  output logic        out_filler,
  output logic [63:0] out_payload
);

  // BLOCK TYPE
  logic control_block;
  logic start_block;
  logic filler_block;

  assign control_block = in_header == 2'b01;
  assign start_block = control_block && in_payload[7:0] == 8'h78;
  assign filler_block = control_block && in_payload[7:0] == 8'h1E;

  // POSITION
  logic [6:0]  block_index;       // block in basic frame, 0 to 95
  logic [7:0]  basic_frame;       // basic frame in hyperframe, 0 to 255
  logic        frame_end;
  logic        block_end;
  logic        hyperframe_end;

  assign block_end = block_index == 7'd95;
  assign frame_end = block_end && basic_frame == 8'd255;
  assign hyperframe_end = hyperframe == 8'd149;

  // ALIGNMENT
  logic pass;
  logic restart;
  logic lost_start;

  assign restart = in_valid && start_block && (!aligned || !frame_end);
  assign lost_start = in_valid && aligned && frame_end && !start_block;
  assign pass = in_valid && (aligned || start_block) && !lost_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      misaligned <= 1'b0;
      block_index <= 7'd0;
      basic_frame <= 8'd0;
      hyperframe <= 8'd0;
    end else begin
      misaligned <= block_lock && aligned && (restart || lost_start);
      if (!block_lock || lost_start) begin
        aligned <= 1'b0;
      end else if (restart) begin
        aligned <= 1'b1;
        block_index <= 7'd0;
        basic_frame <= 8'd0;
        hyperframe <= 8'd0;
      end else if (pass) begin
        block_index <= block_end ? 7'd0 : block_index + 7'd1;
        if (block_end) begin
          basic_frame <= basic_frame + 8'd1;
        end
        if (frame_end) begin
          hyperframe <= hyperframe_end ? 8'd0 : hyperframe + 8'd1;
        end
      end
    end
  end

  // FILLER SPACING
  logic [11:0] sparse_count;      // aligned blocks since the last filler

  always_ff @(posedge clk) begin
    if (reset) begin
      sparse_count <= 12'd0;
      filler_sparse <= 1'b0;
    end else begin
      filler_sparse <= block_lock && pass && aligned && !filler_block && sparse_count == 12'hFFF;
      if (!block_lock || lost_start) begin
        sparse_count <= 12'd0;
      end else if (pass && filler_block) begin
        sparse_count <= 12'd0;
      end else if (pass) begin
        sparse_count <= aligned ? sparse_count + 12'd1 : 12'd1;
      end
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
    out_payload <= in_payload;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_control <= 1'b0;
      out_start <= 1'b0;
      out_filler <= 1'b0;
    end else begin
      out_valid <= block_lock && pass;
      out_control <= block_lock && pass && control_block;
      out_start <= block_lock && pass && start_block;
      out_filler <= block_lock && pass && filler_block;
    end
  end

endmodule
