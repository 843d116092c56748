// APB4 master of the bridge testbench, with its checks of the slave's handshake.
module ccb_tb_apb
  import ccb_tb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HANG_CYCLES = 200;

  // LAST TRANSFER
  int  access_cycles = 0;   // access-phase cycles of the last transfer
  real setup_time = 0.0;    // edge that started the last transfer's setup phase
  bit  aborted = 0;         // last transfer cut by an APB reset
  bit  check_outputs = 0;   // set once the APB reset has acted

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  // TRANSFER
  // Starts with the setup phase on the next rising edge and returns just after the completing edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    read_data = '0;
    error = 0;
    aborted = 0;
    access_cycles = 0;
    @(posedge apb_clk);
    setup_time = $realtime;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'b0000;
    apb_pprot <= 3'b010;
    @(posedge apb_clk);
    apb_penable <= 1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      access_cycles++;
      if (apb_pready) begin
        break;
      end
      if (access_cycles >= HANG_CYCLES) begin
        fail($sformatf("APB %s of 16'h%04h hung for %0d cycles", write ? "write" : "read", address, access_cycles));
        break;
      end
    end
    if (!aborted && apb_pready) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      if ((error || write) && apb_prdata != 0) begin
        fail($sformatf("APB %s of 16'h%04h completed with read data %08h (error %0d)",
                       write ? "write" : "read", address, apb_prdata, error));
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // BACK-TO-BACK TRANSFERS
  // Each setup phase follows the previous transfer's completing edge with no idle cycle.
  task automatic chain(input apb_transfer_t transfers [$], output logic [31:0] read_data [$], output bit errors [$]);
    read_data = {};
    errors = {};
    aborted = 0;
    @(posedge apb_clk);
    foreach (transfers[i]) begin
      setup_time = $realtime;
      access_cycles = 0;
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= transfers[i].write;
      apb_paddr <= transfers[i].address;
      apb_pwdata <= transfers[i].data;
      apb_pstrb <= transfers[i].write ? transfers[i].strobe : 4'b0000;
      apb_pprot <= 3'b010;
      @(posedge apb_clk);
      apb_penable <= 1;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          aborted = 1;
          break;
        end
        access_cycles++;
        if (apb_pready) begin
          break;
        end
        if (access_cycles >= HANG_CYCLES) begin
          fail($sformatf("APB transfer %0d of a chain to 16'h%04h hung", i, transfers[i].address));
          break;
        end
      end
      if (aborted || !apb_pready) begin
        break;
      end
      read_data.push_back(apb_prdata);
      errors.push_back(apb_pslverr);
      if ((apb_pslverr || transfers[i].write) && apb_prdata != 0) begin
        fail($sformatf("APB transfer %0d of a chain to 16'h%04h completed with read data %08h", i,
                       transfers[i].address, apb_prdata));
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] ignored;
    bit error;
    access(1, address, data, strobe, ignored, error);
    if (!aborted && error) begin
      fail($sformatf("write of %08h to 16'h%04h ended with PSLVERR", data, address));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(0, address, '0, 4'h0, data, error);
    if (!aborted && error) begin
      fail($sformatf("read of 16'h%04h ended with PSLVERR", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s at 16'h%04h read %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  // RESET BEHAVIOUR
  // No transfer is accepted while the APB domain is in reset, so PREADY must stay low from the
  // fourth edge of an APB reset (the synchronizer's delay) until the reset input rises.
  // With test_mode set the reset bypasses its synchronizer, so PREADY is low from the second edge.
  int reset_edges = 0;
  bit direct_reset = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      reset_edges++;
      if (reset_edges > (direct_reset ? 1 : 3) && apb_pready !== 1'b0) begin
        fail("apb_pready not low during APB reset");
      end
    end else begin
      reset_edges = 0;
    end
    if (check_outputs && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      fail("apb_pready or apb_pslverr unknown");
    end
    if (apb_rst_n && apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
      fail("apb_prdata unknown in a completing cycle");
    end
  end

endmodule
