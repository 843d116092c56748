// One receive lane: front end, aligner, elastic buffer, compensator and delay monitor.
module ccb_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // RECEIVED BLOCKS
  input  logic        in_valid,
  input  logic [65:0] in_block,
  output logic        slip,

  // FABRIC
  output logic        out_valid,
  output logic        out_start,
  output logic        out_filler,
  output logic [65:0] out_block,

  // TIME
  input  logic        tick,
  input  logic        started,
  input  logic [31:0] time_count,
  input  logic        time_jump,

  // CONTROL
  input  logic        enable,
  input  logic [6:0]  fill_target,
  input  logic [7:0]  slip_wait,

  // STATUS AND EVENTS
  output logic        block_lock,
  output logic        aligned,
  output logic [7:0]  hyperframe,
  output logic        running,
  output logic        lock_lost,
  output logic        misaligned,
  output logic        overflow,
  output logic        filler_sparse,
  output logic        inserted,
  output logic        deleted,
  output logic [7:0]  fill,

  // DELAY READINGS
  output logic [31:0] entry_time,
  output logic [31:0] exit_time,
  output logic [15:0] delay,
  output logic [7:0]  exit_fill,
  output logic [6:0]  reading_count,
  output logic        marked
);

  // FRONT END
  logic        locked_valid;
  logic [1:0]  locked_header;
  logic [63:0] locked_payload;

  ccb_block_lock u_block_lock (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_block    (in_block),
    .slip_wait   (slip_wait),
    .block_lock  (block_lock),
    .slip        (slip),
    .lock_lost   (lock_lost),
    .out_valid   (locked_valid),
    .out_header  (locked_header),
    .out_payload (locked_payload)
  );

  // ALIGNER
  logic        aligned_valid;
  logic        aligned_control;
  logic        aligned_start;
  logic        aligned_filler;
  logic [63:0] aligned_payload;

  ccb_frame_align u_frame_align (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .block_lock    (block_lock),
    .in_valid      (locked_valid),
    .in_header     (locked_header),
    .in_payload    (locked_payload),
    .aligned       (aligned),
    .hyperframe    (hyperframe),
    .misaligned    (misaligned),
    .filler_sparse (filler_sparse),
    .out_valid     (aligned_valid),
    .out_control   (aligned_control),
    .out_start     (aligned_start),
    .out_filler    (aligned_filler),
    .out_payload   (aligned_payload)
  );

  // ELASTIC BUFFER
  logic        read_head;
  logic        read_next;
  logic        active;
  logic        entry;
  logic        empty;
  logic        head_filler;
  logic        head_start;
  logic        next_start;
  logic [63:0] read_data;
  logic        read_control;
  logic        read_filler;

  ccb_elastic_buffer u_buffer (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .aligned      (aligned),
    .started      (started),
    .in_valid     (aligned_valid),
    .in_control   (aligned_control),
    .in_start     (aligned_start),
    .in_filler    (aligned_filler),
    .in_payload   (aligned_payload),
    .read_head    (read_head),
    .read_next    (read_next),
    .running      (running),
    .active       (active),
    .overflow     (overflow),
    .entry        (entry),
    .fill         (fill),
    .empty        (empty),
    .head_filler  (head_filler),
    .head_start   (head_start),
    .next_start   (next_start),
    .read_data    (read_data),
    .read_control (read_control),
    .read_filler  (read_filler)
  );

  // COMPENSATOR
  logic exit;

  ccb_rate_comp u_rate_comp (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tick         (tick),
    .fill_target  (fill_target),
    .active       (active),
    .fill         (fill),
    .empty        (empty),
    .head_filler  (head_filler),
    .head_start   (head_start),
    .next_start   (next_start),
    .read_data    (read_data),
    .read_control (read_control),
    .read_filler  (read_filler),
    .read_head    (read_head),
    .read_next    (read_next),
    .exit         (exit),
    .inserted     (inserted),
    .deleted      (deleted),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_filler   (out_filler),
    .out_block    (out_block)
  );

  // DELAY MONITOR
  ccb_delay_monitor u_delay_monitor (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .time_count    (time_count),
    .time_jump     (time_jump),
    .entry         (entry),
    .exit          (exit),
    .fill          (fill),
    .entry_time    (entry_time),
    .exit_time     (exit_time),
    .delay         (delay),
    .exit_fill     (exit_fill),
    .reading_count (reading_count),
    .marked        (marked)
  );

endmodule
