// PHY enable and ready registers of all lanes.
module ccb_phy_control
  import ccb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,

  // REGISTERS
  input  logic                  spine_select,
  input  logic                  spine_write,
  input  logic [7:0]            spine_word,
  input  logic [3:0]            spine_strobe,
  input  logic [31:0]           spine_wdata,
  output logic [31:0]           phy_rdata,

  // PHYS
  input  logic [LANE_COUNT-1:0] lane_phy_ready,
  output logic [LANE_COUNT-1:0] lane_phy_enable
);

  localparam logic [7:0] PHY_ENABLE_WORD = 8'h80;
  localparam logic [7:0] PHY_READY_WORD = 8'h81;

  // PHY_ENABLE
  logic enable_write;

  assign enable_write = spine_select && spine_write && spine_word == PHY_ENABLE_WORD;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_phy_enable <= '0;
    end else if (enable_write) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (spine_strobe[lane / 8]) begin
          lane_phy_enable[lane] <= spine_wdata[lane];
        end
      end
    end
  end

  // PHY_READY
  logic [LANE_COUNT-1:0] phy_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phy_ready <= '0;
    end else begin
      phy_ready <= lane_phy_ready;
    end
  end

  // READ DATA
  always_ff @(posedge core_clk) begin
    phy_rdata <= '0;
    if (spine_select && !spine_write && spine_word == PHY_ENABLE_WORD) begin
      phy_rdata <= 32'(lane_phy_enable);
    end
    if (spine_select && !spine_write && spine_word == PHY_READY_WORD) begin
      phy_rdata <= 32'(phy_ready);
    end
  end

endmodule
