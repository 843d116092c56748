// 32-lane CPRI receive clock-compensation bridge: eight lane partitions around the spine.
module kearsarge_ccb
  import ccb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,

  // LANES
  input  logic [LANE_COUNT*66-1:0]      lane_rx_block,
  input  logic [LANE_COUNT-1:0]         lane_rx_valid,
  input  logic [LANE_COUNT-1:0]         lane_phy_ready,
  output logic [LANE_COUNT-1:0]         lane_slip,
  output logic [LANE_COUNT-1:0]         lane_phy_enable,

  // FABRIC
  output logic [LANE_COUNT*66-1:0]      fabric_block,
  output logic [LANE_COUNT-1:0]         fabric_valid,
  output logic [LANE_COUNT-1:0]         fabric_start,
  output logic [LANE_COUNT-1:0]         fabric_filler,

  // FRAME TIMING
  input  logic                          frame_sync,
  input  logic [11:0]                   frame_number,

  // APB
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [15:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  input  logic [2:0]                    apb_pprot,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // TEST
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_CHAINS-1:0]         scan_in,
  output logic [TOP_CHAINS-1:0]         scan_out
);

endmodule
