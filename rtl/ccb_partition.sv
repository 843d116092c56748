// Lane partition: LANES receive lanes with their register slice and port registers.
module ccb_partition
  import ccb_pkg::*;
#(
  parameter int LANES = LANES_PER_PARTITION
) (
  // CLOCK, RESET AND TEST
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  // Scan inputs are stitched by the flow, and test_mode only carries case analysis to the cells.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // LANES FROM THE PHYS
  input  logic [LANES*66-1:0]   lane_rx_block,
  input  logic [LANES-1:0]      lane_rx_valid,
  output logic [LANES-1:0]      lane_slip,

  // FABRIC
  output logic [LANES*66-1:0]   fabric_block,
  output logic [LANES-1:0]      fabric_valid,
  output logic [LANES-1:0]      fabric_start,
  output logic [LANES-1:0]      fabric_filler,

  // REGISTER BUS
  input  logic                  reg_select,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [3:0]            reg_strobe,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ready,

  // TIME BUS
  input  logic [31:0]           time_count,
  input  logic                  time_tick
);

  // CORE RESET
  logic core_reset_port;          // reset of everything behind the port registers

  always_ff @(posedge core_clk) begin
    core_reset_port <= core_reset;
  end

  // SCAN
  assign scan_out = 8'd0;

  // REGISTER BUS PORTS
  // Input valids are cleared by the reset pin itself, so a request in the first cycle after reset is kept.
  logic        reg_select_port;
  logic        reg_write_port;
  logic [7:0]  reg_addr_port;
  logic [3:0]  reg_strobe_port;
  logic [31:0] reg_wdata_port;
  logic [31:0] reg_rdata_next;
  logic        reg_ready_next;
  logic [31:0] reg_rdata_port;
  logic        reg_ready_port;

  always_ff @(posedge core_clk) begin
    reg_select_port <= reg_select && !core_reset;
    reg_write_port <= reg_write;
    reg_addr_port <= reg_addr;
    reg_strobe_port <= reg_strobe;
    reg_wdata_port <= reg_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_port) begin
      reg_rdata_port <= 32'd0;
      reg_ready_port <= 1'b0;
    end else begin
      reg_rdata_port <= reg_rdata_next;
      reg_ready_port <= reg_ready_next;
    end
  end

  assign reg_rdata = reg_rdata_port;
  assign reg_ready = reg_ready_port;

  // TIME BUS PORTS
  logic [31:0] time_count_port;
  logic        time_tick_port;
  logic [31:0] time_expected;     // previous time plus one
  logic        time_jump;
  logic        time_started;

  always_ff @(posedge core_clk) begin
    time_count_port <= time_count;
    time_tick_port <= time_tick && !core_reset;
    time_expected <= time_count_port + 32'd1;
  end

  // Any step of the time other than one marks the delay readings that span it.
  assign time_jump = time_count_port != time_expected;

  always_ff @(posedge core_clk) begin
    if (core_reset_port) begin
      time_started <= 1'b0;
    end else if (time_tick_port) begin
      time_started <= 1'b1;
    end
  end

  // LANES
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0][6:0]  lane_fill_target;
  logic [LANES-1:0][7:0]  lane_slip_wait;
  logic [LANES-1:0]       lane_block_lock;
  logic [LANES-1:0]       lane_aligned;
  logic [LANES-1:0]       lane_running;
  logic [LANES-1:0]       lane_slip_request;
  logic [LANES-1:0]       lane_lock_lost;
  logic [LANES-1:0]       lane_misaligned;
  logic [LANES-1:0]       lane_overflow;
  logic [LANES-1:0]       lane_filler_sparse;
  logic [LANES-1:0]       lane_inserted;
  logic [LANES-1:0]       lane_deleted;
  logic [LANES-1:0][7:0]  lane_fill;
  logic [LANES-1:0][7:0]  lane_hyperframe;
  logic [LANES-1:0][31:0] lane_entry_time;
  logic [LANES-1:0][31:0] lane_exit_time;
  logic [LANES-1:0][15:0] lane_delay;
  logic [LANES-1:0][7:0]  lane_exit_fill;
  logic [LANES-1:0][6:0]  lane_reading_count;
  logic [LANES-1:0]       lane_marked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        rx_valid_port;
    logic [65:0] rx_block_port;
    logic        rx_port_clk;
    logic        out_valid;
    logic        out_start;
    logic        out_filler;
    logic [65:0] out_block;
    logic        fabric_port_clk;
    logic [65:0] fabric_block_port;
    logic        fabric_valid_port;
    logic        fabric_start_port;
    logic        fabric_filler_port;
    logic        slip_port;

    // INPUT PORT REGISTERS
    ccb_clock_gate u_rx_port_gate (
      .clk       (core_clk),
      .enable    (lane_rx_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (rx_port_clk)
    );

    always_ff @(posedge rx_port_clk) begin
      rx_block_port <= lane_rx_block[lane*66 +: 66];
    end

    always_ff @(posedge core_clk) begin
      rx_valid_port <= lane_rx_valid[lane] && !core_reset;
    end

    ccb_lane u_lane (
      .clk           (core_clk),
      .reset         (core_reset_port),
      .scan_en       (scan_en),
      .in_valid      (rx_valid_port),
      .in_block      (rx_block_port),
      .slip          (lane_slip_request[lane]),
      .out_valid     (out_valid),
      .out_start     (out_start),
      .out_filler    (out_filler),
      .out_block     (out_block),
      .tick          (time_tick_port),
      .started       (time_started),
      .time_count    (time_count_port),
      .time_jump     (time_jump),
      .enable        (lane_enable[lane]),
      .fill_target   (lane_fill_target[lane]),
      .slip_wait     (lane_slip_wait[lane]),
      .block_lock    (lane_block_lock[lane]),
      .aligned       (lane_aligned[lane]),
      .running       (lane_running[lane]),
      .lock_lost     (lane_lock_lost[lane]),
      .misaligned    (lane_misaligned[lane]),
      .overflow      (lane_overflow[lane]),
      .filler_sparse (lane_filler_sparse[lane]),
      .inserted      (lane_inserted[lane]),
      .deleted       (lane_deleted[lane]),
      .fill          (lane_fill[lane]),
      .hyperframe    (lane_hyperframe[lane]),
      .entry_time    (lane_entry_time[lane]),
      .exit_time     (lane_exit_time[lane]),
      .delay         (lane_delay[lane]),
      .exit_fill     (lane_exit_fill[lane]),
      .reading_count (lane_reading_count[lane]),
      .marked        (lane_marked[lane])
    );

    // OUTPUT PORT REGISTERS
    ccb_clock_gate u_fabric_port_gate (
      .clk       (core_clk),
      .enable    (out_valid),
      .scan_en   (scan_en),
      .gated_clk (fabric_port_clk)
    );

    always_ff @(posedge fabric_port_clk) begin
      fabric_block_port <= out_block;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset_port) begin
        fabric_valid_port <= 1'b0;
        fabric_start_port <= 1'b0;
        fabric_filler_port <= 1'b0;
        slip_port <= 1'b0;
      end else begin
        fabric_valid_port <= out_valid;
        fabric_start_port <= out_start;
        fabric_filler_port <= out_filler;
        slip_port <= lane_slip_request[lane];
      end
    end

    assign fabric_block[lane*66 +: 66] = fabric_block_port;
    assign fabric_valid[lane] = fabric_valid_port;
    assign fabric_start[lane] = fabric_start_port;
    assign fabric_filler[lane] = fabric_filler_port;
    assign lane_slip[lane] = slip_port;
  end

  // REGISTER SLICE
  ccb_partition_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (core_clk),
    .reset         (core_reset_port),
    .scan_en       (scan_en),
    .select        (reg_select_port),
    .write         (reg_write_port),
    .address       (reg_addr_port),
    .strobe        (reg_strobe_port),
    .write_data    (reg_wdata_port),
    .read_data     (reg_rdata_next),
    .ready         (reg_ready_next),
    .enable        (lane_enable),
    .fill_target   (lane_fill_target),
    .slip_wait     (lane_slip_wait),
    .block_lock    (lane_block_lock),
    .aligned       (lane_aligned),
    .running       (lane_running),
    .slip          (lane_slip_request),
    .lock_lost     (lane_lock_lost),
    .misaligned    (lane_misaligned),
    .overflow      (lane_overflow),
    .filler_sparse (lane_filler_sparse),
    .inserted      (lane_inserted),
    .deleted       (lane_deleted),
    .fill          (lane_fill),
    .hyperframe    (lane_hyperframe),
    .entry_time    (lane_entry_time),
    .exit_time     (lane_exit_time),
    .delay         (lane_delay),
    .exit_fill     (lane_exit_fill),
    .reading_count (lane_reading_count),
    .marked        (lane_marked)
  );

endmodule
