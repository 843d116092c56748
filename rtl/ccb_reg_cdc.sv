// Core half of the register handshake: takes the APB request into core_clk and issues it on the register bus.
module ccb_reg_cdc (
  input  logic        core_clk,
  input  logic        core_reset,

  // HANDSHAKE
  input  logic        request,            // apb_clk
  input  logic        held_write,         // apb_clk, stable while request is high
  input  logic [3:0]  held_target,
  input  logic [7:0]  held_word,
  input  logic [3:0]  held_strobe,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] held_rdata,

  // REGISTER BUS
  output logic        bus_select,
  output logic        bus_write,
  output logic [3:0]  bus_target,
  output logic [7:0]  bus_word,
  output logic [3:0]  bus_strobe,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic [31:0] bus_rdata
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  ccb_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // HANDSHAKE STATE
  // After a reset the request is ignored until it has been seen low, so a request
  // that was already high before the reset is never executed.
  typedef enum logic [1:0] {
    LOW_WAIT,
    IDLE,
    BUSY,
    DONE
  } cdc_state_t;

  cdc_state_t state;
  logic abandoned;                        // the request fell while the bus was busy
  logic issue;
  logic complete;

  assign issue = state == IDLE && request_sync;
  assign complete = state == BUSY && bus_ready && !abandoned && request_sync;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= LOW_WAIT;
      abandoned <= 1'b0;
      bus_select <= 1'b0;
    end else begin
      bus_select <= issue;
      case (state)
        LOW_WAIT: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            abandoned <= 1'b0;
            state <= BUSY;
          end
        end

        // A request dropped by an APB reset still finishes on the bus but is not
        // acknowledged. A new request is then taken from IDLE.
        BUSY: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (complete) begin
            state <= DONE;
          end else if (bus_ready) begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ISSUED REQUEST
  always_ff @(posedge core_clk) begin
    if (issue) begin
      bus_write <= held_write;
      bus_target <= held_target;
      bus_word <= held_word;
      bus_strobe <= held_strobe;
      bus_wdata <= held_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  // Neither has a reset, because a core reset in the middle of a handshake must leave
  // the acknowledge and its data for the APB side. The acknowledge falls only when
  // the request has fallen, in reset or not.
  always_ff @(posedge core_clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (complete && !core_reset) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete && !core_reset) begin
      held_rdata <= bus_rdata;
    end
  end

endmodule
