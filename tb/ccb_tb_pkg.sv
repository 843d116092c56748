// Register map, lane stimulus and failure reporting shared by the bridge testbench.
package ccb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ccb_pkg::*;

  // SPINE REGISTERS
  localparam logic [15:0] BRIDGE_ID_ADDRESS    = 16'h0000;
  localparam logic [15:0] TIME_CONTROL_ADDRESS = 16'h0100;
  localparam logic [15:0] TIME_STATUS_ADDRESS  = 16'h0104;
  localparam logic [15:0] FRAME_LENGTH_ADDRESS = 16'h0108;
  localparam logic [15:0] FRAME_NUMBER_ADDRESS = 16'h010C;
  localparam logic [15:0] SYNC_ERRORS_ADDRESS  = 16'h0110;
  localparam logic [15:0] TIME_COUNT_ADDRESS   = 16'h0114;
  localparam logic [15:0] CAPTURE_FRAME_ADDRESS    = 16'h0118;
  localparam logic [15:0] CAPTURE_POSITION_ADDRESS = 16'h011C;
  localparam logic [15:0] PHY_ENABLE_ADDRESS   = 16'h0200;
  localparam logic [15:0] PHY_READY_ADDRESS    = 16'h0204;

  // LANE REGISTER OFFSETS
  localparam logic [15:0] LANE_CONTROL = 16'h00;
  localparam logic [15:0] LANE_STATUS  = 16'h04;
  localparam logic [15:0] SLIP_COUNT   = 16'h08;
  localparam logic [15:0] FILLER_COUNT = 16'h0C;
  localparam logic [15:0] ERROR_COUNT  = 16'h10;
  localparam logic [15:0] FILL         = 16'h14;
  localparam logic [15:0] ENTRY_TIME   = 16'h18;
  localparam logic [15:0] EXIT_TIME    = 16'h1C;
  localparam logic [15:0] DELAY        = 16'h20;

  localparam int LANE_REGISTERS = 9;

  // RESET VALUES
  localparam logic [31:0] BRIDGE_ID_VALUE     = {16'h0CCB, 8'h01, 8'(LANES_PER_PARTITION)};
  localparam logic [31:0] FRAME_LENGTH_RESET  = 32'd10625000;
  localparam logic [31:0] LANE_CONTROL_RESET  = 32'h0020_0101;
  localparam logic [31:0] LANE_CONTROL_MASK   = 32'h00FF_7F01;

  // LANE FORMAT
  localparam int unsigned HYPERFRAME_BLOCKS = 24576;
  localparam longint unsigned NOMINAL_NUM   = 18432;
  localparam longint unsigned NOMINAL_DEN   = 53125;
  localparam longint unsigned FAST_NUM      = 184338432;
  localparam longint unsigned SLOW_NUM      = 184301568;
  localparam longint unsigned OFFSET_DEN    = 531250000;
  localparam int DECISION_TO_FABRIC         = 5;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } apb_transfer_t;

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_START,
    KIND_FILLER
  } block_kind_t;

  // ADDRESSES
  function automatic logic [15:0] lane_address(int lane, logic [15:0] offset);
    int partition;
    int position;
    partition = lane / LANES_PER_PARTITION;
    position = lane % LANES_PER_PARTITION;
    return 16'h8000 + 16'(partition * 16'h400) + 16'(position * 16'h80) + offset;
  endfunction

  function automatic logic [15:0] lane_register_offset(int index);
    return 16'(index * 4);
  endfunction

  // BLOCK CONTENT
  function automatic block_kind_t block_kind(int unsigned index, int unsigned preamble, int unsigned filler_gap);
    int unsigned position;
    if (index < preamble) begin
      return KIND_DATA;
    end
    position = index - preamble;
    if (position % HYPERFRAME_BLOCKS == 0) begin
      return KIND_START;
    end
    if (position % filler_gap == filler_gap - 1) begin
      return KIND_FILLER;
    end
    return KIND_DATA;
  endfunction

  function automatic logic [63:0] block_payload(block_kind_t kind, int lane, int unsigned index);
    case (kind)
      KIND_START:  return {index, 24'h000000, 8'h78};
      KIND_FILLER: return {index, 24'h000000, 8'h1E};
      default:     return {24'h5A5A5A, 8'(lane), index};
    endcase
  endfunction

  function automatic logic [1:0] block_header(block_kind_t kind);
    return (kind == KIND_DATA) ? 2'b10 : 2'b01;
  endfunction

  // SCRAMBLER
  // The state holds the last 58 scrambled bits, the most recent in bit 0.
  function automatic logic [63:0] scramble(input logic [63:0] payload, inout logic [57:0] state);
    logic [63:0] line;
    logic bit_out;
    for (int i = 0; i < 64; i++) begin
      bit_out = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], bit_out};
      line[i] = bit_out;
    end
    return line;
  endfunction

  // FAILURES
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end else if (error_count == 61) begin
      $display("BENCH FAIL: further failures not printed");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

endpackage
