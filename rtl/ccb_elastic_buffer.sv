// Elastic buffer of one lane: payload SRAM, flag array, pointers and run state.
module ccb_elastic_buffer (
  input  logic        clk,
  input  logic        reset,

  input  logic        enable,
  input  logic        aligned,
  input  logic        started,

  input  logic        in_valid,
  input  logic        in_control,
  input  logic        in_start,
  input  logic        in_filler,
  input  logic [63:0] in_payload,

  input  logic        read_head,
  input  logic        read_next,

  output logic        running,
  output logic        active,
  output logic        overflow,
  output logic        entry,
  output logic [7:0]  fill,
  output logic        empty,
  output logic        head_filler,
  output logic        head_start,
  output logic        next_start,

  output logic [63:0] read_data,
  output logic        read_control,
  output logic        read_filler
);

  // POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_one;
  logic [7:0] read_pointer_two;
  logic       full;

  assign read_pointer_one = read_pointer + 8'd1;
  assign read_pointer_two = read_pointer + 8'd2;
  assign fill = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer ^ read_pointer) == 8'h80;

  // RUN STATE
  logic run_allowed;
  logic start;
  logic write;

  assign run_allowed = enable && aligned && started;
  assign start = !running && run_allowed && in_valid && in_start;
  assign active = running && run_allowed && !(in_valid && full);
  assign write = start || (active && in_valid);
  assign entry = write && in_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      overflow <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
    end else begin
      running <= start || active;
      overflow <= running && run_allowed && in_valid && full;
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      // A lane that does not run keeps its buffer empty.
      if (!active) begin
        read_pointer <= write_pointer;
      end else if (read_next) begin
        read_pointer <= read_pointer_two;
      end else if (read_head) begin
        read_pointer <= read_pointer_one;
      end
    end
  end

  // FLAG ARRAY
  logic [127:0] entry_control;
  logic [127:0] entry_start;
  logic [127:0] entry_filler;

  always_ff @(posedge clk) begin
    if (write) begin
      entry_control[write_pointer[6:0]] <= in_control;
      entry_start[write_pointer[6:0]] <= in_start;
      entry_filler[write_pointer[6:0]] <= in_filler;
    end
  end

  assign head_filler = entry_filler[read_pointer[6:0]];
  assign head_start = entry_start[read_pointer[6:0]];
  assign next_start = entry_start[read_pointer_one[6:0]];

  // PAYLOAD SRAM
  logic [6:0] read_address;

  assign read_address = read_next ? read_pointer_one[6:0] : read_pointer[6:0];

  ccb_sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_pointer[6:0]),
    .write_data    (in_payload),
    .read_enable   (read_head || read_next),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // READ FLAGS
  logic [6:0] read_address_last;  // entry read on the last edge

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_last <= 7'd0;
    end else begin
      read_address_last <= read_address;
    end
  end

  assign read_control = entry_control[read_address_last];
  assign read_filler = entry_filler[read_address_last];

endmodule
