// Four-state reset check: no control output of the bridge is unknown once the resets are released.
`timescale 1ps / 1ps

module ccb_xcheck_tb;

  import ccb_pkg::*;

  localparam int RESET_CORE_CYCLES = 300;
  localparam int CHECK_CORE_CYCLES = 1000;
  localparam int READ_START_APB_CYCLE = 40;
  localparam logic [15:0] BRIDGE_ID_ADDRESS = 16'h0000;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  always begin
    #5000 apb_clk = ~apb_clk;
  end

  // DESIGN
  logic core_rst_n;
  logic apb_rst_n;
  logic [LANE_COUNT*BLOCK_BITS-1:0] lane_rx_block;
  logic [LANE_COUNT-1:0] lane_rx_valid;
  logic [LANE_COUNT-1:0] lane_phy_ready;
  logic [LANE_COUNT-1:0] lane_slip;
  logic [LANE_COUNT-1:0] lane_phy_enable;
  logic [LANE_COUNT*BLOCK_BITS-1:0] fabric_block;
  logic [LANE_COUNT-1:0] fabric_valid;
  logic [LANE_COUNT-1:0] fabric_start;
  logic [LANE_COUNT-1:0] fabric_filler;
  logic frame_sync;
  logic [11:0] frame_number;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  kearsarge_ccb dut (.*);

  // STIMULUS
  // Data inputs stay unknown for the whole run, and the strobes and selects are
  // unknown until the resets rise, so any control path that depends on them shows up.
  logic released = 1'b0;
  logic read_done = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    lane_rx_block = 'x;
    lane_rx_valid = 'x;
    lane_phy_ready = 'x;
    frame_sync = 1'bx;
    frame_number = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;

    // Release away from both clock edges, as the reset inputs are asynchronous.
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #300;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    lane_rx_valid = '0;
    frame_sync = 1'b0;
    apb_psel = 1'b0;
    released = 1'b1;

    // One register read, so that the APB response outputs also toggle.
    repeat (READ_START_APB_CYCLE) @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= BRIDGE_ID_ADDRESS;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    $display("xcheck: BRIDGE_ID read returned %h with pslverr %b", apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'bx;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    read_done = 1'b1;
  end

  // CORE DOMAIN OUTPUTS
  int core_cycle = 0;
  int core_unknowns;

  always @(negedge core_clk) begin
    if (released) begin
      core_unknowns = 0;
      if ($isunknown(fabric_valid)) begin
        $display("xcheck: unknown control output fabric_valid = %b at core cycle %0d after reset", fabric_valid, core_cycle);
        core_unknowns++;
      end
      if ($isunknown(fabric_start)) begin
        $display("xcheck: unknown control output fabric_start = %b at core cycle %0d after reset", fabric_start, core_cycle);
        core_unknowns++;
      end
      if ($isunknown(fabric_filler)) begin
        $display("xcheck: unknown control output fabric_filler = %b at core cycle %0d after reset", fabric_filler, core_cycle);
        core_unknowns++;
      end
      if ($isunknown(lane_slip)) begin
        $display("xcheck: unknown control output lane_slip = %b at core cycle %0d after reset", lane_slip, core_cycle);
        core_unknowns++;
      end
      if ($isunknown(lane_phy_enable)) begin
        $display("xcheck: unknown control output lane_phy_enable = %b at core cycle %0d after reset", lane_phy_enable, core_cycle);
        core_unknowns++;
      end
      if (core_unknowns > 0) begin
        $fatal(1, "xcheck: FAIL");
      end

      core_cycle++;
      if (core_cycle == CHECK_CORE_CYCLES) begin
        if (!read_done) begin
          $fatal(1, "xcheck: FAIL, the register read did not complete within %0d core cycles", CHECK_CORE_CYCLES);
        end
        $display("xcheck: PASS, every control output known for %0d core cycles after reset", CHECK_CORE_CYCLES);
        $finish;
      end
    end
  end

  // APB DOMAIN OUTPUTS
  int apb_cycle = 0;
  int apb_unknowns;

  always @(negedge apb_clk) begin
    if (released) begin
      apb_unknowns = 0;
      if ($isunknown(apb_pready)) begin
        $display("xcheck: unknown control output apb_pready = %b at APB cycle %0d after reset", apb_pready, apb_cycle);
        apb_unknowns++;
      end
      if ($isunknown(apb_pslverr)) begin
        $display("xcheck: unknown control output apb_pslverr = %b at APB cycle %0d after reset", apb_pslverr, apb_cycle);
        apb_unknowns++;
      end
      if ($isunknown(apb_prdata)) begin
        $display("xcheck: unknown control output apb_prdata = %h at APB cycle %0d after reset", apb_prdata, apb_cycle);
        apb_unknowns++;
      end
      if (apb_unknowns > 0) begin
        $fatal(1, "xcheck: FAIL");
      end
      apb_cycle++;
    end
  end

endmodule
