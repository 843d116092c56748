// APB4 slave with the APB half of the register handshake.
module ccb_apb_slave
  import ccb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE
  output logic        request,
  output logic        held_write,
  output logic [3:0]  held_target,        // [3] partition, [2:0] partition index
  output logic [7:0]  held_word,
  output logic [3:0]  held_strobe,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,        // core_clk
  input  logic [31:0] held_rdata,         // core_clk, stable while acknowledge is high
  input  logic        core_reset_state    // core_clk
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_reset_sync;

  ccb_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  ccb_sync u_core_reset_state_sync (
    .clk      (apb_clk),
    .async_in (core_reset_state),
    .sync_out (core_reset_sync)
  );

  // ADDRESS MAP
  logic [9:0] spine_word;
  logic spine_page;
  logic spine_listed;
  logic spine_hit;
  logic partition_hit;
  logic mapped;

  assign spine_word = apb_paddr[11:2];
  assign spine_page = apb_paddr[15:12] == 4'h0;

  always_comb begin
    case (spine_word)
      10'h000: spine_listed = 1'b1;                                           // BRIDGE_ID
      10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045: spine_listed = 1'b1;   // time base
      10'h046, 10'h047: spine_listed = 1'b1;                                  // time capture
      10'h080, 10'h081: spine_listed = 1'b1;                                  // PHY control
      default: spine_listed = 1'b0;
    endcase
  end

  assign spine_hit = spine_page && spine_listed;
  assign partition_hit = apb_paddr[15]
                       && apb_paddr[14:13] == 2'b00
                       && 32'(apb_paddr[9:7]) < LANES_PER_PARTITION
                       && apb_paddr[6:2] <= 5'h08;
  assign mapped = spine_hit || partition_hit;

  // TRANSFER CONTROL
  typedef enum logic [1:0] {
    IDLE,
    CLOSE_WAIT,
    ACKNOWLEDGE_WAIT
  } apb_state_t;

  apb_state_t state;
  logic start;
  logic accept;

  // A transfer is taken in its setup cycle, or in its access cycle when the setup
  // cycle fell in the last cycles of an APB reset. The cycle that completes a
  // transfer is not taken again.
  assign start = apb_psel && !(apb_penable && apb_pready);
  assign accept = state == IDLE && start && mapped && !core_reset_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (state == IDLE) begin
        if (start && (!mapped || core_reset_sync)) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (start && acknowledge_sync) begin
          state <= CLOSE_WAIT;
        end else if (start) begin
          request <= 1'b1;
          state <= ACKNOWLEDGE_WAIT;
        end

      // The previous handshake has not closed yet.
      end else if (state == CLOSE_WAIT) begin
        if (core_reset_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          state <= IDLE;
        end else if (!acknowledge_sync) begin
          request <= 1'b1;
          state <= ACKNOWLEDGE_WAIT;
        end

      // A core reset wins over an acknowledge seen in the same cycle, because the
      // reset undoes a write that has landed.
      end else begin
        if (core_reset_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          request <= 1'b0;
          state <= IDLE;
        end else if (acknowledge_sync) begin
          apb_pready <= 1'b1;
          apb_prdata <= held_write ? 32'h0 : held_rdata;
          request <= 1'b0;
          state <= IDLE;
        end
      end
    end
  end

  // HELD REQUEST
  // Captured when the transfer is taken and stable until the next one, which only
  // raises its request after the acknowledge of this one has fallen.
  always_ff @(posedge apb_clk) begin
    if (accept) begin
      held_write <= apb_pwrite;
      held_target <= {apb_paddr[15], apb_paddr[12:10]};
      held_word <= apb_paddr[9:2];
      held_strobe <= apb_pstrb;
      held_wdata <= apb_pwdata;
    end
  end

endmodule
