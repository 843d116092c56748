// Register, time and reset distribution to the partition rows, and the read return path.
module ccb_reg_bus
  import ccb_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,

  // ISSUED REQUEST
  input  logic                        bus_select,
  input  logic                        bus_write,
  input  logic [3:0]                  bus_target,
  input  logic [7:0]                  bus_word,
  input  logic [3:0]                  bus_strobe,
  input  logic [31:0]                 bus_wdata,
  output logic                        bus_ready,
  output logic [31:0]                 bus_rdata,

  // TIME BASE
  input  logic [31:0]                 time_count,
  input  logic                        time_tick,

  // SPINE REGISTERS
  output logic                        spine_select,
  output logic                        spine_write,
  output logic [7:0]                  spine_word,
  output logic [3:0]                  spine_strobe,
  output logic [31:0]                 spine_wdata,
  input  logic [31:0]                 time_rdata,
  input  logic [31:0]                 phy_rdata,

  // PARTITIONS, INDEX 0 TO 3 WEST, 4 TO 7 EAST
  output logic [PARTITIONS-1:0]       reg_select,
  output logic [3:0]                  reg_write,           // per row from here on
  output logic [3:0][7:0]             reg_addr,
  output logic [3:0][3:0]             reg_strobe,
  output logic [3:0][31:0]            reg_wdata,
  input  logic [PARTITIONS-1:0]       reg_ready,
  input  logic [PARTITIONS-1:0][31:0] reg_rdata,
  output logic [3:0][31:0]            row_time_count,
  output logic [3:0]                  row_time_tick,
  output logic [3:0]                  row_reset
);

  localparam logic [31:0] BRIDGE_ID = {16'h0CCB, 8'h01, 8'(LANES_PER_PARTITION)};

  // SOUTH STATION
  logic [PARTITIONS-1:0] south_select;
  logic south_spine_select;
  logic south_write;
  logic [7:0] south_word;
  logic [3:0] south_strobe;
  logic [31:0] south_wdata;
  logic [31:0] south_time_count;
  logic south_time_tick;
  logic south_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      south_select <= '0;
      south_spine_select <= 1'b0;
      south_time_tick <= 1'b0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        south_select[partition] <= bus_select && bus_target[3] && bus_target[2:0] == 3'(partition);
      end
      south_spine_select <= bus_select && !bus_target[3];
      south_time_tick <= time_tick;
    end
  end

  always_ff @(posedge core_clk) begin
    south_write <= bus_write;
    south_word <= bus_word;
    south_strobe <= bus_strobe;
    south_wdata <= bus_wdata;
    south_time_count <= time_count;
    south_reset <= core_reset;
  end

  // ROW STATIONS
  logic [3:0] row_ready;
  logic [3:0][31:0] row_rdata;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic west_select;
    logic east_select;
    logic write;
    logic [7:0] addr;
    logic [3:0] strobe;
    logic [31:0] wdata;
    logic [31:0] station_time_count;
    logic station_time_tick;
    logic station_reset;
    logic ready;
    logic [31:0] rdata;

    // Outward
    // The four rows hold identical copies, which synthesis would merge into one
    // register far from three of the rows. The keep attribute holds one copy per row.
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (south_reset) begin
        west_select <= 1'b0;
        east_select <= 1'b0;
        station_time_tick <= 1'b0;
      end else begin
        west_select <= south_select[row];
        east_select <= south_select[row + 4];
        station_time_tick <= south_time_tick;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      write <= south_write;
      addr <= south_word;
      strobe <= south_strobe;
      wdata <= south_wdata;
      station_time_count <= south_time_count;
      station_reset <= south_reset;
    end

    // Return
    // Each partition drives zero read data while it is not ready, so the two answers of a row are ORed.
    always_ff @(posedge core_clk) begin
      if (station_reset) begin
        ready <= 1'b0;
      end else begin
        ready <= reg_ready[row] || reg_ready[row + 4];
      end
    end

    always_ff @(posedge core_clk) begin
      rdata <= reg_rdata[row] | reg_rdata[row + 4];
    end

    assign reg_select[row] = west_select;
    assign reg_select[row + 4] = east_select;
    assign reg_write[row] = write;
    assign reg_addr[row] = addr;
    assign reg_strobe[row] = strobe;
    assign reg_wdata[row] = wdata;
    assign row_time_count[row] = station_time_count;
    assign row_time_tick[row] = station_time_tick;
    assign row_reset[row] = station_reset;
    assign row_ready[row] = ready;
    assign row_rdata[row] = rdata;
  end

  // SPINE REGISTERS
  // The spine's own units answer in the cycle after the south station, with zero
  // read data when not read.
  logic spine_ready;
  logic [31:0] id_rdata;

  assign spine_select = south_spine_select;
  assign spine_write = south_write;
  assign spine_word = south_word;
  assign spine_strobe = south_strobe;
  assign spine_wdata = south_wdata;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spine_ready <= 1'b0;
    end else begin
      spine_ready <= south_spine_select;
    end
  end

  always_ff @(posedge core_clk) begin
    if (south_spine_select && !south_write && south_word == 8'h00) begin
      id_rdata <= BRIDGE_ID;
    end else begin
      id_rdata <= '0;
    end
  end

  // SOUTH RETURN STATION
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= spine_ready || (|row_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    bus_rdata <= id_rdata | time_rdata | phy_rdata | row_rdata[0] | row_rdata[1] | row_rdata[2] | row_rdata[3];
  end

endmodule
