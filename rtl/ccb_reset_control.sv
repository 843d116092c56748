// Reset synchronizers for both domains and the stretched core reset.
module ccb_reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic core_reset_state,          // stretched core reset, a flop output for the APB domain
  output logic apb_reset
);

  // CORE RESET
  logic core_rst_n_sync;
  logic [5:0] stretch_count;
  logic core_reset_stretched;

  ccb_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_sync)
  );

  // The reset is held for 64 cycles after the synchronized release, so that the
  // APB domain sees it even when the pulse at the port is only three core cycles.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      stretch_count <= '0;
      core_reset_stretched <= 1'b1;
    end else if (core_reset_stretched) begin
      stretch_count <= stretch_count + 6'd1;
      if (stretch_count == 6'd63) begin
        core_reset_stretched <= 1'b0;
      end
    end
  end

  assign core_reset_state = core_reset_stretched;
  assign core_reset = test_mode ? !core_rst_n : core_reset_stretched;

  // APB RESET
  logic apb_rst_n_sync;

  ccb_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .async_in (apb_rst_n),
    .sync_out (apb_rst_n_sync)
  );

  assign apb_reset = test_mode ? !apb_rst_n : !apb_rst_n_sync;

endmodule
