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
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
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

endmodule
