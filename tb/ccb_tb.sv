// Self-checking top-level testbench of the clock-compensation bridge.
module ccb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ccb_pkg::*;
  import ccb_tb_pkg::*;

  localparam int LANES = LANE_COUNT;
  localparam int HISTORY = 512;
  localparam int MAX_SYNCS = 16;
  localparam real APB_PERIOD = 10.0;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  real  core_period = 0.941;

  // DUT PORTS
  logic [LANES*66-1:0]    lane_rx_block = '0;
  logic [LANES-1:0]       lane_rx_valid = '0;
  logic [LANES-1:0]       lane_phy_ready = '0;
  logic [LANES-1:0]       lane_slip;
  logic [LANES-1:0]       lane_phy_enable;
  logic [LANES*66-1:0]    fabric_block;
  logic [LANES-1:0]       fabric_valid;
  logic [LANES-1:0]       fabric_start;
  logic [LANES-1:0]       fabric_filler;
  logic                   frame_sync = 0;
  logic [11:0]            frame_number = '0;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [15:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [3:0]             apb_pstrb;
  logic [2:0]             apb_pprot;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 0;
  logic                   test_mode = 0;
  logic [TOP_CHAINS-1:0]  scan_in = '0;
  logic [TOP_CHAINS-1:0]  scan_out;

  kearsarge_ccb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .lane_rx_block   (lane_rx_block),
    .lane_rx_valid   (lane_rx_valid),
    .lane_phy_ready  (lane_phy_ready),
    .lane_slip       (lane_slip),
    .lane_phy_enable (lane_phy_enable),
    .fabric_block    (fabric_block),
    .fabric_valid    (fabric_valid),
    .fabric_start    (fabric_start),
    .fabric_filler   (fabric_filler),
    .frame_sync      (frame_sync),
    .frame_number    (frame_number),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ccb_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CLOCK GENERATION
  // The halves are whole picoseconds so that the period does not drift by rounding.
  string test_name = "";
  int    core_high_ps = 470;
  int    core_low_ps = 471;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    core_high_ps = int'(core_period * 1000.0) / 2;
    core_low_ps = int'(core_period * 1000.0) - core_high_ps;
    #1.0;
    forever begin
      core_clk = 1;
      #(core_high_ps / 1000.0);
      core_clk = 0;
      #(core_low_ps / 1000.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_clk = 1;
      #(APB_PERIOD / 2.0);
      apb_clk = 0;
      #(APB_PERIOD / 2.0);
    end
  end

  // WATCHDOG
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns in run '%s'", watchdog_ns, test_name));
    $display("BENCH FAIL: %0d failures", error_count);
    $finish;
  end

  // LANE STIMULUS STATE
  bit              lane_active       [LANES];
  longint unsigned rate_num          [LANES];
  longint unsigned rate_den          [LANES];
  longint unsigned rate_acc          [LANES];
  longint          valid_from        [LANES];
  int unsigned     preamble          [LANES];
  int unsigned     filler_gap        [LANES];
  int unsigned     next_index        [LANES];   // next block to scramble
  logic [57:0]     scrambler         [LANES];
  logic [65:0]     line_current      [LANES];
  logic [65:0]     line_next         [LANES];
  block_kind_t     kind_current      [LANES];
  block_kind_t     kind_next         [LANES];
  int unsigned     current_index     [LANES];   // block at the PHY's window
  int              bit_offset        [LANES];
  int              slip_latency      [LANES];
  int              slip_countdown    [LANES];
  int              slips_requested   [LANES];
  logic            slip_previous     [LANES];
  int unsigned     error_from        [LANES][4];
  int unsigned     error_to          [LANES][4];
  bit              override_set      [LANES][3];
  int unsigned     override_index    [LANES][3];
  block_kind_t     override_kind     [LANES][3];
  int unsigned     quiet_from        [LANES];   // fillers sent as data blocks from here
  int unsigned     quiet_to          [LANES];
  int unsigned     start_run_from    [LANES];   // every block a start block from here
  int unsigned     start_run_to      [LANES];
  bit              disturb_set       [LANES][2];
  int unsigned     disturb_index     [LANES][2];
  logic [LANES*66-1:0] block_vector = '0;
  logic [LANES-1:0]    valid_vector = '0;

  // BLOCK HISTORY
  longint          sent_cycle        [LANES][HISTORY];
  int unsigned     sent_index        [LANES][HISTORY];
  block_kind_t     sent_kind         [LANES][HISTORY];
  bit              sent_valid        [LANES][HISTORY];

  // FABRIC CHECKER STATE
  bit              synced            [LANES];
  bit              disturbed         [LANES];
  bit              tolerant          [LANES];   // may stop at any time, as after an overflow
  int unsigned     expected_index    [LANES];
  bit              index_seen        [LANES];
  int unsigned     highest_index     [LANES];
  longint          last_output       [LANES];
  longint          outputs_total     [LANES];
  int              inserts_total     [LANES];
  int              deletes_total     [LANES];
  int              window_outputs    [LANES];
  int              window_inserts    [LANES];
  int              window_deletes    [LANES];
  int              worst_latency     [LANES];
  int              best_latency      [LANES];
  longint          first_delete      [LANES];
  longint          stats_from = 0;
  longint          stats_to          [LANES];
  longint          counts_to         [LANES];
  longint          throughput_from = 0;
  longint          throughput_to = 0;
  bit              lockstep_check = 0;
  int unsigned     first_start_out   [LANES];   // start block that began the lane's output
  int              starts_total      [LANES];
  longint          first_slip        [LANES];   // first lane_slip after the last core reset
  int unsigned     last_start_out    [LANES];

  // FRAME SYNC SCHEDULE
  longint          sync_cycle        [MAX_SYNCS];
  logic [11:0]     sync_number       [MAX_SYNCS];
  int              sync_count = 0;
  int              sync_next = 0;
  longint          last_sync = -1000;

  // CYCLE BOOKKEEPING
  longint cycle = -1;                 // number of the core cycle that ends at the current edge
  event   cycle_done;
  logic   core_reset_previous = 0;
  longint reset_fall = 0;
  longint reset_rise = -1000000;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_active[k] = 0;
      rate_num[k] = NOMINAL_NUM;
      rate_den[k] = NOMINAL_DEN;
      rate_acc[k] = 0;
      valid_from[k] = 0;
      preamble[k] = 100;
      filler_gap[k] = 4096;
      next_index[k] = 0;
      scrambler[k] = '1;
      line_current[k] = '0;
      line_next[k] = '0;
      kind_current[k] = KIND_DATA;
      kind_next[k] = KIND_DATA;
      current_index[k] = 0;
      bit_offset[k] = 0;
      slip_latency[k] = 4;
      slip_countdown[k] = -1;
      slips_requested[k] = 0;
      slip_previous[k] = 0;
      for (int i = 0; i < 3; i++) begin
        override_set[k][i] = 0;
        override_index[k][i] = 0;
        override_kind[k][i] = KIND_DATA;
      end
      quiet_from[k] = 0;
      quiet_to[k] = 0;
      start_run_from[k] = 0;
      start_run_to[k] = 0;
      for (int i = 0; i < 4; i++) begin
        error_from[k][i] = 32'hFFFF_FFFF;
        error_to[k][i] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        disturb_set[k][i] = 0;
        disturb_index[k][i] = 0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        sent_cycle[k][i] = 0;
        sent_index[k][i] = 0;
        sent_kind[k][i] = KIND_DATA;
        sent_valid[k][i] = 0;
      end
      synced[k] = 0;
      disturbed[k] = 0;
      tolerant[k] = 0;
      expected_index[k] = 0;
      index_seen[k] = 0;
      highest_index[k] = 0;
      last_output[k] = -1;
      outputs_total[k] = 0;
      inserts_total[k] = 0;
      deletes_total[k] = 0;
      window_outputs[k] = 0;
      window_inserts[k] = 0;
      window_deletes[k] = 0;
      worst_latency[k] = 0;
      best_latency[k] = 1000000;
      first_delete[k] = -1;
      stats_to[k] = 0;
      counts_to[k] = 0;
      lane_case[k] = 0;
      model_valid[k] = 0;
      model_slip_wait[k] = 32;
      first_start_out[k] = 0;
      last_start_out[k] = 0;
      starts_total[k] = 0;
      first_slip[k] = -1;
    end
    for (int i = 0; i < MAX_SYNCS; i++) begin
      sync_cycle[i] = -1;
      sync_number[i] = '0;
    end
  end

  // PHY MODEL
  function automatic void produce(int k, output logic [65:0] line, output block_kind_t kind);
    int unsigned index;
    logic [57:0] state;
    index = next_index[k];
    kind = block_kind(index, preamble[k], filler_gap[k]);
    if (kind == KIND_FILLER && index >= quiet_from[k] && index < quiet_to[k]) begin
      kind = KIND_DATA;
    end
    if (index >= start_run_from[k] && index < start_run_to[k]) begin
      kind = KIND_START;
    end
    for (int i = 0; i < 3; i++) begin
      if (override_set[k][i] && override_index[k][i] == index) begin
        kind = override_kind[k][i];
      end
    end
    state = scrambler[k];
    line = {scramble(block_payload(kind, k, index), state), block_header(kind)};
    scrambler[k] = state;
    next_index[k] = index + 1;
  endfunction

  function automatic void advance(int k);
    logic [65:0] line;
    block_kind_t kind;
    line_current[k] = line_next[k];
    kind_current[k] = kind_next[k];
    current_index[k] = current_index[k] + 1;
    produce(k, line, kind);
    line_next[k] = line;
    kind_next[k] = kind;
  endfunction

  // A slip moves the 66-bit window one bit later in the serial stream, so a full turn skips a block.
  function automatic void apply_slip(int k);
    bit_offset[k] = bit_offset[k] + 1;
    if (bit_offset[k] == 66) begin
      bit_offset[k] = 0;
      advance(k);
    end
  endfunction

  function automatic bit header_error(int k, int unsigned index);
    for (int i = 0; i < 4; i++) begin
      if (index >= error_from[k][i] && index <= error_to[k][i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_lane(int k, longint next_cycle);
    bit valid;
    logic [131:0] pair;
    logic [65:0] line;
    int slot;
    valid = 0;
    if (lane_active[k] && next_cycle >= valid_from[k]) begin
      rate_acc[k] = rate_acc[k] + rate_num[k];
      if (rate_acc[k] >= rate_den[k]) begin
        rate_acc[k] = rate_acc[k] - rate_den[k];
        valid = 1;
      end
    end
    valid_vector[k] = valid;
    if (!valid) begin
      return;
    end
    if (slip_countdown[k] == 0) begin
      apply_slip(k);
      slip_countdown[k] = -1;
    end
    pair = {line_next[k], line_current[k]};
    line = pair[bit_offset[k] +: 66];
    if (header_error(k, current_index[k])) begin
      line[1:0] = current_index[k][0] ? 2'b00 : 2'b11;
    end
    for (int i = 0; i < 2; i++) begin
      if (disturb_set[k][i] && disturb_index[k][i] == current_index[k]) begin
        disturbed[k] = 1;
      end
    end
    model_block(k, line, bit_offset[k] == 0);
    slot = int'(current_index[k] % HISTORY);
    sent_cycle[k][slot] = next_cycle;
    sent_index[k][slot] = current_index[k];
    sent_kind[k][slot] = kind_current[k];
    sent_valid[k][slot] = 1;
    advance(k);
    if (slip_countdown[k] > 0) begin
      slip_countdown[k] = slip_countdown[k] - 1;
    end
    block_vector[k*66 +: 66] = line;
  endfunction

  // FRONT END AND ALIGNER MODEL
  // Runs the lock and alignment rules on every block as driven, so that slip counts, the block
  // that completes lock and the hyperframe counter are known exactly.
  bit          model_valid       [LANES];
  bit          model_lock        [LANES];
  int          model_good        [LANES];   // headers tested in the current run or window
  int          model_invalid     [LANES];   // invalid headers in the current window
  int          model_hold        [LANES];   // blocks left untested after a slip
  int          model_slip_wait   [LANES];
  int          model_slips       [LANES];
  bit          model_lost        [LANES];
  int unsigned model_lock_index  [LANES];   // block that completed the last lock
  bit          model_aligned     [LANES];
  int unsigned model_position    [LANES];   // block in hyperframe
  int          model_hyperframe  [LANES];
  int          model_misaligned  [LANES];
  bit          start_at_lock     [LANES];   // put a start block right after the next lock
  bit          relock_start      [LANES];   // and again after each loss of lock
  int unsigned planned_start     [LANES];

  function automatic void model_reset(int k);
    model_valid[k] = 1;
    model_lock[k] = 0;
    model_good[k] = 0;
    model_invalid[k] = 0;
    model_hold[k] = 0;
    model_slips[k] = 0;
    model_lost[k] = 0;
    model_lock_index[k] = 0;
    model_aligned[k] = 0;
    model_position[k] = 0;
    model_hyperframe[k] = 0;
    model_misaligned[k] = 0;
    start_at_lock[k] = 0;
    relock_start[k] = 0;
    planned_start[k] = 0;
  endfunction

  // The block that completes lock is a start block too, which the aligner must never see.
  function automatic void place_start(int k, int unsigned lock_block);
    override_set[k][1] = 1;
    override_index[k][1] = lock_block;
    override_kind[k][1] = KIND_START;
    preamble[k] = lock_block + 1;
    planned_start[k] = lock_block + 1;
    start_at_lock[k] = 0;
  endfunction

  function automatic void model_block(int k, logic [65:0] line, bit in_place);
    bit header_ok;
    bit passed;
    bit start;
    if (!model_valid[k]) return;
    header_ok = line[1] ^ line[0];
    passed = model_lock[k];

    // FRONT END
    if (model_hold[k] > 0) begin
      model_hold[k]--;
    end else if (!model_lock[k]) begin
      if (!header_ok) begin
        model_slips[k]++;
        model_good[k] = 0;
        model_hold[k] = model_slip_wait[k];
      end else if (model_good[k] == 63) begin
        model_lock[k] = 1;
        model_good[k] = 0;
        model_invalid[k] = 0;
        model_lock_index[k] = current_index[k];
      end else begin
        if (model_good[k] == 0 && in_place && start_at_lock[k]) begin
          place_start(k, current_index[k] + 63);
        end
        model_good[k]++;
      end
    end else if (!header_ok && model_invalid[k] == 15) begin
      model_lock[k] = 0;
      model_lost[k] = 1;
      model_slips[k]++;
      model_good[k] = 0;
      model_invalid[k] = 0;
      model_hold[k] = model_slip_wait[k];
      start_at_lock[k] = relock_start[k];
    end else if (model_good[k] == 63) begin
      model_good[k] = 0;
      model_invalid[k] = 0;
    end else begin
      model_good[k]++;
      if (!header_ok) model_invalid[k]++;
    end

    // ALIGNER
    if (passed) begin
      if (!in_place) begin
        model_valid[k] = 0;
        return;
      end
      start = header_ok && kind_current[k] == KIND_START;
      if (!model_aligned[k]) begin
        if (start) begin
          model_aligned[k] = 1;
          model_position[k] = 0;
          model_hyperframe[k] = 0;
        end
      end else if (model_position[k] == HYPERFRAME_BLOCKS - 1) begin
        if (start) begin
          model_position[k] = 0;
          model_hyperframe[k] = (model_hyperframe[k] == 149) ? 0 : model_hyperframe[k] + 1;
        end else begin
          model_aligned[k] = 0;
          model_misaligned[k]++;
        end
      end else if (start) begin
        model_position[k] = 0;
        model_hyperframe[k] = 0;
        model_misaligned[k]++;
      end else begin
        model_position[k]++;
      end
    end
    if (!model_lock[k]) model_aligned[k] = 0;
  endfunction

  // LANE SET-UP
  task automatic start_lane(int k, longint unsigned num, longint unsigned den, longint unsigned acc0,
                            longint from, int unsigned first_start, int unsigned gap,
                            int slips = 0, int latency = 4);
    logic [65:0] line;
    block_kind_t kind;
    rate_num[k] = num;
    rate_den[k] = den;
    rate_acc[k] = acc0;
    valid_from[k] = from;
    preamble[k] = first_start;
    filler_gap[k] = gap;
    scrambler[k] = '1;
    next_index[k] = 0;
    produce(k, line, kind);
    line_current[k] = line;
    kind_current[k] = kind;
    current_index[k] = 0;
    produce(k, line, kind);
    line_next[k] = line;
    kind_next[k] = kind;
    bit_offset[k] = (66 - slips) % 66;
    slip_latency[k] = latency;
    slip_countdown[k] = -1;
    model_reset(k);
    lane_active[k] = 1;
  endtask

  // The far end begins a new hyperframe structure a few blocks ahead, as after a link restart.
  task automatic restart_hyperframes(int k, int unsigned ahead);
    preamble[k] = next_index[k] + ahead;
  endtask

  task automatic schedule_sync(longint at, logic [11:0] number);
    if (sync_count >= MAX_SYNCS) begin
      fail("frame_sync schedule full");
      return;
    end
    sync_cycle[sync_count] = at;
    sync_number[sync_count] = number;
    sync_count++;
  endtask

  // FABRIC CHECKER
  function automatic void record_output(int k, longint c, bit inserted, bit deleted, int latency, bit has_latency);
    bit in_window;
    bit in_count_window;
    in_window = (c >= stats_from && c < stats_to[k]);
    in_count_window = (c >= stats_from && c < counts_to[k]);
    outputs_total[k]++;
    if (c >= throughput_from && c < throughput_to) begin
      window_outputs[k]++;
    end
    if (inserted) begin
      inserts_total[k]++;
      if (in_count_window) window_inserts[k]++;
    end
    if (deleted) begin
      deletes_total[k]++;
      if (in_count_window) window_deletes[k]++;
      if (first_delete[k] < 0) first_delete[k] = c;
    end
    if (has_latency && in_window) begin
      if (latency > worst_latency[k]) worst_latency[k] = latency;
      if (latency < best_latency[k]) best_latency[k] = latency;
    end
    // A realignment of the time base drops the tick adjacent to the last one, which stretches one gap to 4.
    if (!disturbed[k] && last_output[k] >= 0
        && (c - last_output[k] < 2 || c - last_output[k] > ((c - last_sync < 40) ? 4 : 3))) begin
      fail($sformatf("lane %0d: fabric_valid %0d cycles after the previous one (cycle %0d)", k, c - last_output[k], c));
    end
    last_output[k] = c;
  endfunction

  function automatic void check_block(int k, longint c, logic [65:0] block, logic start, logic filler);
    logic [63:0] payload;
    block_kind_t kind;
    int unsigned index;
    bit has_index;
    bit inserted;
    bit deleted;
    int slot;
    int skipped_slot;
    int latency;
    payload = block[65:2];
    has_index = 0;
    inserted = 0;
    deleted = 0;
    kind = KIND_DATA;
    index = 0;
    latency = 0;

    // DECODE
    if (block[1:0] == 2'b01) begin
      if (payload[7:0] == 8'h78) begin
        kind = KIND_START;
        index = payload[63:32];
        has_index = 1;
      end else if (payload[7:0] == 8'h1E) begin
        kind = KIND_FILLER;
        if (payload[63:8] == 0) begin
          inserted = 1;
        end else begin
          index = payload[63:32];
          has_index = 1;
        end
      end else begin
        fail($sformatf("lane %0d: control block of type %02h at cycle %0d", k, payload[7:0], c));
        return;
      end
      if (payload[31:8] != 0) begin
        fail($sformatf("lane %0d: control block %016h altered at cycle %0d", k, payload, c));
      end
    end else if (block[1:0] == 2'b10) begin
      if (payload[63:40] != 24'h5A5A5A || payload[39:32] != 8'(k)) begin
        fail($sformatf("lane %0d: data block %016h altered or from another lane at cycle %0d", k, payload, c));
        return;
      end
      index = payload[31:0];
      has_index = 1;
    end else begin
      fail($sformatf("lane %0d: fabric header %02b at cycle %0d", k, block[1:0], c));
      return;
    end

    // FLAGS
    if (start !== (kind == KIND_START)) begin
      fail($sformatf("lane %0d: fabric_start %0b for a %s at cycle %0d", k, start, kind.name(), c));
    end
    if (filler !== (kind == KIND_FILLER)) begin
      fail($sformatf("lane %0d: fabric_filler %0b for a %s at cycle %0d", k, filler, kind.name(), c));
    end

    // ORDER
    if (has_index) begin
      slot = int'(index % HISTORY);
      if (!sent_valid[k][slot] || sent_index[k][slot] != index) begin
        fail($sformatf("lane %0d: block %0d at cycle %0d was never sent or is too old", k, index, c));
        return;
      end
      if (sent_kind[k][slot] != kind) begin
        fail($sformatf("lane %0d: block %0d sent as %s came out as %s", k, index, sent_kind[k][slot].name(), kind.name()));
      end
      latency = int'(c - sent_cycle[k][slot]);
      if (index_seen[k] && index <= highest_index[k]) begin
        fail($sformatf("lane %0d: stale or duplicated block %0d at cycle %0d (last %0d)", k, index, c, highest_index[k]));
        return;
      end
      if (kind == KIND_START) begin
        if (!synced[k]) first_start_out[k] = index;
        last_start_out[k] = index;
        starts_total[k]++;
      end
      if (!synced[k]) begin
        if (kind != KIND_START) begin
          fail($sformatf("lane %0d: began with block %0d (%s), not a start block, at cycle %0d", k, index, kind.name(), c));
        end
        synced[k] = 1;
        disturbed[k] = tolerant[k];
        last_output[k] = -1;
      end else if (index == expected_index[k]) begin
        if (kind == KIND_START && disturbed[k]) begin
          disturbed[k] = tolerant[k];
          last_output[k] = -1;
        end
      end else begin
        skipped_slot = int'(expected_index[k] % HISTORY);
        if (index == expected_index[k] + 1 && sent_kind[k][skipped_slot] == KIND_FILLER
            && sent_index[k][skipped_slot] == expected_index[k]) begin
          deleted = 1;
        end else if (disturbed[k] && kind == KIND_START) begin
          disturbed[k] = tolerant[k];
          last_output[k] = -1;
        end else begin
          fail($sformatf("lane %0d: blocks %0d to %0d lost, block %0d at cycle %0d", k, expected_index[k], index - 1, index, c));
        end
      end
      expected_index[k] = index + 1;
      highest_index[k] = index;
      index_seen[k] = 1;
    end
    record_output(k, c, inserted, deleted, latency, has_index);
  endfunction

  // OUTPUT MONITOR
  logic [LANES-1:0] running_mask;

  function automatic void monitor_outputs(longint c);
    bit zero_expected;
    running_mask = '0;
    // Outputs are judged only once the power-on reset has acted.
    if (c < 24) begin
      return;
    end
    if (c >= 40) begin
      if ($isunknown(fabric_valid) || $isunknown(fabric_start) || $isunknown(fabric_filler)
          || $isunknown(lane_slip) || $isunknown(lane_phy_enable)) begin
        fail($sformatf("control output unknown at cycle %0d", c));
      end
    end
    zero_expected = (c >= reset_fall + 24) && (!core_rst_n || (reset_rise > reset_fall && c <= reset_rise + 60));
    if (zero_expected && (fabric_valid != 0 || fabric_start != 0 || fabric_filler != 0 || lane_slip != 0
                          || lane_phy_enable != 0)) begin
      fail($sformatf("lane or fabric control output active during core reset at cycle %0d", c));
    end
    if (((fabric_start | fabric_filler) & ~fabric_valid) != 0) begin
      fail($sformatf("fabric_start or fabric_filler without fabric_valid at cycle %0d", c));
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_slip[k] === 1'b1) begin
        if (slip_previous[k] === 1'b1) begin
          fail($sformatf("lane %0d: lane_slip high for two cycles at cycle %0d", k, c));
        end else begin
          if (first_slip[k] < 0 && reset_rise > reset_fall) first_slip[k] = c;
          slips_requested[k]++;
          if (slip_countdown[k] >= 0) begin
            fail($sformatf("lane %0d: slip requested at cycle %0d while the previous one is pending", k, c));
          end
          if (slip_latency[k] == 0) begin
            apply_slip(k);
          end else begin
            slip_countdown[k] = slip_latency[k];
          end
        end
      end
      slip_previous[k] = lane_slip[k];
      if (fabric_valid[k] === 1'b1) begin
        check_block(k, c, fabric_block[k*66 +: 66], fabric_start[k], fabric_filler[k]);
      end else if (synced[k] && !disturbed[k] && last_output[k] >= 0 && c - last_output[k] > ((c - last_sync < 40) ? 4 : 3)) begin
        fail($sformatf("lane %0d: no block for %0d cycles at cycle %0d", k, c - last_output[k], c));
        disturbed[k] = 1;
      end
      running_mask[k] = synced[k] && !disturbed[k];
    end
    if (lockstep_check && running_mask == '1 && fabric_valid != '0 && fabric_valid != '1) begin
      fail($sformatf("lanes out of step at cycle %0d: fabric_valid %08h", c, fabric_valid));
    end
  endfunction

  // PLAIN HYPERFRAME STREAM
  // One block per cycle on every lane: zero payloads, and a start block every HYPERFRAME_BLOCKS from
  // block 100. A start block after a zero payload descrambles to its own type byte, so the stream
  // needs no scrambler.
  bit     frame_drive = 0;
  longint frame_blocks = 0;

  function automatic void drive_frame();
    logic [65:0] block;
    if (frame_blocks >= 100 && (frame_blocks - 100) % HYPERFRAME_BLOCKS == 0) begin
      block = {64'h78, 2'b01};
    end else begin
      block = {64'h0, 2'b10};
    end
    valid_vector = '1;
    block_vector = {LANES{block}};
    frame_blocks++;
  endfunction

  // CORE RESET BOOKKEEPING
  function automatic void track_core_reset(longint c);
    // Blocks already in the pipeline still leave in order for a few cycles after the fall.
    if (!core_rst_n && core_reset_previous) begin
      reset_fall = c;
      for (int k = 0; k < LANES; k++) begin
        first_slip[k] = -1;
        disturbed[k] = 1;
        last_output[k] = -1;
        model_valid[k] = 0;
        model_slip_wait[k] = 32;
      end
    end
    if (c == reset_fall + 16) begin
      for (int k = 0; k < LANES; k++) begin
        synced[k] = 0;
      end
    end
    if (core_rst_n && !core_reset_previous) begin
      reset_rise = c;
    end
    // Blocks decided before the reset took hold still leave the fabric, so the counts restart later.
    if (c == reset_fall + 20) begin
      for (int k = 0; k < LANES; k++) begin
        inserts_total[k] = 0;
        deletes_total[k] = 0;
        slips_requested[k] = 0;
        first_delete[k] = -1;
      end
    end
    core_reset_previous = core_rst_n;
  endfunction

  // TIME BASE MODEL
  // Used by the capture run only. It follows frame_sync, frame_number and core_rst_n at the ports and
  // the run's own FRAME_LENGTH writes, and keeps time_count, the frame position and the local frame
  // number of every recent cycle, so that a TIME_COUNT read can be placed in the cycle it sampled.
  localparam int TIME_HISTORY = 4096;
  localparam longint RESET_SETTLE = 80;   // core_rst_n rise to the end of the stretched reset, with margin

  typedef enum logic [1:0] {
    EVENT_RESET,
    EVENT_START,
    EVENT_REALIGN,
    EVENT_LENGTH
  } time_event_t;

  bit          time_model_on = 0;
  bit          frame_number_noise = 0;  // frame_number moves in every cycle without frame_sync
  logic [31:0] base_count = '0;         // state of the cycle that runs after the last edge
  logic [23:0] base_position = '0;
  logic [11:0] base_frame = '0;
  logic [23:0] base_length = 24'(FRAME_LENGTH_RESET);
  bit          base_started = 0;
  bit          base_known = 1;
  bit          base_in_reset = 0;
  bit          base_free_run = 0;       // started by free_run in a cycle that the ports do not show
  bit          base_sync_in = 0;
  logic [11:0] base_number_in = '0;

  longint      history_cycle    [TIME_HISTORY];
  bit          history_known    [TIME_HISTORY];
  bit          history_started  [TIME_HISTORY];
  logic [31:0] history_count    [TIME_HISTORY];
  logic [23:0] history_position [TIME_HISTORY];
  logic [11:0] history_frame    [TIME_HISTORY];
  logic [23:0] history_length   [TIME_HISTORY];

  time_event_t event_kind  [$];
  longint      event_cycle [$];   // first cycle in the new state, or the first cycle of a length write
  logic [23:0] event_value [$];   // frame number of an alignment, or the new frame length

  initial begin
    for (int i = 0; i < TIME_HISTORY; i++) history_cycle[i] = -1;
  end

  function automatic longint frame_cycles(logic [23:0] length);
    return (length == 0) ? 64'd16777216 : longint'(length);
  endfunction

  function automatic int history_slot(longint c);
    int slot;
    slot = int'(c % TIME_HISTORY);
    if (c < 0 || history_cycle[slot] != c) return -1;
    return slot;
  endfunction

  function automatic void log_event(time_event_t kind, longint at, logic [23:0] value);
    event_kind.push_back(kind);
    event_cycle.push_back(at);
    event_value.push_back(value);
  endfunction

  // Records the cycle that ends at this edge and works out the next one.
  function automatic void step_time_model(longint c);
    int slot;
    bit at_last;
    if (!time_model_on) return;
    slot = int'(c % TIME_HISTORY);
    history_cycle[slot] = c;
    history_known[slot] = base_known;
    history_started[slot] = base_started;
    history_count[slot] = base_count;
    history_position[slot] = base_position;
    history_frame[slot] = base_frame;
    history_length[slot] = base_length;

    at_last = longint'(base_position) >= frame_cycles(base_length) - 1;
    if (!core_rst_n) begin
      if (!base_in_reset) log_event(EVENT_RESET, c, '0);
      base_in_reset = 1;
      base_known = 0;
      base_started = 0;
      base_count = '0;
      base_position = '0;
      base_frame = '0;
      base_length = 24'(FRAME_LENGTH_RESET);
      base_free_run = 0;
    end else if (base_in_reset) begin
      // The stretched reset ends at a cycle that the ports do not show exactly.
      if (base_sync_in) begin
        fail($sformatf("time capture: frame_sync at cycle %0d, too close to the core reset for the time base model", c - 1));
      end
      if (c >= reset_rise + RESET_SETTLE) begin
        base_in_reset = 0;
        base_known = 1;
      end
    end else if (base_free_run) begin
      base_known = 0;
    end else if (base_sync_in && !(base_started && at_last)) begin
      log_event(base_started ? EVENT_REALIGN : EVENT_START, c + 1, 24'(base_number_in));
      base_started = 1;
      base_count = '0;
      base_position = '0;
      base_frame = base_number_in;
    end else if (base_started) begin
      base_count = base_count + 1;
      if (at_last) begin
        base_position = '0;
        base_frame = base_frame + 1;
      end else begin
        base_position = base_position + 1;
      end
    end

    base_sync_in = (frame_sync === 1'b1);
    base_number_in = frame_number;
  endfunction

  // CYCLE LOOP
  always @(posedge core_clk) begin
    cycle++;
    track_core_reset(cycle);
    step_time_model(cycle);
    monitor_outputs(cycle);
    if (sync_next < sync_count && sync_cycle[sync_next] == cycle + 1) begin
      frame_sync <= 1;
      frame_number <= sync_number[sync_next];
      last_sync = cycle + 1;
      sync_next++;
    end else begin
      frame_sync <= 0;
      if (frame_number_noise) frame_number <= frame_number + 12'h3A7;
    end
    if (frame_drive) begin
      drive_frame();
    end else begin
      for (int k = 0; k < LANES; k++) begin
        drive_lane(k, cycle + 1);
      end
    end
    lane_rx_valid <= valid_vector;
    lane_rx_block <= block_vector;
    -> cycle_done;
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(cycle_done);
  endtask

  // REGISTER ACCESS
  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    u_apb.write(address, data, strobe);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what,
                                 logic [31:0] mask = 32'hFFFF_FFFF);
    u_apb.expect_read(address, expected, what, mask);
  endtask

  task automatic expect_lane(int k, logic [15:0] offset, logic [31:0] expected, string what,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    u_apb.expect_read(lane_address(k, offset), expected, $sformatf("lane %0d %s", k, what), mask);
  endtask

  // PHY_ENABLE at the ports and by a read, after a transfer that must have left it.
  task automatic expect_phy_enable(logic [31:0] expected, string what);
    if (lane_phy_enable !== expected) begin
      fail($sformatf("lane_phy_enable %08h %s, expected %08h", lane_phy_enable, what, expected));
    end
    expect_register(PHY_ENABLE_ADDRESS, expected, $sformatf("PHY_ENABLE %s", what));
  endtask

  function automatic apb_transfer_t transfer(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    apb_transfer_t t;
    t.write = write;
    t.address = address;
    t.data = data;
    t.strobe = strobe;
    return t;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  task automatic set_target(int k, int target);
    write_register(lane_address(k, LANE_CONTROL), 32'(target) << 8, 4'b0010);
  endtask

  // FILLER_COUNT must lie between the fabric's counts before and after the read.
  task automatic check_filler_count(int k);
    int inserts_before;
    int deletes_before;
    logic [31:0] data;
    inserts_before = inserts_total[k];
    deletes_before = deletes_total[k];
    read_register(lane_address(k, FILLER_COUNT), data);
    if (int'(data[15:0]) < (inserts_before & 16'hFFFF) || int'(data[15:0]) > (inserts_total[k] & 16'hFFFF)) begin
      fail($sformatf("lane %0d: FILLER_COUNT inserts %0d, fabric shows %0d to %0d", k, data[15:0], inserts_before, inserts_total[k]));
    end
    if (int'(data[31:16]) < (deletes_before & 16'hFFFF) || int'(data[31:16]) > (deletes_total[k] & 16'hFFFF)) begin
      fail($sformatf("lane %0d: FILLER_COUNT deletes %0d, fabric shows %0d to %0d", k, data[31:16], deletes_before, deletes_total[k]));
    end
  endtask

  task automatic check_slip_count(int k);
    int earlier;
    logic [31:0] data;
    earlier = slips_requested[k];
    read_register(lane_address(k, SLIP_COUNT), data);
    if (int'(data[15:0]) < earlier || int'(data[15:0]) > slips_requested[k]) begin
      fail($sformatf("lane %0d: SLIP_COUNT %0d, lane_slip pulses %0d to %0d", k, data[15:0], earlier, slips_requested[k]));
    end
  endtask

  task automatic expect_status(int k, logic [31:0] expected, logic [31:0] mask, string what);
    expect_lane(k, LANE_STATUS, expected, what, mask);
  endtask

  task automatic check_running_lanes(string what);
    for (int k = 0; k < LANES; k++) begin
      expect_status(k, 32'h0000_0007, 32'h0000_0F07, what);
      check_filler_count(k);
    end
  endtask

  // COMMON START
  // Cycle numbers count from the start of the bench, and a run's own cycle 0 is chosen after set-up as base.
  longint base = 0;

  task automatic reset_bridge();
    core_rst_n = 0;
    apb_rst_n = 0;
    #(6 * APB_PERIOD + 0.37);
    apb_rst_n = 1;
    #(1.3);
    core_rst_n = 1;
    wait_cycles(220);
    u_apb.check_outputs = 1;
  endtask

  task automatic start_all_lanes(longint unsigned num, longint unsigned den, longint from, int unsigned first_start,
                                 int unsigned gap);
    for (int k = 0; k < LANES; k++) begin
      start_lane(k, num, den, 0, from, first_start, gap);
    end
  endtask

  task automatic expect_all_synced(string what);
    for (int k = 0; k < LANES; k++) begin
      if (!synced[k] || disturbed[k]) begin
        fail($sformatf("lane %0d not running in order %s", k, what));
      end
    end
  endtask

  // WORKLOAD
  localparam longint PACE_PERIOD = 53125;

  task automatic run_workload();
    int slowest;
    int worst;
    int spread_high;
    int spread_low;
    watchdog_ns = 70000.0;
    for (int k = 0; k < LANES; k++) begin
      set_target(k, 1);
    end
    base = cycle + 10;
    start_all_lanes(NOMINAL_NUM, NOMINAL_DEN, base, 100, 4096);
    schedule_sync(base + 2, 12'd0);
    set_windows(base, base + 1000 + PACE_PERIOD + 40);
    throughput_from = base + 1000;
    throughput_to = base + 1000 + PACE_PERIOD;
    wait_until(base + 1000);
    expect_all_synced("at the start of the measurement");
    lockstep_check = 1;
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    check_running_lanes("during the workload");
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, ERROR_COUNT, 0, "ERROR_COUNT");
      check_slip_count(k);
    end
    wait_until(base + 1000 + PACE_PERIOD + 40);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    expect_all_synced("at the end of the workload");

    // FIGURES
    slowest = window_outputs[0];
    worst = 0;
    spread_high = 0;
    spread_low = 1000000;
    for (int k = 0; k < LANES; k++) begin
      if (window_outputs[k] < slowest) slowest = window_outputs[k];
      if (window_outputs[k] != 18432) begin
        fail($sformatf("lane %0d: %0d blocks in one pace period, expected 18432", k, window_outputs[k]));
      end
      if (worst_latency[k] > worst) worst = worst_latency[k];
      if (worst_latency[k] > spread_high) spread_high = worst_latency[k];
      if (worst_latency[k] < spread_low) spread_low = worst_latency[k];
      if (worst_latency[k] > 15) begin
        fail($sformatf("lane %0d: worst latency %0d cycles", k, worst_latency[k]));
      end
    end
    if (spread_high != spread_low) begin
      fail($sformatf("worst latency differs between lanes: %0d to %0d cycles", spread_low, spread_high));
    end
    $display("FIGURE lane_blocks_per_cycle %0.6f", real'(slowest) / real'(PACE_PERIOD));
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", spread_high - spread_low);
    note($sformatf("best latency of lane 0: %0d cycles", best_latency[0]));
  endtask

  task automatic set_windows(longint from, longint to);
    stats_from = from;
    for (int k = 0; k < LANES; k++) begin
      stats_to[k] = to;
      counts_to[k] = to;
    end
  endtask

  // RATE OFFSETS
  task automatic run_ppm();
    longint run_end;
    longint settle;
    longint latest_delete;
    int worst;
    watchdog_ns = 80000.0;
    base = cycle + 10;
    for (int k = 0; k < LANES; k++) begin
      start_lane(k, (k % 2 == 0) ? FAST_NUM : SLOW_NUM, OFFSET_DEN,
                 1 + (longint'(k) * 64'd16611917 + 64'd7777) % OFFSET_DEN, base, 100, 4096);
    end
    schedule_sync(base + 2, 12'd0);
    settle = base + 3000;
    run_end = base + 48000;
    set_windows(base, run_end);
    wait_until(settle);
    for (int k = 0; k < LANES; k++) begin
      window_inserts[k] = 0;
    end
    wait_until(run_end);
    expect_all_synced("at the end of the offset run");
    for (int k = 0; k < LANES; k++) begin
      if (worst_latency[k] > 15) begin
        fail($sformatf("lane %0d at %s100 ppm: worst latency %0d cycles", k, (k % 2 == 0) ? "+" : "-", worst_latency[k]));
      end
      if (k % 2 == 0 && deletes_total[k] == 0) begin
        fail($sformatf("lane %0d at +100 ppm deleted no filler", k));
      end
      if (k % 2 == 1 && window_inserts[k] == 0) begin
        fail($sformatf("lane %0d at -100 ppm inserted no filler after settling", k));
      end
      check_filler_count(k);
    end
    latest_delete = 0;
    worst = 0;
    for (int k = 0; k < LANES; k++) begin
      if (k % 2 == 0 && first_delete[k] - base > latest_delete) latest_delete = first_delete[k] - base;
      if (worst_latency[k] > worst) worst = worst_latency[k];
    end
    note($sformatf("worst latency %0d cycles, last first delete of a fast lane at cycle %0d", worst, latest_delete));
  endtask

  // LOCK, SLIP AND ALIGNMENT
  // Scenario of each lane, spread so that every partition carries several of them.
  typedef enum int {
    LOCK_PLAIN,
    LOCK_SLIPS,
    LOCK_SLOW_PHY,
    LOCK_LOSS,
    LOCK_KEEP,
    LOCK_KEEP_TWICE,
    LOCK_DISPLACED,
    LOCK_MISSING,
    LOCK_SPARSE,
    LOCK_OVERFLOW
  } lock_case_t;

  function automatic lock_case_t lock_case(int k);
    if (k % 4 == 0) return LOCK_SLIPS;
    case (k)
      1, 17: return LOCK_SLOW_PHY;
      2, 19: return LOCK_LOSS;
      6: return LOCK_KEEP;
      22: return LOCK_KEEP_TWICE;
      10, 27: return LOCK_DISPLACED;
      14, 25: return LOCK_MISSING;
      7, 30: return LOCK_SPARSE;
      3, 23: return LOCK_OVERFLOW;
      default: return LOCK_PLAIN;
    endcase
  endfunction

  function automatic int lock_slips(int k);
    case (lock_case(k))
      LOCK_SLIPS: return 1 + (k * 5) % 13;
      LOCK_SLOW_PHY: return (k == 1) ? 3 : 6;
      default: return 0;
    endcase
  endfunction

  // The hyperframe boundary carries a data block, and a start block follows a few blocks later. The
  // aligner's counters stop at the boundary, and the start must align the lane there and then.
  function automatic void lose_start(int k, int unsigned boundary);
    override_set[k][0] = 1;
    override_index[k][0] = boundary;
    override_kind[k][0] = KIND_DATA;
    override_set[k][2] = 1;
    override_index[k][2] = boundary + 64;
    override_kind[k][2] = KIND_START;
    disturb_set[k][0] = 1;
    disturb_index[k][0] = boundary;
  endfunction

  task automatic run_lock();
    int unsigned late_start;
    int unsigned window;
    longint run_end;
    late_start = 1000;
    window = 64 * 6;
    watchdog_ns = 200000.0;
    base = cycle + 10;
    for (int k = 0; k < LANES; k++) begin
      case (lock_case(k))
        LOCK_SLIPS: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, late_start, 4096, lock_slips(k), 4);
          lose_start(k, late_start + HYPERFRAME_BLOCKS);
        end
        LOCK_SLOW_PHY: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, late_start, 4096, lock_slips(k), 20);
          lose_start(k, late_start + HYPERFRAME_BLOCKS);
        end
        LOCK_LOSS: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4096);
          error_from[k][0] = window + 24;
          error_to[k][0] = window + 39;
          disturb_set[k][0] = 1;
          disturb_index[k][0] = window + 24;
        end
        LOCK_KEEP: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4096);
          error_from[k][0] = window + 24;
          error_to[k][0] = window + 38;
        end
        LOCK_KEEP_TWICE: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4096);
          error_from[k][0] = window + 24;
          error_to[k][0] = window + 38;
          error_from[k][1] = window + 64 + 24;
          error_to[k][1] = window + 64 + 38;
        end
        LOCK_DISPLACED: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4096);
          override_set[k][0] = 1;
          override_index[k][0] = 100 + 1000;
          override_kind[k][0] = KIND_START;
          disturb_set[k][0] = 1;
          disturb_index[k][0] = 100 + 1000;
          disturb_set[k][1] = 1;
          disturb_index[k][1] = 100 + HYPERFRAME_BLOCKS;
        end
        LOCK_MISSING: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4096);
          override_set[k][0] = 1;
          override_index[k][0] = 100 + HYPERFRAME_BLOCKS;
          override_kind[k][0] = KIND_DATA;
          disturb_set[k][0] = 1;
          disturb_index[k][0] = 100 + HYPERFRAME_BLOCKS;
        end
        LOCK_SPARSE: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4097);
        end
        // A lane far faster than the pace, with no filler to delete, must overflow.
        LOCK_OVERFLOW: begin
          start_lane(k, 9, 20, 0, base, 100, 1000000);
          tolerant[k] = 1;
          disturbed[k] = 1;
        end
        default: begin
          start_lane(k, NOMINAL_NUM, NOMINAL_DEN, 0, base, 100, 4096);
        end
      endcase
    end
    schedule_sync(base + 2, 12'd0);

    // AFTER LOCK AND HEADER ERRORS
    wait_until(base + 3600);
    for (int k = 0; k < LANES; k++) begin
      case (lock_case(k))
        LOCK_LOSS: begin
          expect_status(k, 32'h0000_0100, 32'h0000_0F05, "after 16 invalid headers");
        end
        LOCK_DISPLACED: begin
          expect_status(k, 32'h0000_0207, 32'h0000_0F07, "after a displaced start block");
          expect_lane(k, ERROR_COUNT, 32'h0001_0000, "ERROR_COUNT after a displaced start block");
        end
        LOCK_OVERFLOW: begin
          expect_status(k, 32'h0000_0403, 32'h0000_0F07, "after filling the buffer");
          expect_lane(k, ERROR_COUNT, 32'h0000_0001, "ERROR_COUNT after filling the buffer");
        end
        default: begin
          expect_status(k, 32'h0000_0007, 32'h0000_0F07, "after lock");
          expect_lane(k, SLIP_COUNT, 32'(lock_slips(k)), "SLIP_COUNT after lock");
        end
      endcase
      check_slip_count(k);
    end
    for (int k = 0; k < LANES; k++) begin
      if (lock_case(k) == LOCK_LOSS && slips_requested[k] == 0) begin
        fail($sformatf("lane %0d: no slip after losing lock", k));
      end
    end

    // STICKY BITS
    // A clear needs the byte strobe of the bit's byte, so the first write must leave the bits set.
    write_register(lane_address(2, LANE_STATUS), 32'h0000_0F00, 4'b0001);
    expect_status(2, 32'h0000_0100, 32'h0000_0F00, "lock_lost after a write without its byte strobe");
    write_register(lane_address(2, LANE_STATUS), 32'h0000_0000, 4'b0010);
    expect_status(2, 32'h0000_0100, 32'h0000_0F00, "lock_lost after writing 0");
    write_register(lane_address(2, LANE_STATUS), 32'h0000_0100, 4'b0010);
    expect_status(2, 32'h0000_0000, 32'h0000_0F00, "lock_lost after writing 1");
    write_register(lane_address(10, LANE_STATUS), 32'h0000_0200, 4'b0010);
    expect_status(10, 32'h0000_0000, 32'h0000_0F00, "misaligned after writing 1");

    // SPARSE FILLERS
    wait_until(base + 100 + 12500);
    for (int k = 0; k < LANES; k++) begin
      if (lock_case(k) == LOCK_SPARSE) begin
        expect_status(k, 32'h0000_0807, 32'h0000_0F07, "with 4096 blocks between fillers");
      end else if (lock_case(k) == LOCK_OVERFLOW) begin
        expect_status(k, 32'h0000_0C03, 32'h0000_0F07, "after filling the buffer with no filler");
      end else if (lock_case(k) != LOCK_LOSS && lock_case(k) != LOCK_DISPLACED) begin
        expect_status(k, 32'h0000_0007, 32'h0000_0F07, "with a filler in every 4096 blocks");
      end
    end
    write_register(lane_address(7, LANE_STATUS), 32'h0000_0800, 4'b0010);
    expect_status(7, 32'h0000_0000, 32'h0000_0800, "filler_sparse after writing 1");

    // MISSING START
    run_end = base + longint'(real'(late_start + HYPERFRAME_BLOCKS + 200) * 53125.0 / 18432.0);
    wait_until(run_end);
    for (int k = 0; k < LANES; k++) begin
      case (lock_case(k))
        LOCK_MISSING: begin
          expect_status(k, 32'h0000_0201, 32'h0000_0F07, "after a missing start block");
          expect_lane(k, ERROR_COUNT, 32'h0001_0000, "ERROR_COUNT after a missing start block");
        end
        LOCK_SLIPS, LOCK_SLOW_PHY: begin
          expect_status(k, 32'h0000_0207, 32'h0000_0F07, "after a missing start block and a start soon after");
          expect_lane(k, ERROR_COUNT, 32'h0001_0000, "ERROR_COUNT after a missing start block and a start soon after");
        end
        LOCK_DISPLACED: begin
          expect_status(k, 32'h0000_0207, 32'h0000_0F07, "after the hyperframe's own start block");
          expect_lane(k, ERROR_COUNT, 32'h0002_0000, "ERROR_COUNT after two misalignments");
        end
        LOCK_LOSS: begin
          expect_status(k, (k == 2) ? 32'h0000_0007 : 32'h0000_0107, 32'h0000_0F07, "after relock");
          expect_lane(k, ERROR_COUNT, 32'h0000_0000, "ERROR_COUNT after relock");
        end
        LOCK_SPARSE: begin
          expect_lane(k, ERROR_COUNT, 32'h0000_0000, "ERROR_COUNT with sparse fillers");
        end
        LOCK_OVERFLOW: begin
          expect_status(k, 32'h0000_0C03, 32'h0000_0F07, "after a second overflow");
          expect_lane(k, ERROR_COUNT, 32'h0000_0002, "ERROR_COUNT after a second overflow");
        end
        default: begin
          expect_status(k, 32'h0000_0007, 32'h0000_0F07, "at the end");
          expect_lane(k, ERROR_COUNT, 32'h0000_0000, "ERROR_COUNT at the end");
        end
      endcase
      check_slip_count(k);
    end
    for (int k = 0; k < LANES; k++) begin
      if (lock_case(k) != LOCK_MISSING && lock_case(k) != LOCK_OVERFLOW && !(synced[k] && !disturbed[k])) begin
        fail($sformatf("lane %0d (%s) not running in order at the end", k, lock_case(k).name()));
      end
    end

    // HYPERFRAME COUNTER
    hyperframe_lanes = 0;
    for (int k = 0; k < LANES; k++) begin
      check_hyperframe(k, "after one hyperframe");
    end
    if (hyperframe_lanes < 16) begin
      fail($sformatf("only %0d lanes past a hyperframe boundary in place", hyperframe_lanes));
    end
    note($sformatf("%0d lanes past a hyperframe boundary in place", hyperframe_lanes));

    reset_between_cases();
    run_lane_errors();
  endtask

  // The counter is checked against the model before and after the read, so a start block that
  // arrives during the read is not a failure.
  int hyperframe_lanes = 0;

  task automatic check_hyperframe(int k, string what);
    int earlier;
    bit known;
    logic [31:0] data;
    earlier = model_hyperframe[k];
    known = model_valid[k] && model_aligned[k];
    read_register(lane_address(k, LANE_STATUS), data);
    if (!known || !model_valid[k] || !model_aligned[k]) return;
    if (int'(data[31:24]) != earlier && int'(data[31:24]) != model_hyperframe[k]) begin
      fail($sformatf("lane %0d: LANE_STATUS hyperframe %0d %s, expected %0d", k, data[31:24], what, model_hyperframe[k]));
    end
    if (data[1] !== 1'b1) begin
      fail($sformatf("lane %0d: not aligned %s", k, what));
    end
    if (model_hyperframe[k] > 0) hyperframe_lanes++;
  endtask

  function automatic void clear_stimulus(int k);
    for (int i = 0; i < 3; i++) override_set[k][i] = 0;
    for (int i = 0; i < 4; i++) begin
      error_from[k][i] = 32'hFFFF_FFFF;
      error_to[k][i] = 0;
    end
    for (int i = 0; i < 2; i++) disturb_set[k][i] = 0;
    quiet_from[k] = 0;
    quiet_to[k] = 0;
    start_run_from[k] = 0;
    start_run_to[k] = 0;
  endfunction

  // LANE ERRORS
  // Every lane runs the same sequence at one block every other cycle, faster than the pace, so that
  // error counters and sticky bits are checked on all lanes at once. Block numbers count from each
  // lane's first block, which all lanes send in the same cycle.
  localparam int unsigned DENSE_END    = 8000;    // a filler in every other block before this one
  localparam int unsigned WINDOWS_FROM = 8700;    // header errors that keep lock
  localparam int unsigned LOSS_BEFORE  = 11800;   // header errors that drop it
  localparam int unsigned DISPLACED_AT = 17800;   // start block off the hyperframe grid
  localparam int unsigned QUIET_END    = 18500;   // fillers again from here
  localparam int unsigned START_RUN    = 132;     // start blocks in a row, more than the buffer holds

  function automatic longint block_cycle(int unsigned index);
    return base + 1 + 2 * longint'(index);
  endfunction

  task automatic run_lane_errors();
    logic [31:0] data;
    int unsigned lock_block;
    int unsigned first_window;
    int unsigned loss_end;
    int unsigned realigned_latest;
    int unsigned run_from [LANES];
    int unsigned run_latest;
    int starts_before [LANES];
    longint outputs_before [LANES];
    base = cycle + 10;
    for (int k = 0; k < LANES; k++) begin
      clear_stimulus(k);
      start_lane(k, 1, 2, 0, base, 32'h7FFF_FFFF, 2, 1 + (k * 7) % 13, 4);
      start_at_lock[k] = 1;
      relock_start[k] = 1;
      quiet_from[k] = DENSE_END;
      quiet_to[k] = QUIET_END;
      override_set[k][2] = 1;
      override_index[k][2] = DISPLACED_AT;
      override_kind[k][2] = KIND_START;
    end
    schedule_sync(base + 2, 12'd0);

    // LOCK
    // The first start block follows the block that completes lock, so a lock even one header early
    // aligns the lane on the start block placed in that block, and counts a misalignment.
    wait_until(block_cycle(900));
    for (int k = 0; k < LANES; k++) begin
      if (!model_valid[k] || !model_lock[k] || planned_start[k] == 0) begin
        fail($sformatf("lane %0d: no lock in the model by block 900", k));
        return;
      end
      lock_block = model_lock_index[k];
      first_window = lock_block + 1 + 64 * ((WINDOWS_FROM - lock_block - 1 + 63) / 64);
      error_from[k][0] = first_window + 20;
      error_to[k][0] = first_window + 34;
      error_from[k][1] = first_window + 64 + 56;
      error_to[k][1] = first_window + 64 + 71;
      error_from[k][2] = first_window + 192 + 49;
      error_to[k][2] = first_window + 192 + 63;
      loss_end = lock_block + 64 * ((LOSS_BEFORE - lock_block) / 64);
      error_from[k][3] = loss_end - 15;
      error_to[k][3] = loss_end;
      if (!synced[k] || first_start_out[k] != planned_start[k]) begin
        fail($sformatf("lane %0d: output began at start block %0d, expected %0d right after lock", k,
                       first_start_out[k], planned_start[k]));
      end
    end

    // DELETES
    // Half of the blocks are fillers, so every block beyond the pace deletes one.
    wait_until(block_cycle(DENSE_END));
    for (int k = 0; k < LANES; k++) begin
      if (!synced[k] || disturbed[k]) fail($sformatf("lane %0d not running in order with dense fillers", k));
      tolerant[k] = 1;
      disturbed[k] = 1;
    end
    for (int k = 0; k < LANES; k++) begin
      write_register(lane_address(k, LANE_CONTROL), 32'h000C_0101);
      model_slip_wait[k] = 12;
    end

    // RELOCK
    wait_until(block_cycle(LOSS_BEFORE + 1300));
    realigned_latest = 0;
    for (int k = 0; k < LANES; k++) begin
      if (!model_valid[k] || !model_lost[k] || !model_lock[k] || planned_start[k] <= LOSS_BEFORE) begin
        fail($sformatf("lane %0d: no loss and relock in the model", k));
        return;
      end
      if (planned_start[k] > realigned_latest) realigned_latest = planned_start[k];
    end
    if (realigned_latest + 4096 + 200 > DISPLACED_AT) begin
      fail($sformatf("relock at block %0d leaves no room for the filler spacing check", realigned_latest));
    end

    // OVERFLOW AFTER RESTART
    // The restarted lane overflows again at once. Fewer than 4096 aligned blocks have passed since it
    // realigned, although the filler gap began well before lock was lost.
    wait_until(block_cycle(realigned_latest + 700));
    for (int k = 0; k < LANES; k++) begin
      outputs_before[k] = outputs_total[k];
    end
    for (int k = 0; k < LANES; k++) begin
      expect_status(k, 32'h0000_0503 | (32'(model_hyperframe[k]) << 24), 32'hFF00_0F07,
                    "after relock and a second overflow");
      if (last_start_out[k] != planned_start[k]) begin
        fail($sformatf("lane %0d: restarted at start block %0d, expected %0d", k, last_start_out[k], planned_start[k]));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (outputs_total[k] != outputs_before[k]) begin
        fail($sformatf("lane %0d: %0d blocks sent after an overflow", k, outputs_total[k] - outputs_before[k]));
      end
    end

    // COUNTERS
    wait_until(block_cycle(QUIET_END + 100));
    for (int k = 0; k < LANES; k++) begin
      if (model_misaligned[k] != 1 || !model_aligned[k]) begin
        fail($sformatf("lane %0d: the model shows %0d misalignments", k, model_misaligned[k]));
      end
      if (deletes_total[k] < 2048) begin
        fail($sformatf("lane %0d: only %0d deletes with dense fillers", k, deletes_total[k]));
      end
      if (last_start_out[k] != DISPLACED_AT) begin
        fail($sformatf("lane %0d: last restart at start block %0d, expected %0d", k, last_start_out[k], DISPLACED_AT));
      end
      expect_status(k, 32'h0000_0F03 | (32'(model_hyperframe[k]) << 24), 32'hFF00_0F07, "with every sticky bit set");
      expect_lane(k, ERROR_COUNT, {16'(model_misaligned[k]), 16'd3}, "ERROR_COUNT after three overflows");
      expect_lane(k, SLIP_COUNT, 32'(model_slips[k]), "SLIP_COUNT after lock, loss and relock");
      if (slips_requested[k] != model_slips[k]) begin
        fail($sformatf("lane %0d: %0d slip pulses, the model requests %0d", k, slips_requested[k], model_slips[k]));
      end
      expect_lane(k, FILLER_COUNT, {16'(deletes_total[k]), 16'(inserts_total[k])}, "FILLER_COUNT of a stopped lane");
      expect_lane(k, FILL, 0, "FILL of a stopped lane");

      // STICKY BITS
      write_register(lane_address(k, LANE_STATUS), 32'h0000_0F00, 4'b1101);
      write_register(lane_address(k, LANE_STATUS), 32'h0000_0500, 4'b0010);
      expect_status(k, 32'h0000_0A03, 32'h0000_0F07, "after clearing lock_lost and overflow");
      write_register(lane_address(k, LANE_STATUS), 32'h0000_0A00, 4'b0010);
      expect_status(k, 32'h0000_0003, 32'h0000_0F07, "after clearing misaligned and filler_sparse");
    end

    // START RUN
    // A row of start blocks longer than the buffer puts a start flag in every entry, and each one must
    // leave with fabric_start. The first restarts the stopped lane and every later one realigns it.
    run_latest = 0;
    for (int k = 0; k < LANES; k++) begin
      run_from[k] = next_index[k] + 40;
      start_run_from[k] = run_from[k];
      start_run_to[k] = run_from[k] + START_RUN;
      starts_before[k] = starts_total[k];
      if (run_from[k] > run_latest) run_latest = run_from[k];
    end
    wait_until(block_cycle(run_latest + START_RUN + 300));
    for (int k = 0; k < LANES; k++) begin
      if (starts_total[k] - starts_before[k] != START_RUN || last_start_out[k] != run_from[k] + START_RUN - 1) begin
        fail($sformatf("lane %0d: %0d of %0d start blocks in a row sent, the last %0d", k,
                       starts_total[k] - starts_before[k], START_RUN, last_start_out[k]));
      end
      if (model_misaligned[k] != 1 + START_RUN) begin
        fail($sformatf("lane %0d: the model shows %0d misalignments after the start run", k, model_misaligned[k]));
      end
      expect_status(k, 32'h0000_0207, 32'h0000_0F07, "after a row of start blocks");
      expect_lane(k, ERROR_COUNT, {16'(model_misaligned[k]), 16'd3}, "ERROR_COUNT after a row of start blocks");
    end
    note($sformatf("lane 0: start at block %0d after lock, %0d slips, %0d deletes, %0d inserts", first_start_out[0],
                   model_slips[0], deletes_total[0], inserts_total[0]));
  endtask

  // CORE RESET
  real core_rise_time = 0.0;

  task automatic pulse_core_reset(real width);
    core_rst_n = 0;
    #(width);
    core_rst_n = 1;
    core_rise_time = $realtime;
  endtask

  real longest_recovery = 0.0;

  // Issues transfers back to back from the next APB edge until one completes without error.
  task automatic await_core_domain(real since, string what);
    logic [31:0] data;
    bit error;
    int attempts;
    real first_ok;
    attempts = 0;
    forever begin
      u_apb.access(0, BRIDGE_ID_ADDRESS, '0, 4'h0, data, error);
      attempts++;
      if (!error) begin
        break;
      end
      if (attempts > 40) begin
        fail($sformatf("core domain still in reset %0d transfers after %s", attempts, what));
        return;
      end
    end
    first_ok = $realtime;
    if (data != BRIDGE_ID_VALUE) begin
      fail($sformatf("BRIDGE_ID read %08h after %s", data, what));
    end
    if (first_ok - since < 64.0 * core_period) begin
      fail($sformatf("transfer completed %0.1f ns after %s, inside the stretched reset", first_ok - since, what));
    end
    // The APB side sees the reset state clear two or three cycles after the stretched reset, and a
    // transfer refused just before that takes three more cycles.
    if (u_apb.setup_time - since > 70.0 * core_period + 6.0 * APB_PERIOD) begin
      fail($sformatf("first transfer without error started %0.1f ns after %s", u_apb.setup_time - since, what));
    end
    if (longest_recovery < u_apb.setup_time - since) longest_recovery = u_apb.setup_time - since;
  endtask

  task automatic restart_traffic(string what);
    for (int k = 0; k < LANES; k++) begin
      restart_hyperframes(k, 150);
    end
    schedule_sync(cycle + 20, 12'd5);
    wait_cycles(900);
    expect_all_synced(what);
  endtask

  task automatic reset_trial(bit write, int offset);
    logic [31:0] data;
    bit error;
    logic [15:0] address;
    address = lane_address(15, LANE_CONTROL);
    if (!write) begin
      write_register(address, 32'h0028_0101);
    end
    fork
      u_apb.access(write, address, 32'h0029_0101, 4'hF, data, error);
      begin
        @(posedge apb_clk);
        #(APB_PERIOD + real'(offset) * core_period + 0.23);
        pulse_core_reset(5.0);
      end
    join
    if (u_apb.aborted) begin
      fail("transfer aborted in a core reset trial");
    end
    if (!write && !error && data != 32'h0028_0101) begin
      fail($sformatf("read with core reset %0d cycles into the transfer returned %08h with OKAY", offset, data));
    end
    if (!write && error && data != 0) begin
      fail($sformatf("read with core reset %0d cycles into the transfer returned %08h with PSLVERR", offset, data));
    end
    wait (core_rst_n === 1'b1);
    await_core_domain(core_rise_time, $sformatf("a core reset %0d cycles into a transfer", offset));
    expect_register(address, LANE_CONTROL_RESET, $sformatf("LANE_CONTROL after core reset %0d cycles into a %s", offset, write ? "write" : "read"));
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    longint earlier;
    longint handshake;
    real rise;
    int errors_seen;
    watchdog_ns = 90000.0;
    base = cycle + 10;
    start_all_lanes(NOMINAL_NUM, NOMINAL_DEN, base, 100, 4096);
    schedule_sync(base + 2, 12'd0);
    wait_until(base + 700);
    expect_all_synced("before the core reset");

    // HANDSHAKE LENGTH
    @(posedge apb_clk);
    earlier = cycle;
    write_register(lane_address(15, LANE_CONTROL), 32'h0028_0101);
    handshake = cycle - earlier;
    expect_lane(15, LANE_CONTROL, 32'h0028_0101, "LANE_CONTROL before reset");
    note($sformatf("lane register write takes %0d core cycles", handshake));

    // SHORT PULSE WHILE A TRANSFER WAITS
    fork
      u_apb.access(1, lane_address(15, LANE_CONTROL), 32'h0029_0101, 4'hF, data, error);
      begin
        @(posedge apb_clk);
        #(APB_PERIOD + 1.5);
        pulse_core_reset(5.0);
      end
    join
    rise = $realtime;
    if (!error) begin
      fail("transfer waiting through a 5 ns core reset ended without PSLVERR");
    end

    // TRANSFERS FROM THE FIRST CYCLE AFTER RELEASE
    wait (core_rst_n === 1'b1);
    rise = $realtime;
    errors_seen = 0;
    forever begin
      u_apb.access(0, lane_address(15, LANE_CONTROL), '0, 4'h0, data, error);
      if (!error) break;
      errors_seen++;
      if (u_apb.access_cycles != 1 && $realtime - rise > 4.0 * APB_PERIOD && $realtime - rise < 60.0) begin
        fail($sformatf("transfer during core reset took %0d access cycles", u_apb.access_cycles));
      end
      if (errors_seen > 40) begin
        fail("core domain never left reset");
        break;
      end
    end
    if (errors_seen == 0) begin
      fail("transfer in the first APB cycle after a core reset completed without PSLVERR");
    end
    if ($realtime - rise < 64.0 * core_period) begin
      fail($sformatf("transfer completed %0.1f ns after core reset release", $realtime - rise));
    end
    if (u_apb.setup_time - rise > 70.0 * core_period + 6.0 * APB_PERIOD) begin
      fail($sformatf("first transfer without error started %0.1f ns after core reset release", u_apb.setup_time - rise));
    end
    if (data != LANE_CONTROL_RESET) begin
      fail($sformatf("LANE_CONTROL read %08h after a core reset", data));
    end
    restart_traffic("after the short core reset");
    check_running_lanes("after the short core reset");

    // STEPPED TRIALS
    for (int offset = -8; offset <= int'(handshake) + 8; offset++) begin
      reset_trial(1, offset);
      reset_trial(0, offset);
    end

    restart_traffic("after the stepped core resets");
    check_running_lanes("after the stepped core resets");
    note($sformatf("first transfer without error started at most %0.1f ns after core reset release", longest_recovery));

    // RESET BEHIND A BACK-TO-BACK TRANSFER
    // The pulse is timed from the first transfer's PREADY, so that the reset state reaches the APB
    // domain while the second transfer waits for the first handshake to close.
    errors_seen = 0;
    for (int offset = 0; offset <= 39; offset += 3) begin
      back_to_back_reset_trial(offset, errors_seen);
    end
    note($sformatf("%0d second transfers of a pair ended with PSLVERR", errors_seen));

    // TEST MODE
    // The internal resets follow the reset ports, so a pulse of a few cycles resets the core at once.
    test_mode = 1;
    write_register(PHY_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    write_register(lane_address(15, LANE_CONTROL), 32'h0027_0101);
    write_register(lane_address(16, LANE_CONTROL), 32'h0026_0301);
    wait_cycles(5);
    if (lane_phy_enable !== '1) begin
      fail($sformatf("lane_phy_enable %08h before the test mode reset", lane_phy_enable));
    end
    pulse_core_reset(5.0 * core_period);
    wait_cycles(12);
    if (lane_phy_enable !== '0 || fabric_valid !== '0) begin
      fail($sformatf("lane_phy_enable %08h, fabric_valid %08h after a test mode core reset", lane_phy_enable, fabric_valid));
    end
    await_any_completion("a test mode core reset");
    expect_register(PHY_ENABLE_ADDRESS, 0, "PHY_ENABLE after a test mode core reset");
    expect_register(TIME_STATUS_ADDRESS, 0, "TIME_STATUS after a test mode core reset");
    expect_lane(15, LANE_CONTROL, LANE_CONTROL_RESET, "LANE_CONTROL after a test mode core reset");
    expect_lane(16, LANE_CONTROL, LANE_CONTROL_RESET, "LANE_CONTROL after a test mode core reset");

    // A core reset whose last transfer before it was a PHY_ENABLE write: PHY_ENABLE and lane_phy_enable
    // stay 0 after the reset until PHY_ENABLE is written again.
    write_register(PHY_ENABLE_ADDRESS, 32'h3C3C_A5A5);
    wait_cycles(5);
    if (lane_phy_enable !== 32'h3C3C_A5A5) begin
      fail($sformatf("lane_phy_enable %08h before a test mode reset after a PHY_ENABLE write", lane_phy_enable));
    end
    pulse_core_reset(5.0 * core_period);
    wait_cycles(12);
    for (int c = 0; c < 100; c++) begin
      if (lane_phy_enable !== '0) begin
        fail($sformatf("lane_phy_enable %08h %0d cycles after a test mode core reset that followed a PHY_ENABLE write",
                       lane_phy_enable, c + 12));
        break;
      end
      wait_cycles(1);
    end
    await_any_completion("a test mode core reset after a PHY_ENABLE write");
    expect_register(PHY_ENABLE_ADDRESS, 0, "PHY_ENABLE after a test mode core reset that followed a PHY_ENABLE write");

    // A write still requested when the short reset ends must not be executed after it.
    for (int offset = 16; offset <= 30; offset += 2) begin
      test_mode_reset_trial(offset);
    end
    restart_traffic("after the test mode core resets");
    check_running_lanes("after the test mode core resets");
    test_mode = 0;
    wait_cycles(200);
    expect_all_synced("after leaving test mode");

    run_lane_release();
  endtask

  // LANE PORTS AFTER RELEASE
  // Every header is invalid and the lanes alternate in phase, so the first slip of a lane after the
  // release shows the first block it took, three cycles before. No lane may take a block inside the
  // stretched reset, and every lane must take the first block it is sent after the reset ends, the
  // same cycle on all lanes as the stations are equal.
  localparam longint SLIP_AFTER_BLOCK = 3;

  task automatic run_lane_release();
    longint first_taken;
    for (int k = 0; k < LANES; k++) lane_active[k] = 0;
    wait_cycles(40);
    clear_checker();
    core_rst_n = 0;
    for (int k = 0; k < LANES; k++) begin
      clear_stimulus(k);
      start_lane(k, 1, 2, k % 2, cycle + 2, 32'h7FFF_FFFF, 1000000);
      error_from[k][0] = 0;
      error_to[k][0] = 32'hFFFF_FFFF;
    end
    wait_cycles(8);
    core_rst_n = 1;
    wait_cycles(150);
    first_taken = -1;
    for (int k = 0; k < LANES; k++) begin
      if (first_slip[k] < 0) begin
        fail($sformatf("lane %0d: no slip within 150 cycles of the core reset's release", k));
      end else if (first_taken < 0 || first_slip[k] - SLIP_AFTER_BLOCK < first_taken) begin
        first_taken = first_slip[k] - SLIP_AFTER_BLOCK;
      end
    end
    if (first_taken < 0) return;
    if (first_taken - reset_rise < 64) begin
      fail($sformatf("a lane took a block %0d cycles after core_rst_n rose, inside the stretched reset", first_taken - reset_rise));
    end
    for (int k = 0; k < LANES; k++) begin
      if (first_slip[k] - SLIP_AFTER_BLOCK > first_taken + 1) begin
        fail($sformatf("lane %0d: first block taken in cycle %0d after the reset, lanes began in cycle %0d", k,
                       first_slip[k] - SLIP_AFTER_BLOCK, first_taken));
      end
    end
    note($sformatf("lanes took their first block %0d cycles after core_rst_n rose", first_taken - reset_rise));
  endtask

  task automatic back_to_back_reset_trial(int offset, inout int errors_seen);
    apb_transfer_t transfers [$];
    logic [31:0] results [$];
    bit errors [$];
    logic [15:0] address;
    address = lane_address(15, LANE_CONTROL);
    transfers.push_back(transfer(1, address, 32'h002A_0101, 4'hF));
    transfers.push_back(transfer(0, address, 0, 0));
    fork
      u_apb.chain(transfers, results, errors);
      begin
        @(posedge apb_pready);
        #(real'(offset) * core_period + 0.23);
        pulse_core_reset(5.0);
      end
    join
    if (results.size() != 2) begin
      fail($sformatf("back-to-back pair with a core reset %0d cycles after PREADY ended early", offset));
    end else begin
      if (errors[0]) begin
        fail($sformatf("first transfer of a pair ended with PSLVERR before the core reset (offset %0d)", offset));
      end
      if (!errors[1] && results[1] != 32'h002A_0101) begin
        fail($sformatf("read after a write, core reset %0d cycles after its PREADY, returned %08h with OKAY", offset, results[1]));
      end
      if (errors[1]) errors_seen++;
    end
    wait (core_rst_n === 1'b1);
    await_core_domain(core_rise_time, $sformatf("a core reset %0d cycles after a back-to-back write", offset));
    expect_register(address, LANE_CONTROL_RESET, $sformatf("LANE_CONTROL after a core reset %0d cycles after a write", offset));
  endtask

  // The core reset state still reaches the APB domain in test mode, and no time is stated for it.
  task automatic await_any_completion(string what);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt <= 40; attempt++) begin
      u_apb.access(0, BRIDGE_ID_ADDRESS, '0, 4'h0, data, error);
      if (!error) begin
        if (data != BRIDGE_ID_VALUE) fail($sformatf("BRIDGE_ID read %08h after %s", data, what));
        return;
      end
    end
    fail($sformatf("core domain still in reset after %s", what));
  endtask

  task automatic test_mode_reset_trial(int offset);
    logic [31:0] data;
    bit error;
    logic [15:0] address;
    address = lane_address(15, LANE_CONTROL);
    fork
      u_apb.access(1, address, 32'h0031_0101, 4'hF, data, error);
      begin
        @(posedge apb_clk);
        #(real'(offset) * core_period + 0.23);
        pulse_core_reset(5.0 * core_period);
      end
    join
    wait (core_rst_n === 1'b1);
    await_any_completion($sformatf("a test mode core reset %0d cycles into a write", offset));
    expect_register(address, LANE_CONTROL_RESET, $sformatf("LANE_CONTROL after a test mode core reset %0d cycles into a write (error %0d)", offset, error));
  endtask

  // APB RESET
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    longint handshake;
    longint earlier;
    logic [31:0] old_value;
    logic [31:0] new_value;
    watchdog_ns = 60000.0;
    write_register(TIME_CONTROL_ADDRESS, 32'h1);
    base = cycle + 10;
    start_all_lanes(NOMINAL_NUM, NOMINAL_DEN, base, 100, 4096);
    wait_until(base + 700);
    expect_all_synced("before the APB resets");
    expect_register(TIME_STATUS_ADDRESS, 32'h1, "TIME_STATUS with free_run", 32'h101);
    lockstep_check = 1;
    write_register(lane_address(31, LANE_CONTROL), 32'h0024_0101);
    @(posedge apb_clk);
    earlier = cycle;
    write_register(lane_address(15, LANE_CONTROL), 32'h0023_0101);
    handshake = cycle - earlier;
    old_value = 32'h0023_0101;

    for (int offset = -4; offset <= int'(handshake) + 8; offset += 3) begin
      new_value = 32'h0030_0101 + (32'(offset + 8) << 16);
      fork
        u_apb.access(1, lane_address(15, LANE_CONTROL), new_value, 4'hF, data, error);
        begin
          @(posedge apb_clk);
          #(APB_PERIOD + real'(offset) * core_period + 0.31);
          apb_rst_n = 0;
          #(4.0 * APB_PERIOD + 2.2);
          apb_rst_n = 1;
        end
      join
      wait (apb_rst_n === 1'b1);
      u_apb.access(0, lane_address(31, LANE_CONTROL), '0, 4'h0, data, error);
      if (error || data != 32'h0024_0101) begin
        fail($sformatf("read in the first cycle after an APB reset %0d cycles into a write: %08h, error %0d", offset, data, error));
      end
      read_register(lane_address(15, LANE_CONTROL), data);
      if (data != old_value && data != new_value) begin
        fail($sformatf("LANE_CONTROL %08h after a write cut by APB reset (old %08h, new %08h)", data, old_value, new_value));
      end
      write_register(lane_address(15, LANE_CONTROL), old_value);
    end
    expect_all_synced("after the APB resets");
    check_running_lanes("after the APB resets");
    expect_register(TIME_CONTROL_ADDRESS, 32'h1, "TIME_CONTROL after APB resets");

    // TEST MODE
    // The APB reset follows its port, so the slave is idle from the first reset edge and takes a
    // transfer in the first cycle after the port rises.
    test_mode = 1;
    u_apb.direct_reset = 1;
    for (int offset = -2; offset <= 40; offset += 6) begin
      fork
        u_apb.access(1, lane_address(15, LANE_CONTROL), 32'h0033_0101, 4'hF, data, error);
        begin
          @(posedge apb_clk);
          #(APB_PERIOD + real'(offset) * core_period + 0.31);
          apb_rst_n = 0;
          #(((offset % 4 == 0) ? 3.0 : 6.0) * APB_PERIOD + 2.2);
          apb_rst_n = 1;
        end
      join
      u_apb.access(0, lane_address(31, LANE_CONTROL), '0, 4'h0, data, error);
      if (error || data != 32'h0024_0101) begin
        fail($sformatf("read in the first cycle after a test mode APB reset %0d cycles into a write: %08h, error %0d", offset, data, error));
      end
      read_register(lane_address(15, LANE_CONTROL), data);
      if (data != old_value && data != 32'h0033_0101) begin
        fail($sformatf("LANE_CONTROL %08h after a write cut by a test mode APB reset", data));
      end
      write_register(lane_address(15, LANE_CONTROL), old_value);
    end
    test_mode = 0;
    u_apb.direct_reset = 0;
    expect_all_synced("after the test mode APB resets");
    check_running_lanes("after the test mode APB resets");
  endtask

  // REGISTERS
  function automatic logic [31:0] lane_reset_value(int index);
    return (index == 0) ? LANE_CONTROL_RESET : 32'h0;
  endfunction

  function automatic logic [31:0] unique_control(int k);
    return {8'hA5, 8'(8'h40 + k), 1'b1, 7'((k * 3 + 1) % 128), 7'h55, 1'(k % 2)};
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    bit error;
    longint earlier;
    longint sync_at;
    longint late_sync_at;
    // The ten spine registers other than PHY_ENABLE, each with data unlike PHY_ENABLE's, and the
    // read-write ones with the values they hold at that point of the run.
    logic [15:0] other_addresses [10] = '{FRAME_LENGTH_ADDRESS, TIME_CONTROL_ADDRESS, TIME_STATUS_ADDRESS,
                                          PHY_READY_ADDRESS, BRIDGE_ID_ADDRESS, FRAME_NUMBER_ADDRESS,
                                          SYNC_ERRORS_ADDRESS, TIME_COUNT_ADDRESS, CAPTURE_FRAME_ADDRESS,
                                          CAPTURE_POSITION_ADDRESS};
    logic [31:0] other_data [10] = '{32'h0012_0000, 32'hFFFF_FFFE, 32'h0000_0000, 32'h0000_0000, 32'h5A5A_00C3,
                                     32'h0F0F_1E1E, 32'h8181_4242, 32'h2424_9999, 32'h6666_0101, 32'h1818_7E7E};
    string other_names [10] = '{"FRAME_LENGTH", "TIME_CONTROL", "TIME_STATUS", "PHY_READY", "BRIDGE_ID",
                                "FRAME_NUMBER", "SYNC_ERRORS", "TIME_COUNT", "CAPTURE_FRAME", "CAPTURE_POSITION"};
    logic [15:0] unmapped [$];
    watchdog_ns = 130000.0;

    // RESET VALUES
    expect_register(BRIDGE_ID_ADDRESS, BRIDGE_ID_VALUE, "BRIDGE_ID");
    expect_register(TIME_CONTROL_ADDRESS, 0, "TIME_CONTROL reset");
    expect_register(TIME_STATUS_ADDRESS, 0, "TIME_STATUS reset");
    expect_register(FRAME_LENGTH_ADDRESS, FRAME_LENGTH_RESET, "FRAME_LENGTH reset");
    expect_register(FRAME_NUMBER_ADDRESS, 0, "FRAME_NUMBER reset");
    expect_register(SYNC_ERRORS_ADDRESS, 0, "SYNC_ERRORS reset");
    expect_register(TIME_COUNT_ADDRESS, 0, "TIME_COUNT before start");
    expect_register(CAPTURE_FRAME_ADDRESS, 0, "CAPTURE_FRAME reset");
    expect_register(CAPTURE_POSITION_ADDRESS, 0, "CAPTURE_POSITION reset");
    expect_register(PHY_ENABLE_ADDRESS, 0, "PHY_ENABLE reset");
    expect_register(PHY_READY_ADDRESS, 0, "PHY_READY reset");
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < LANE_REGISTERS; i++) begin
        expect_lane(k, lane_register_offset(i), lane_reset_value(i), $sformatf("register %02h reset", lane_register_offset(i)));
      end
    end

    // READ-ONLY FIELDS
    write_register(BRIDGE_ID_ADDRESS, 32'hFFFF_FFFF);
    write_register(FRAME_NUMBER_ADDRESS, 32'hFFFF_FFFF);
    write_register(SYNC_ERRORS_ADDRESS, 32'hFFFF_FFFF);
    write_register(TIME_COUNT_ADDRESS, 32'hFFFF_FFFF);
    write_register(CAPTURE_FRAME_ADDRESS, 32'hFFFF_FFFF);
    write_register(CAPTURE_POSITION_ADDRESS, 32'hFFFF_FFFF);
    write_register(PHY_READY_ADDRESS, 32'hFFFF_FFFF);
    write_register(TIME_STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_register(BRIDGE_ID_ADDRESS, BRIDGE_ID_VALUE, "BRIDGE_ID after a write");
    expect_register(FRAME_NUMBER_ADDRESS, 0, "FRAME_NUMBER after a write");
    expect_register(SYNC_ERRORS_ADDRESS, 0, "SYNC_ERRORS after a write");
    expect_register(TIME_COUNT_ADDRESS, 0, "TIME_COUNT after a write");
    expect_register(CAPTURE_FRAME_ADDRESS, 0, "CAPTURE_FRAME after a write");
    expect_register(CAPTURE_POSITION_ADDRESS, 0, "CAPTURE_POSITION after a write");
    expect_register(PHY_READY_ADDRESS, 0, "PHY_READY after a write");
    expect_register(TIME_STATUS_ADDRESS, 0, "TIME_STATUS after a write");
    for (int p = 0; p < PARTITIONS; p++) begin
      int k;
      k = p * LANES_PER_PARTITION + p % LANES_PER_PARTITION;
      for (int i = 1; i < LANE_REGISTERS; i++) begin
        write_register(lane_address(k, lane_register_offset(i)), 32'hFFFF_FFFF);
      end
      for (int i = 1; i < LANE_REGISTERS; i++) begin
        expect_lane(k, lane_register_offset(i), 0, $sformatf("register %02h after a write", lane_register_offset(i)));
      end
    end

    // LANE CONTROL
    for (int k = 0; k < LANES; k++) begin
      write_register(lane_address(k, LANE_CONTROL), unique_control(k));
    end
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_CONTROL, unique_control(k) & LANE_CONTROL_MASK, "LANE_CONTROL after a full write");
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      int k;
      k = p * LANES_PER_PARTITION + (p + 1) % LANES_PER_PARTITION;
      write_register(lane_address(k, LANE_CONTROL), LANE_CONTROL_RESET);
      write_register(lane_address(k, LANE_CONTROL), 32'h2020_2020, 4'b0001);
      expect_lane(k, LANE_CONTROL, 32'h0020_0100, "LANE_CONTROL after a byte 0 write");
      write_register(lane_address(k, LANE_CONTROL), 32'h5A5A_5A5B, 4'b0010);
      expect_lane(k, LANE_CONTROL, 32'h0020_5A00, "LANE_CONTROL after a byte 1 write");
      write_register(lane_address(k, LANE_CONTROL), 32'h5A5A_5A5B, 4'b0100);
      expect_lane(k, LANE_CONTROL, 32'h005A_5A00, "LANE_CONTROL after a byte 2 write");
      write_register(lane_address(k, LANE_CONTROL), 32'hFFFF_FFFF, 4'b1000);
      expect_lane(k, LANE_CONTROL, 32'h005A_5A00, "LANE_CONTROL after a byte 3 write");
      write_register(lane_address(k, LANE_CONTROL), 32'hFFFF_FFFF, 4'b0000);
      expect_lane(k, LANE_CONTROL, 32'h005A_5A00, "LANE_CONTROL after a write without strobes");
      write_register(lane_address(k, LANE_CONTROL), 32'h0000_0001, 4'b0101);
      expect_lane(k, LANE_CONTROL, 32'h0000_5A01, "LANE_CONTROL after a byte 0 and 2 write");
      write_register(lane_address(k, LANE_CONTROL), unique_control(k));
    end

    // SPINE READ-WRITE REGISTERS
    write_register(FRAME_LENGTH_ADDRESS, 32'hFFFF_FFFF);
    expect_register(FRAME_LENGTH_ADDRESS, 32'h00FF_FFFF, "FRAME_LENGTH after all ones");
    write_register(FRAME_LENGTH_ADDRESS, 32'h0012_3456, 4'b0100);
    expect_register(FRAME_LENGTH_ADDRESS, 32'h0012_FFFF, "FRAME_LENGTH after a byte 2 write");
    write_register(FRAME_LENGTH_ADDRESS, 32'h0000_0000, 4'b0011);
    expect_register(FRAME_LENGTH_ADDRESS, 32'h0012_0000, "FRAME_LENGTH after a byte 0 and 1 write");
    write_register(TIME_CONTROL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(TIME_CONTROL_ADDRESS, 0, "TIME_CONTROL after writing all ones but free_run");

    // PHY ENABLE AND READY
    write_register(PHY_ENABLE_ADDRESS, 32'hA5A5_3C3C);
    expect_register(PHY_ENABLE_ADDRESS, 32'hA5A5_3C3C, "PHY_ENABLE");
    if (lane_phy_enable !== 32'hA5A5_3C3C) begin
      fail($sformatf("lane_phy_enable %08h after PHY_ENABLE write", lane_phy_enable));
    end
    write_register(PHY_ENABLE_ADDRESS, 32'hFFFF_FFFF, 4'b0010);
    expect_register(PHY_ENABLE_ADDRESS, 32'hA5A5_FF3C, "PHY_ENABLE after a byte 1 write");
    if (lane_phy_enable !== 32'hA5A5_FF3C) begin
      fail($sformatf("lane_phy_enable %08h after a byte 1 write of PHY_ENABLE", lane_phy_enable));
    end
    lane_phy_ready = 32'h1234_5678;
    wait_cycles(10);
    expect_register(PHY_READY_ADDRESS, 32'h1234_5678, "PHY_READY");
    lane_phy_ready = 32'hEDCB_A987;
    wait_cycles(10);
    expect_register(PHY_READY_ADDRESS, 32'hEDCB_A987, "PHY_READY after a change");

    // PHY_ENABLE KEPT
    // A write to any other register, with every byte strobe set, leaves PHY_ENABLE and lane_phy_enable
    // as they are.
    foreach (other_addresses[i]) begin
      write_register(other_addresses[i], other_data[i]);
      expect_phy_enable(32'hA5A5_FF3C, $sformatf("after a %s write", other_names[i]));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      int k;
      k = p * LANES_PER_PARTITION + (p + 2) % LANES_PER_PARTITION;
      write_register(lane_address(k, LANE_CONTROL), unique_control(k));
      expect_phy_enable(32'hA5A5_FF3C, $sformatf("after a lane %0d LANE_CONTROL write", k));
    end

    // UNMAPPED ADDRESSES
    unmapped = '{16'h0004, 16'h00FC, 16'h0120, 16'h0208, 16'h0FFC, 16'h1000, 16'h4000, 16'h7FFC,
                 16'h8024, 16'h807C, 16'h8000 + 16'h400 * 7 + 16'h180 + 16'h24, 16'h8000 + 16'h400 * 3 + 16'h200,
                 16'h8000 + 16'h400 * 5 + 16'h3FC, 16'hA000, 16'hFFFC};
    foreach (unmapped[i]) begin
      u_apb.access(0, unmapped[i], '0, 4'h0, data, error);
      if (!error) fail($sformatf("read of unmapped 16'h%04h completed without PSLVERR", unmapped[i]));
      u_apb.access(1, unmapped[i], 32'hFFFF_FFFF, 4'hF, data, error);
      if (!error) fail($sformatf("write of unmapped 16'h%04h completed without PSLVERR", unmapped[i]));
    end
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, LANE_CONTROL, unique_control(k) & LANE_CONTROL_MASK, "LANE_CONTROL after unmapped writes");
    end
    expect_register(16'h0003, BRIDGE_ID_VALUE, "BRIDGE_ID at byte address 3");
    expect_register(FRAME_LENGTH_ADDRESS + 16'h2, 32'h0012_0000, "FRAME_LENGTH at byte offset 2");

    // BACK-TO-BACK TRANSFERS
    // Each transfer starts while the previous handshake is still closing, so it must wait for it.
    begin
      apb_transfer_t transfers [$];
      logic [31:0] expected [$];
      bit expect_error [$];
      logic [31:0] control [LANES];
      logic [31:0] results [$];
      bit errors [$];
      logic [31:0] value;
      logic [3:0] strobe;
      int other;
      for (int k = 0; k < LANES; k++) begin
        control[k] = unique_control(k) & LANE_CONTROL_MASK;
      end
      for (int k = 0; k < LANES; k++) begin
        value = {8'h00, 8'(k * 5 + 3), 1'b0, 7'(k + 2), 7'h00, 1'(k % 2 == 0)};
        strobe = (k % 3 == 0) ? 4'b0010 : 4'b1111;
        transfers.push_back(transfer(1, lane_address(k, LANE_CONTROL), value, strobe));
        expected.push_back(0);
        expect_error.push_back(0);
        control[k] = merge_bytes(control[k], value, strobe) & LANE_CONTROL_MASK;
        transfers.push_back(transfer(0, lane_address(k, LANE_CONTROL), 0, 0));
        expected.push_back(control[k]);
        expect_error.push_back(0);
        other = (k + 13) % LANES;
        transfers.push_back(transfer(0, lane_address(other, LANE_CONTROL), 0, 0));
        expected.push_back(control[other]);
        expect_error.push_back(0);
        if (k % 4 == 3) begin
          transfers.push_back(transfer(1, 16'h0120, 32'hFFFF_FFFF, 4'hF));
          expected.push_back(0);
          expect_error.push_back(1);
        end else begin
          transfers.push_back(transfer(0, BRIDGE_ID_ADDRESS, 0, 0));
          expected.push_back(BRIDGE_ID_VALUE);
          expect_error.push_back(0);
        end
      end
      u_apb.chain(transfers, results, errors);
      if (results.size() != transfers.size()) begin
        fail($sformatf("%0d of %0d back-to-back transfers completed", results.size(), transfers.size()));
      end else begin
        foreach (transfers[i]) begin
          if (results[i] != expected[i] || errors[i] != expect_error[i]) begin
            fail($sformatf("back-to-back transfer %0d to 16'h%04h: read %08h error %0d, expected %08h error %0d", i,
                           transfers[i].address, results[i], errors[i], expected[i], expect_error[i]));
          end
        end
      end
      for (int k = 0; k < LANES; k++) begin
        expect_lane(k, LANE_CONTROL, control[k], "LANE_CONTROL after back-to-back transfers");
      end
    end

    // TIME BASE
    write_register(FRAME_LENGTH_ADDRESS, 32'd1000);
    sync_at = cycle + 40;
    schedule_sync(sync_at, 12'h007);
    wait_until(sync_at + 10);
    expect_register(TIME_STATUS_ADDRESS, 32'h1, "TIME_STATUS after frame_sync");
    earlier = cycle;
    read_register(TIME_COUNT_ADDRESS, data);
    if (longint'(data) < earlier - (sync_at + 2) || longint'(data) > cycle - (sync_at + 2)) begin
      fail($sformatf("TIME_COUNT %0d outside %0d to %0d", data, earlier - (sync_at + 2), cycle - (sync_at + 2)));
    end
    wait_until(sync_at + 2 + 2400);
    expect_register(FRAME_NUMBER_ADDRESS, 32'h009, "FRAME_NUMBER after two frames");

    // A frame_sync on the frame boundary changes nothing, one off it realigns and counts.
    schedule_sync(sync_at + 3000, 12'h3F0);
    schedule_sync(sync_at + 4500, 12'h155);
    wait_until(sync_at + 3400);
    expect_register(TIME_STATUS_ADDRESS, 32'h1, "TIME_STATUS after an on-boundary frame_sync");
    expect_register(SYNC_ERRORS_ADDRESS, 0, "SYNC_ERRORS after an on-boundary frame_sync");
    expect_register(FRAME_NUMBER_ADDRESS, 32'h00A, "FRAME_NUMBER after an on-boundary frame_sync");
    wait_until(sync_at + 4500 + 300);
    expect_register(TIME_STATUS_ADDRESS, 32'h101, "TIME_STATUS after an off-boundary frame_sync");
    expect_register(SYNC_ERRORS_ADDRESS, 1, "SYNC_ERRORS after an off-boundary frame_sync");
    expect_register(FRAME_NUMBER_ADDRESS, 32'h155, "FRAME_NUMBER after realignment");
    earlier = cycle;
    read_register(TIME_COUNT_ADDRESS, data);
    if (longint'(data) < earlier - (sync_at + 4502) || longint'(data) > cycle - (sync_at + 4502)) begin
      fail($sformatf("TIME_COUNT %0d after realignment outside %0d to %0d", data, earlier - (sync_at + 4502), cycle - (sync_at + 4502)));
    end
    // Writes to other spine registers with bit 8 and the strobe of byte 1 set leave sync_error.
    write_register(PHY_ENABLE_ADDRESS, 32'hA5A5_FF3C);
    expect_register(TIME_STATUS_ADDRESS, 32'h101, "sync_error after a PHY_ENABLE write with bit 8 set");
    write_register(TIME_CONTROL_ADDRESS, 32'h0000_0100);
    expect_register(TIME_STATUS_ADDRESS, 32'h101, "sync_error after a TIME_CONTROL write with bit 8 set");
    write_register(TIME_STATUS_ADDRESS, 32'h0000_0100, 4'b0001);
    expect_register(TIME_STATUS_ADDRESS, 32'h101, "sync_error after a write without its byte strobe");
    write_register(TIME_STATUS_ADDRESS, 32'h0000_0000, 4'b0010);
    expect_register(TIME_STATUS_ADDRESS, 32'h101, "sync_error after writing 0");
    write_register(TIME_STATUS_ADDRESS, 32'h0000_0100, 4'b0010);
    expect_register(TIME_STATUS_ADDRESS, 32'h001, "sync_error after writing 1");

    // A clearing write that is the last transfer before an off-boundary frame_sync does not keep the
    // new sync_error from being set.
    write_register(TIME_STATUS_ADDRESS, 32'h0000_0100, 4'b0010);
    late_sync_at = cycle + 40;
    if ((late_sync_at - (sync_at + 4502)) % 1000 > 900) late_sync_at += 200;
    schedule_sync(late_sync_at, 12'h2AA);
    wait_until(late_sync_at + 300);
    expect_register(TIME_STATUS_ADDRESS, 32'h101, "sync_error set by a frame_sync after a clearing write");
    expect_register(SYNC_ERRORS_ADDRESS, 2, "SYNC_ERRORS after a frame_sync that followed a clearing write");
    expect_register(FRAME_NUMBER_ADDRESS, 32'h2AA, "FRAME_NUMBER after a frame_sync that followed a clearing write");
    write_register(TIME_STATUS_ADDRESS, 32'h0000_0100, 4'b0010);
    expect_register(TIME_STATUS_ADDRESS, 32'h001, "sync_error after writing 1 again");
    write_register(TIME_CONTROL_ADDRESS, 32'h1);
    expect_register(TIME_CONTROL_ADDRESS, 32'h1, "TIME_CONTROL free_run");

    run_slip_counter();
  endtask

  // SLIP COUNTER WIDTH
  // With slip_wait at 0 and every header invalid, each block requests a slip, so SLIP_COUNT passes
  // 2^14 in about 33,000 cycles. The PHY moves its boundary as soon as it sees the request.
  localparam longint SLIP_BLOCKS = 16500;

  task automatic run_slip_counter();
    for (int k = 0; k < LANES; k++) begin
      write_register(lane_address(k, LANE_CONTROL), 32'h0000_0000, 4'b0100);
    end
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, SLIP_COUNT, 0, "SLIP_COUNT before the slip run");
    end
    base = cycle + 10;
    for (int k = 0; k < LANES; k++) begin
      clear_stimulus(k);
      start_lane(k, 1, 2, 0, base, 32'h7FFF_FFFF, 1000000, 0, 0);
      error_from[k][0] = 0;
      error_to[k][0] = 32'hFFFF_FFFF;
      model_slip_wait[k] = 0;
    end
    wait_until(base + 2 * SLIP_BLOCKS);
    for (int k = 0; k < LANES; k++) lane_active[k] = 0;
    wait_cycles(20);
    for (int k = 0; k < LANES; k++) begin
      if (model_slips[k] < 16384 || slips_requested[k] != model_slips[k]) begin
        fail($sformatf("lane %0d: %0d slip pulses, the model requests %0d", k, slips_requested[k], model_slips[k]));
      end
      expect_lane(k, SLIP_COUNT, 32'(model_slips[k]), "SLIP_COUNT after a slip on every block");
    end
  endtask

  // FILL TARGET CHANGES
  function automatic int raised_target(int k);
    int targets [8] = '{3, 5, 8, 16, 32, 64, 100, 120};
    return targets[k % 8];
  endfunction

  task automatic run_target();
    int inserts_before [LANES];
    int deletes_before [LANES];
    int gained;
    int dropped;
    longint earlier;
    logic [31:0] data;
    watchdog_ns = 30000.0;
    base = cycle + 10;
    start_all_lanes(NOMINAL_NUM, NOMINAL_DEN, base, 100, 8);
    schedule_sync(base + 2, 12'd0);
    wait_until(base + 600);
    expect_all_synced("before the target changes");

    // RAISE
    for (int k = 0; k < LANES; k++) begin
      inserts_before[k] = inserts_total[k];
      deletes_before[k] = deletes_total[k];
    end
    for (int k = 0; k < LANES; k++) begin
      set_target(k, raised_target(k));
    end
    wait_cycles(500);
    for (int k = 0; k < LANES; k++) begin
      gained = inserts_total[k] - inserts_before[k];
      if (gained < raised_target(k) - 2 || gained > raised_target(k)) begin
        fail($sformatf("lane %0d: %0d inserts after raising the target to %0d", k, gained, raised_target(k)));
      end
      if (deletes_total[k] != deletes_before[k]) begin
        fail($sformatf("lane %0d: deleted while the fill rose", k));
      end
      // FILL is read in any cycle, so it can be one below the tick band just after a read.
      read_register(lane_address(k, FILL), data);
      if (int'(data) < raised_target(k) - 2 || int'(data) > raised_target(k) + 1) begin
        fail($sformatf("lane %0d: FILL %0d at target %0d", k, data, raised_target(k)));
      end
    end

    // LOWER
    for (int k = 0; k < LANES; k++) begin
      inserts_before[k] = inserts_total[k];
      deletes_before[k] = deletes_total[k];
    end
    for (int k = 0; k < LANES; k++) begin
      set_target(k, 2);
    end
    wait_cycles(3600);
    for (int k = 0; k < LANES; k++) begin
      dropped = deletes_total[k] - deletes_before[k];
      if (dropped < raised_target(k) - 3 || dropped > raised_target(k) - 1) begin
        fail($sformatf("lane %0d: %0d deletes after lowering the target from %0d to 2", k, dropped, raised_target(k)));
      end
      if (inserts_total[k] != inserts_before[k]) begin
        fail($sformatf("lane %0d: inserted while the fill fell", k));
      end
      read_register(lane_address(k, FILL), data);
      if (int'(data) > 3) begin
        fail($sformatf("lane %0d: FILL %0d at target 2", k, data));
      end
      check_filler_count(k);
    end
    expect_all_synced("after the target changes");

    // LANE DISABLE
    disturbed[31] = 1;
    write_register(lane_address(31, LANE_CONTROL), 32'h0000_0000, 4'b0001);
    earlier = outputs_total[31];
    wait_cycles(20);
    if (outputs_total[31] != earlier) begin
      fail("lane 31 still sends blocks after its enable was cleared");
    end
    expect_status(31, 32'h0000_0003, 32'h0000_0F07, "after clearing enable");
    expect_lane(31, FILL, 0, "FILL after clearing enable");
  endtask

  // DELAY CASES
  // Cases that differ only in rate and length share one run, each on its own lanes.
  localparam int MAX_GROUP = 3;

  logic [31:0] case_words [MAX_GROUP][64];
  string       case_name [MAX_GROUP];
  int          lane_case [LANES];
  longint      case_end [MAX_GROUP];
  int          reading_count_seen [LANES];
  bit          reading_seen [LANES][8];

  function automatic logic [31:0] case_word(int k, int index);
    return case_words[lane_case[k]][index];
  endfunction

  task automatic load_case(int slot, string name, output bit loaded);
    string path;
    path = {"tests/cases/", name, ".memh"};
    for (int i = 0; i < 64; i++) case_words[slot][i] = 32'hDEAD_BEEF;
    $readmemh(path, case_words[slot]);
    case_name[slot] = name;
    loaded = !(case_words[slot][11] == 32'hDEAD_BEEF || case_words[slot][11] == 0 || case_words[slot][15] == 0
               || case_words[slot][1] > 8 || case_words[slot][18] > 8 || case_words[slot][63] == 32'hDEAD_BEEF);
    if (!loaded) begin
      fail($sformatf("case file %s missing or malformed", path));
    end
  endtask

  task automatic poll_readings(longint stop_cycle);
    logic [31:0] delay_first;
    logic [31:0] entry;
    logic [31:0] leave;
    logic [31:0] delay_second;
    int count;
    int match;
    while (cycle < stop_cycle) begin
      for (int k = 0; k < LANES; k++) begin
        read_register(lane_address(k, DELAY), delay_first);
        count = int'(delay_first[30:24]);
        if (count == reading_count_seen[k]) continue;

        // CONSISTENT SET
        delay_second = delay_first;
        for (int attempt = 0; attempt < 3; attempt++) begin
          read_register(lane_address(k, ENTRY_TIME), entry);
          read_register(lane_address(k, EXIT_TIME), leave);
          read_register(lane_address(k, DELAY), delay_second);
          if (delay_second[30:24] == delay_first[30:24]) break;
          delay_first = delay_second;
        end
        count = int'(delay_second[30:24]);
        if (count != (reading_count_seen[k] + 1) % 128) begin
          fail($sformatf("lane %0d: reading count went from %0d to %0d between polls", k, reading_count_seen[k], count));
        end
        reading_count_seen[k] = count;

        // MATCH WITH THE CASE
        match = -1;
        for (int i = 0; i < int'(case_word(k, 18)); i++) begin
          if (case_word(k, 21 + 4 * i)[30:24] == 7'(count)) match = i;
        end
        if (match < 0) begin
          if (cycle < case_end[lane_case[k]]) begin
            fail($sformatf("lane %0d: reading %0d not in case %s (entry %0d, exit %0d, delay %08h)", k, count,
                           case_name[lane_case[k]], entry, leave, delay_second));
          end
          continue;
        end
        reading_seen[k][match] = 1;
        if (entry != case_word(k, 19 + 4 * match) || leave != case_word(k, 20 + 4 * match)
            || delay_second != case_word(k, 21 + 4 * match)) begin
          fail($sformatf("lane %0d reading %0d of %s: entry %0d exit %0d delay %08h, expected %0d %0d %08h", k, match,
                         case_name[lane_case[k]], entry, leave, delay_second, case_word(k, 19 + 4 * match),
                         case_word(k, 20 + 4 * match), case_word(k, 21 + 4 * match)));
        end
      end
    end
  endtask

  task automatic clear_checker();
    for (int k = 0; k < LANES; k++) begin
      lane_active[k] = 0;
      synced[k] = 0;
      disturbed[k] = 1;
      tolerant[k] = 0;
      index_seen[k] = 0;
      highest_index[k] = 0;
      expected_index[k] = 0;
      last_output[k] = -1;
      window_inserts[k] = 0;
      window_deletes[k] = 0;
      worst_latency[k] = 0;
      best_latency[k] = 1000000;
      for (int i = 0; i < HISTORY; i++) sent_valid[k][i] = 0;
    end
  endtask

  // Stops the lanes and resets the core so that the next case starts from a clean bridge.
  task automatic reset_between_cases();
    for (int k = 0; k < LANES; k++) lane_active[k] = 0;
    wait_cycles(40);
    pulse_core_reset(20.0);
    await_core_domain(core_rise_time, "the core reset between cases");
    wait_cycles(40);
    clear_checker();
    sync_count = 0;
    sync_next = 0;
  endtask

  function automatic int off_boundary_syncs(int slot);
    longint aligned_at;
    int count;
    count = 0;
    aligned_at = case_words[slot][2];
    for (int i = 1; i < int'(case_words[slot][1]); i++) begin
      if ((longint'(case_words[slot][2 + i]) - aligned_at) % longint'(case_words[slot][0]) != 0) begin
        count++;
        aligned_at = case_words[slot][2 + i];
      end
    end
    return count;
  endfunction

  task automatic run_cases(string names [$]);
    int groups;
    bit loaded;
    longint run_end;
    groups = names.size();
    for (int slot = 0; slot < groups; slot++) begin
      load_case(slot, names[slot], loaded);
      if (!loaded) return;
    end

    // SHARED TIMING
    for (int slot = 1; slot < groups; slot++) begin
      for (int i = 0; i < 10; i++) begin
        if (case_words[slot][i] != case_words[0][i]) fail($sformatf("%s and %s differ in word %0d", names[0], names[slot], i));
      end
      for (int i = 14; i < 17; i++) begin
        if (case_words[slot][i] != case_words[0][i]) fail($sformatf("%s and %s differ in word %0d", names[0], names[slot], i));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      lane_case[k] = k % groups;
      reading_count_seen[k] = 0;
      for (int i = 0; i < 8; i++) reading_seen[k][i] = 0;
    end

    // SET-UP
    write_register(FRAME_LENGTH_ADDRESS, case_words[0][0]);
    for (int k = 0; k < LANES; k++) begin
      set_target(k, int'(case_words[0][16]));
    end
    base = cycle + 20;
    if (base < reset_rise + 200) base = reset_rise + 200;
    run_end = base;
    for (int slot = 0; slot < groups; slot++) begin
      case_end[slot] = base + longint'(case_words[slot][17]);
      if (case_end[slot] > run_end) run_end = case_end[slot];
      note($sformatf("case %s from cycle %0d: %0d cycles, %0d frame_sync pulses, %0d readings", names[slot], base,
                     case_words[slot][17], case_words[slot][1], case_words[slot][18]));
    end
    for (int k = 0; k < LANES; k++) begin
      start_lane(k, case_word(k, 10), case_word(k, 11), case_word(k, 12), base + longint'(case_word(k, 13)),
                 case_word(k, 14), case_word(k, 15));
      // Latency counts blocks at the fabric before the end, fillers by their read decision.
      stats_to[k] = case_end[lane_case[k]];
      counts_to[k] = case_end[lane_case[k]] + DECISION_TO_FABRIC;
    end
    stats_from = base;
    for (int i = 0; i < int'(case_words[0][1]); i++) begin
      schedule_sync(base + longint'(case_words[0][2 + i]), 12'(i));
    end

    // RUN
    poll_readings(run_end + DECISION_TO_FABRIC);
    poll_readings(cycle + 1);

    // RESULTS
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < int'(case_word(k, 18)); i++) begin
        if (!reading_seen[k][i]) begin
          fail($sformatf("lane %0d: reading %0d of case %s never seen", k, i, case_name[lane_case[k]]));
        end
      end
      if (worst_latency[k] != int'(case_word(k, 51)) || best_latency[k] != int'(case_word(k, 52))) begin
        fail($sformatf("lane %0d: latency %0d to %0d, case %s expects %0d to %0d", k, best_latency[k], worst_latency[k],
                       case_name[lane_case[k]], case_word(k, 52), case_word(k, 51)));
      end
      if (window_inserts[k] != int'(case_word(k, 53)) || window_deletes[k] != int'(case_word(k, 54))) begin
        fail($sformatf("lane %0d: %0d inserts and %0d deletes, case %s expects %0d and %0d", k, window_inserts[k],
                       window_deletes[k], case_name[lane_case[k]], case_word(k, 53), case_word(k, 54)));
      end
      check_filler_count(k);
      check_hyperframe(k, $sformatf("after case %s", case_name[lane_case[k]]));
    end

    // TIME BASE
    expect_register(SYNC_ERRORS_ADDRESS, 32'(off_boundary_syncs(0)), $sformatf("SYNC_ERRORS after case %s", names[0]));
    expect_register(TIME_STATUS_ADDRESS, (off_boundary_syncs(0) > 0) ? 32'h101 : 32'h001,
                    $sformatf("TIME_STATUS after case %s", names[0]));
    for (int slot = 0; slot < groups; slot++) begin
      note($sformatf("case %s lane %0d: latency %0d to %0d, %0d inserts, %0d deletes", names[slot], slot,
                     best_latency[slot], worst_latency[slot], window_inserts[slot], window_deletes[slot]));
    end
  endtask

  task automatic run_delay();
    watchdog_ns = 320000.0;
    run_cases('{"delay_nominal", "delay_fast", "delay_slow"});
    reset_between_cases();
    run_cases('{"delay_target"});
    reset_between_cases();
    run_cases('{"delay_realign"});
  endtask

  // RADIO FRAME
  // Long run, kept out of the sign-off list: 151 hyperframes, so that the hyperframe counter wraps
  // from 149 to 0. The time base is not started, so no lane runs and only the aligners count.
  task automatic check_frame_position(int expected);
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      read_register(lane_address(k, LANE_STATUS), data);
      if (data[31:24] != 8'(expected) || data[1:0] != 2'b11) begin
        fail($sformatf("lane %0d: LANE_STATUS %08h, expected hyperframe %0d, locked and aligned", k, data, expected));
      end
    end
  endtask

  task automatic run_radio_frame();
    longint first_start;
    watchdog_ns = 3.8e6;
    base = cycle + 1;
    first_start = base + 100;
    frame_blocks = 0;
    frame_drive = 1;
    wait_until(first_start + HYPERFRAME_BLOCKS / 2);
    check_frame_position(0);
    wait_until(first_start + 149 * HYPERFRAME_BLOCKS + HYPERFRAME_BLOCKS / 2);
    check_frame_position(149);
    wait_until(first_start + 150 * HYPERFRAME_BLOCKS + HYPERFRAME_BLOCKS / 2);
    check_frame_position(0);
    frame_drive = 0;
    valid_vector = '0;
    for (int k = 0; k < LANES; k++) begin
      expect_lane(k, ERROR_COUNT, 0, "ERROR_COUNT after a radio frame");
    end
  endtask

  // TIME CAPTURE
  typedef struct {
    bit          valid;
    longint      cycle;       // sampling cycle of the TIME_COUNT read
    logic [31:0] count;
    logic [11:0] frame;
    logic [23:0] position;
    logic [23:0] length;
  } capture_t;

  capture_t last_capture;
  int       pair_checks [5];        // no event between, then one entry per event kind
  int       distance_count [64];    // sampling cycle minus the read's setup cycle
  int       captures_checked = 0;
  int       wrap_hits = 0;          // reads that sampled the last position of a frame
  int       realign_hits = 0;       // reads that sampled the cycle before a realignment
  int       aligned_hits = 0;       // reads that sampled the first cycle after one
  int       cut_loaded = 0;         // TIME_COUNT reads cut by an APB reset that still loaded
  int       cut_kept = 0;

  function automatic string event_name(int index);
    case (index)
      0:       return "no event";
      1:       return "a core reset";
      2:       return "a start";
      3:       return "a realignment";
      default: return "a FRAME_LENGTH write";
    endcase
  endfunction

  // Two captures against each other, or against the last event between them.
  function automatic void check_pair(capture_t earlier, capture_t later, string what);
    int between;
    int last_event;
    int rule;
    logic [31:0] difference;
    longint length;
    longint first_length;
    longint to_write;
    longint total;
    longint frames;
    logic [11:0] expected_frame;
    logic [23:0] expected_position;
    between = 0;
    last_event = -1;
    foreach (event_cycle[i]) begin
      if (event_cycle[i] > earlier.cycle && event_cycle[i] <= later.cycle) begin
        between++;
        last_event = i;
      end
    end
    difference = later.count - earlier.count;
    length = frame_cycles(later.length);
    rule = (between == 0) ? 0 : int'(event_kind[last_event]) + 1;

    case (rule)
      0: begin
        total = longint'(earlier.position) + longint'(difference);
        expected_position = 24'(total % length);
        expected_frame = earlier.frame + 12'(total / length);
      end
      1: begin
        expected_position = '0;
        expected_frame = '0;
        if (later.count != 0) begin
          fail($sformatf("time capture %s: TIME_COUNT %0d after a core reset, before the start", what, later.count));
        end
      end
      4: begin
        // The write was placed where no length decides a wrap, so any cycle of it gives this result.
        if (between > 1) return;
        first_length = frame_cycles(earlier.length);
        to_write = event_cycle[last_event] - earlier.cycle;
        total = longint'(earlier.position) + to_write;
        frames = total / first_length;
        total = total % first_length + longint'(difference) - to_write;
        frames += total / length;
        expected_position = 24'(total % length);
        expected_frame = earlier.frame + 12'(frames);
      end
      default: begin
        expected_position = 24'(longint'(later.count) % length);
        expected_frame = 12'(event_value[last_event]) + 12'(longint'(later.count) / length);
      end
    endcase

    pair_checks[rule]++;
    if (later.frame != expected_frame || later.position != expected_position) begin
      fail($sformatf("time capture %s: CAPTURE_FRAME %03h CAPTURE_POSITION %0d, expected %03h and %0d from the capture of frame %03h position %0d %0d cycles earlier with %s between",
                     what, later.frame, later.position, expected_frame, expected_position, earlier.frame, earlier.position,
                     difference, event_name(rule)));
    end
  endfunction

  // Places a TIME_COUNT read in the cycle whose time_count it returned, within the read's own cycles,
  // and compares the capture registers with the frame number and position of that cycle.
  function automatic void judge_capture(string what, logic [31:0] count, longint first, longint last, longint setup,
                                        logic [31:0] frame_word, logic [31:0] position_word);
    longint sample;
    bit exact;
    int slot;
    capture_t now;
    sample = -1;
    exact = 0;
    for (longint c = first; c <= last; c++) begin
      slot = history_slot(c);
      if (slot < 0 || !history_known[slot]) begin
        fail($sformatf("time capture %s: cycle %0d of the read is not known to the time base model", what, c));
        last_capture.valid = 0;
        return;
      end
      if (history_count[slot] == count && !exact) begin
        if (sample < 0) sample = c;
        if (history_frame[slot] == frame_word[11:0] && history_position[slot] == position_word[23:0]) begin
          sample = c;
          exact = 1;
        end
      end
    end
    if (sample < 0) begin
      fail($sformatf("time capture %s: TIME_COUNT read %0d, which the time base did not hold in cycles %0d to %0d", what,
                     count, first, last));
      last_capture.valid = 0;
      return;
    end
    slot = history_slot(sample);
    if (frame_word[31:12] != 0 || position_word[31:24] != 0) begin
      fail($sformatf("time capture %s: CAPTURE_FRAME %08h, CAPTURE_POSITION %08h with unused bits set", what, frame_word,
                     position_word));
    end
    if (frame_word[11:0] != history_frame[slot]) begin
      fail($sformatf("time capture %s: CAPTURE_FRAME %03h, the frame number was %03h in the sampling cycle (TIME_COUNT %0d)",
                     what, frame_word[11:0], history_frame[slot], count));
    end
    if (position_word[23:0] != history_position[slot]) begin
      fail($sformatf("time capture %s: CAPTURE_POSITION %0d, the frame position was %0d in the sampling cycle (TIME_COUNT %0d)",
                     what, position_word[23:0], history_position[slot], count));
    end

    captures_checked++;
    if (setup >= 0 && sample >= setup && sample - setup < 64) distance_count[sample - setup]++;
    if (history_started[slot] && longint'(history_position[slot]) == frame_cycles(history_length[slot]) - 1) wrap_hits++;
    foreach (event_cycle[i]) begin
      if (event_kind[i] == EVENT_REALIGN && event_cycle[i] == sample + 1) realign_hits++;
      if (event_kind[i] == EVENT_REALIGN && event_cycle[i] == sample) aligned_hits++;
    end

    now.valid = 1;
    now.cycle = sample;
    now.count = count;
    now.frame = frame_word[11:0];
    now.position = position_word[23:0];
    now.length = history_length[slot];
    if (last_capture.valid) check_pair(last_capture, now, what);
    last_capture = now;
  endfunction

  // A TIME_COUNT read and the two capture registers, as three transfers or back to back.
  task automatic take_capture(string what, bit back_to_back = 0);
    logic [31:0] count;
    logic [31:0] frame_word;
    logic [31:0] position_word;
    bit error;
    longint first;
    longint setup;
    longint last;
    first = cycle;
    setup = -1;
    if (back_to_back) begin
      apb_transfer_t transfers [$];
      logic [31:0] results [$];
      bit errors [$];
      transfers.push_back(transfer(0, TIME_COUNT_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
      fork
        u_apb.chain(transfers, results, errors);
        begin
          @(posedge apb_clk);
          setup = cycle;
        end
      join
      last = cycle;
      if (results.size() != 3 || errors[0] || errors[1] || errors[2]) begin
        fail($sformatf("time capture %s: back-to-back TIME_COUNT and capture reads ended early or with PSLVERR", what));
        last_capture.valid = 0;
        return;
      end
      count = results[0];
      frame_word = results[1];
      position_word = results[2];
    end else begin
      fork
        u_apb.access(0, TIME_COUNT_ADDRESS, '0, 4'h0, count, error);
        begin
          @(posedge apb_clk);
          setup = cycle;
        end
      join
      last = cycle;
      if (error) begin
        fail($sformatf("time capture %s: TIME_COUNT read ended with PSLVERR", what));
        last_capture.valid = 0;
        return;
      end
      read_register(CAPTURE_FRAME_ADDRESS, frame_word);
      read_register(CAPTURE_POSITION_ADDRESS, position_word);
    end
    judge_capture(what, count, first, last, setup, frame_word, position_word);
  endtask

  task automatic expect_kept(string what);
    if (!last_capture.valid) begin
      fail($sformatf("time capture %s: no capture to compare with", what));
      return;
    end
    expect_register(CAPTURE_FRAME_ADDRESS, {20'h0, last_capture.frame}, $sformatf("time capture: CAPTURE_FRAME %s", what));
    expect_register(CAPTURE_POSITION_ADDRESS, {8'h0, last_capture.position}, $sformatf("time capture: CAPTURE_POSITION %s", what));
  endtask

  task automatic sync_at(longint at, logic [11:0] number);
    if (sync_next == sync_count) begin
      sync_count = 0;
      sync_next = 0;
    end
    if (at < cycle + 2) begin
      fail($sformatf("time capture: frame_sync for cycle %0d scheduled at cycle %0d", at, cycle));
    end
    schedule_sync(at, number);
  endtask

  // Frame position of a later cycle, when no event comes before it.
  function automatic longint position_at(longint c);
    return (longint'(base_position) + c - (cycle + 1)) % frame_cycles(base_length);
  endfunction

  // The model takes the new length at the end of the write. That is exact only while no cycle of the
  // write decides a wrap under either length, so the run places its writes early in a frame.
  task automatic write_frame_length(logic [23:0] length);
    longint first;
    longint limit;
    int slot;
    first = cycle;
    write_register(FRAME_LENGTH_ADDRESS, {8'h00, length});
    limit = frame_cycles(base_length);
    if (frame_cycles(length) < limit) limit = frame_cycles(length);
    for (longint c = first; c <= cycle; c++) begin
      slot = history_slot(c);
      if (slot >= 0 && history_started[slot] && longint'(history_position[slot]) >= limit - 1) begin
        fail($sformatf("time capture: FRAME_LENGTH write of %0d meets a frame wrap at cycle %0d", length, c));
        break;
      end
    end
    if (base_started) log_event(EVENT_LENGTH, first, length);
    base_length = length;
  endtask

  // A core reset alone, while back-to-back capture reads are under way. It ends just after the last of
  // them, and reads start again in the next APB cycle.
  task automatic core_reset_in_traffic(string what);
    apb_transfer_t transfers [$];
    logic [31:0] results [$];
    bit errors [$];
    logic [31:0] data;
    bit error;
    int refused;
    real rise;
    for (int i = 0; i < 6; i++) begin
      transfers.push_back(transfer(0, TIME_COUNT_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
    end
    fork
      u_apb.chain(transfers, results, errors);
      begin
        @(posedge apb_clk);
        #(7.0 * APB_PERIOD + 3.1);
        core_rst_n = 0;
      end
    join
    if (results.size() != transfers.size()) begin
      fail($sformatf("time capture: %0d of %0d transfers completed around a core reset %s", results.size(), transfers.size(), what));
    end else if (!errors[transfers.size() - 1]) begin
      fail($sformatf("time capture: last transfer during a core reset %s completed without PSLVERR", what));
    end
    if (core_rst_n !== 1'b0) begin
      fail($sformatf("time capture: core reset %s ended before the transfers", what));
    end

    core_rst_n = 1;
    rise = $realtime;
    refused = 0;
    forever begin
      u_apb.access(0, CAPTURE_FRAME_ADDRESS, '0, 4'h0, data, error);
      if (!error) break;
      refused++;
      if (refused > 40) begin
        fail($sformatf("time capture: core domain still in reset after a core reset %s", what));
        break;
      end
    end
    if (refused == 0) begin
      fail($sformatf("time capture: read in the first APB cycle after a core reset %s completed without PSLVERR", what));
    end
    if ($realtime - rise < 64.0 * core_period) begin
      fail($sformatf("time capture: read completed %0.1f ns after a core reset %s", $realtime - rise, what));
    end
    if (data != 0) begin
      fail($sformatf("time capture: CAPTURE_FRAME %08h after a core reset %s", data, what));
    end
    expect_register(CAPTURE_POSITION_ADDRESS, 0, $sformatf("time capture: CAPTURE_POSITION after a core reset %s", what));
    expect_register(TIME_STATUS_ADDRESS, 0, $sformatf("time capture: TIME_STATUS after a core reset %s", what));
    take_capture($sformatf("after a core reset %s, before the start", what));
  endtask

  // An APB reset alone, stepped through a TIME_COUNT read or a capture read, with a read in the first
  // APB cycle after it. A TIME_COUNT read that the core half has issued may still load the registers.
  task automatic apb_reset_trial(int offset, bit time_read);
    logic [31:0] data;
    logic [31:0] frame_word;
    logic [31:0] position_word;
    bit error;
    bit cut;
    longint first;
    longint setup;
    int slot;
    capture_t kept;
    kept = last_capture;
    first = cycle;
    fork
      u_apb.access(0, time_read ? TIME_COUNT_ADDRESS : CAPTURE_FRAME_ADDRESS, '0, 4'h0, data, error);
      begin
        @(posedge apb_clk);
        setup = cycle;
        #(APB_PERIOD + real'(offset) * core_period + 0.31);
        apb_rst_n = 0;
        #(4.0 * APB_PERIOD + 2.2);
        apb_rst_n = 1;
      end
    join
    cut = u_apb.aborted;
    wait (apb_rst_n === 1'b1);
    u_apb.access(0, CAPTURE_POSITION_ADDRESS, '0, 4'h0, position_word, error);
    if (error || u_apb.aborted) begin
      fail($sformatf("time capture: read in the first cycle after an APB reset %0d cycles into a transfer ended with PSLVERR", offset));
    end
    read_register(CAPTURE_FRAME_ADDRESS, frame_word);

    if (!cut && time_read) begin
      judge_capture($sformatf("with an APB reset %0d cycles into it", offset), data, first, cycle, setup, frame_word,
                    position_word);
    end else if (!cut) begin
      if (data != {20'h0, kept.frame}) begin
        fail($sformatf("time capture: CAPTURE_FRAME read %08h before an APB reset, kept %03h", data, kept.frame));
      end
      expect_kept($sformatf("after an APB reset %0d cycles after a capture read", offset));
    end else if (frame_word[11:0] == kept.frame && position_word[23:0] == kept.position && frame_word[31:12] == 0
                 && position_word[31:24] == 0) begin
      last_capture = kept;
      if (time_read) cut_kept++;
    end else if (!time_read) begin
      fail($sformatf("time capture: capture %03h %0d after an APB reset %0d cycles into a capture read, kept %03h %0d",
                     frame_word, position_word, offset, kept.frame, kept.position));
    end else begin
      // The cut read landed: the registers must hold one cycle of the read, which then stands as the last capture.
      last_capture.valid = 0;
      for (longint c = first; c <= cycle; c++) begin
        slot = history_slot(c);
        if (slot >= 0 && history_known[slot] && {20'h0, history_frame[slot]} == frame_word
            && {8'h0, history_position[slot]} == position_word) begin
          last_capture.valid = 1;
          last_capture.cycle = c;
          last_capture.count = history_count[slot];
          last_capture.frame = history_frame[slot];
          last_capture.position = history_position[slot];
          last_capture.length = history_length[slot];
          break;
        end
      end
      if (last_capture.valid) begin
        cut_loaded++;
      end else begin
        fail($sformatf("time capture: capture %08h %08h after an APB reset %0d cycles into a TIME_COUNT read is neither kept nor from a cycle of the read",
                       frame_word, position_word, offset));
      end
    end
  endtask

  // A free_run start, from a core reset. The ports do not show the cycle in which it lands, so the
  // model leaves the time base unknown until the next core reset, and each capture is judged against
  // its own TIME_COUNT, which counts from the start in frame 0.
  task automatic free_run_trial();
    logic [31:0] status_word;
    logic [31:0] number_word;
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] frame_word;
    logic [31:0] position_word;
    logic [11:0] expected_frame;
    logic [23:0] expected_position;
    longint length;
    int first_frame;
    length = frame_cycles(base_length);
    base_free_run = 1;
    last_capture.valid = 0;
    write_register(TIME_CONTROL_ADDRESS, 32'h1);
    read_register(TIME_STATUS_ADDRESS, status_word);
    if (status_word[0] !== 1'b1) begin
      fail($sformatf("free_run start: TIME_STATUS %08h, the time base has not started", status_word));
    end

    previous = 0;
    first_frame = 0;
    for (int i = 0; i < 8; i++) begin
      read_register(FRAME_NUMBER_ADDRESS, number_word);
      read_register(TIME_COUNT_ADDRESS, count);
      read_register(CAPTURE_FRAME_ADDRESS, frame_word);
      read_register(CAPTURE_POSITION_ADDRESS, position_word);
      if (count <= previous) begin
        fail($sformatf("free_run start: TIME_COUNT %0d after %0d, the time base does not count", count, previous));
      end
      expected_frame = 12'(longint'(count) / length);
      expected_position = 24'(longint'(count) % length);
      if (frame_word != {20'h0, expected_frame} || position_word != {8'h0, expected_position}) begin
        fail($sformatf("free_run start: CAPTURE_FRAME %08h CAPTURE_POSITION %08h at TIME_COUNT %0d in frames of %0d, expected frame %03h position %0d counted from frame 0",
                       frame_word, position_word, count, length, expected_frame, expected_position));
      end
      if (number_word[31:12] != 0 || number_word[11:0] < 12'(longint'(previous) / length)
          || number_word[11:0] > expected_frame) begin
        fail($sformatf("free_run start: FRAME_NUMBER %08h read between TIME_COUNT %0d and %0d in frames of %0d, counted from frame 0",
                       number_word, previous, count, length));
      end
      if (expected_frame == 0) first_frame++;
      previous = count;
      wait_cycles(200 + 150 * i);
    end
    note($sformatf("free_run start: 8 captures, %0d in frame 0, the last at TIME_COUNT %0d in frame %0d", first_frame,
                   count, expected_frame));
  endtask

  task automatic run_capture();
    logic [31:0] data;
    bit error;
    longint wrap_cycle;
    longint sync_cycle_at;
    longint setup;
    int distance;
    logic [3:0] strobes [11] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0101, 4'b1010,
                                 4'b0111, 4'b1111};
    logic [15:0] other_reads [9] = '{BRIDGE_ID_ADDRESS, TIME_CONTROL_ADDRESS, TIME_STATUS_ADDRESS, FRAME_LENGTH_ADDRESS,
                                     FRAME_NUMBER_ADDRESS, SYNC_ERRORS_ADDRESS, PHY_ENABLE_ADDRESS, PHY_READY_ADDRESS,
                                     16'h8000 + 16'h400 * 6 + 16'h80 + FILL};
    int aim [12] = '{0, -1, 1, 0, -1, 2, 0, -1, 1, 0, -1, 0};
    watchdog_ns = 160000.0;
    time_model_on = 1;
    frame_number_noise = 1;
    last_capture.valid = 0;
    foreach (pair_checks[i]) pair_checks[i] = 0;
    foreach (distance_count[i]) distance_count[i] = 0;

    // MAP AND RESET VALUES
    expect_register(CAPTURE_FRAME_ADDRESS, 0, "time capture: CAPTURE_FRAME reset");
    expect_register(CAPTURE_POSITION_ADDRESS, 0, "time capture: CAPTURE_POSITION reset");
    u_apb.access(0, 16'h0120, '0, 4'h0, data, error);
    if (!error) fail("time capture: read of unmapped 16'h0120 completed without PSLVERR");
    u_apb.access(1, 16'h0120, 32'hFFFF_FFFF, 4'hF, data, error);
    if (!error) fail("time capture: write of unmapped 16'h0120 completed without PSLVERR");

    // BEFORE THE START
    // The frame number and position are 0 until the start, and the registers hold 0 from the reset,
    // so a capture here reads 0 whether the read loads them or not.
    take_capture("before the start");
    take_capture("before the start, back to back", 1);

    // LANES RUNNING, EACH RESET ALONE
    base = cycle + 10;
    start_all_lanes(NOMINAL_NUM, NOMINAL_DEN, base, 100, 4096);
    sync_at(base + 2, 12'h0FD);
    wait_until(base + 700);
    expect_all_synced("before the capture resets");
    take_capture("after the start");
    take_capture("with lanes running", 1);
    take_capture("with lanes running");

    lockstep_check = 1;
    for (int offset = -4; offset <= 60; offset += 8) begin
      apb_reset_trial(offset, 1);
      take_capture($sformatf("after an APB reset %0d cycles into a TIME_COUNT read", offset));
      apb_reset_trial(offset, 0);
      take_capture($sformatf("after an APB reset %0d cycles into a capture read", offset));
    end

    // A TIME_COUNT read that starts while the APB domain is held in reset is never taken.
    apb_rst_n = 0;
    repeat (5) @(posedge apb_clk);
    fork
      u_apb.access(0, TIME_COUNT_ADDRESS, '0, 4'h0, data, error);
      begin
        repeat (3) @(posedge apb_clk);
        #2.2;
        apb_rst_n = 1;
      end
    join
    if (!u_apb.aborted) fail("time capture: TIME_COUNT read completed during an APB reset");
    expect_kept("after a TIME_COUNT read during an APB reset");
    take_capture("after a TIME_COUNT read during an APB reset");
    lockstep_check = 0;
    expect_all_synced("after the APB resets");
    note($sformatf("TIME_COUNT reads cut by an APB reset: %0d loaded the capture registers, %0d left them", cut_loaded, cut_kept));

    core_reset_in_traffic("with lanes running");
    restart_traffic("after the core reset of the capture run");
    take_capture("after the restart");
    take_capture("after the restart, back to back", 1);
    for (int k = 0; k < LANES; k++) lane_active[k] = 0;
    wait_cycles(40);

    // FRAME LENGTH 1500
    core_reset_in_traffic("with the lanes stopped");
    clear_checker();
    write_frame_length(24'd1500);
    take_capture("after a FRAME_LENGTH write before the start");
    sync_at(cycle + 30, 12'hFFD);
    wait_cycles(100);
    for (int i = 0; i < 6; i++) begin
      take_capture($sformatf("in a frame of 1500, %0d", i), i % 2);
      wait_cycles(600 + 37 * i);
    end

    // A frame_sync where the frame wraps anyway changes nothing, its frame number included.
    wrap_cycle = cycle + 1 + (1499 - longint'(base_position));
    if (wrap_cycle < cycle + 40) wrap_cycle += 1500;
    sync_at(wrap_cycle - 1, 12'h3C3);
    wait_until(wrap_cycle + 20);
    take_capture("after an on-boundary frame_sync");

    while (!(base_position >= 5 && base_position < 20)) wait_cycles(1);
    write_frame_length(24'd700);
    wait_cycles(2000);
    take_capture("after FRAME_LENGTH 1500 to 700");
    wait_cycles(300);
    take_capture("in a frame of 700");

    sync_cycle_at = cycle + 30;
    if (position_at(sync_cycle_at + 1) == 699) sync_cycle_at++;
    sync_at(sync_cycle_at, 12'h7A1);
    wait_cycles(1000);
    take_capture("after a realignment in a frame of 700");

    // FRAME LENGTH 11
    core_reset_in_traffic("in a frame of 700");
    write_frame_length(24'd11);
    sync_at(cycle + 30, 12'hFF9);
    wait_cycles(60);
    for (int i = 0; i < 40; i++) begin
      take_capture($sformatf("in a frame of 11, %0d", i), i % 3 == 0);
      wait_cycles((i * 7) % 23);
    end

    // REALIGNMENT CYCLE
    // Each frame_sync is placed from the usual distance between a read's setup edge and the cycle it
    // samples, so that the read lands on the cycle before the realignment or next to it.
    distance = 0;
    for (int d = 0; d < 64; d++) begin
      if (distance_count[d] > distance_count[distance]) distance = d;
    end
    note($sformatf("TIME_COUNT reads sample mostly %0d core cycles after their setup edge", distance));
    foreach (aim[trial]) begin
      take_capture($sformatf("before aimed realignment %0d", trial));
      wait_cycles(40);
      fork
        take_capture($sformatf("aimed at realignment %0d", trial));
        begin
          @(posedge apb_clk);
          setup = cycle;
          sync_at(setup + distance - 1 + aim[trial], 12'h200 + 12'(trial * 37));
        end
      join
      wait_cycles(300);
    end

    // KEPT UNTIL THE NEXT TIME_COUNT READ
    take_capture("before the retention checks");
    expect_kept("read back");
    expect_kept("read again");
    foreach (other_reads[i]) read_register(other_reads[i], data);
    expect_kept("after reads of other registers");
    write_register(TIME_COUNT_ADDRESS, 32'hFFFF_FFFF);
    expect_kept("after a write of TIME_COUNT");
    u_apb.access(0, 16'h0120, '0, 4'h0, data, error);
    if (!error) fail("time capture: read of unmapped 16'h0120 completed without PSLVERR");
    u_apb.access(1, 16'h0120, 32'hFFFF_FFFF, 4'hF, data, error);
    if (!error) fail("time capture: write of unmapped 16'h0120 completed without PSLVERR");
    expect_kept("after accesses to 16'h0120");
    foreach (strobes[i]) begin
      write_register(CAPTURE_FRAME_ADDRESS, ~{20'h0, last_capture.frame}, strobes[i]);
      write_register(CAPTURE_POSITION_ADDRESS, ~{8'h0, last_capture.position}, strobes[i]);
      expect_kept($sformatf("after writes with strobes %04b", strobes[i]));
    end
    sync_cycle_at = cycle + 30;
    if (position_at(sync_cycle_at + 1) == 10) sync_cycle_at++;
    sync_at(sync_cycle_at, 12'h5E5);
    wait_cycles(200);
    expect_kept("across a realignment");
    wrap_cycle = cycle + 1 + (10 - longint'(base_position));
    if (wrap_cycle < cycle + 40) wrap_cycle += 11 * 4;
    sync_at(wrap_cycle - 1, 12'h0AA);
    wait_cycles(200);
    expect_kept("across an on-boundary frame_sync");
    expect_register(16'h011B, {20'h0, last_capture.frame}, "time capture: CAPTURE_FRAME at byte address 16'h011B");
    expect_register(16'h011E, {8'h0, last_capture.position}, "time capture: CAPTURE_POSITION at byte address 16'h011E");
    begin
      apb_transfer_t transfers [$];
      logic [31:0] results [$];
      bit errors [$];
      logic [31:0] expected [$];
      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, FRAME_NUMBER_ADDRESS, 0, 0));
      transfers.push_back(transfer(1, CAPTURE_FRAME_ADDRESS, 32'hFFFF_FFFF, 4'hF));
      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
      u_apb.chain(transfers, results, errors);
      expected = '{{20'h0, last_capture.frame}, {8'h0, last_capture.position}, 32'h0, 32'h0,
                   {8'h0, last_capture.position}, {20'h0, last_capture.frame}};
      if (results.size() != transfers.size()) begin
        fail("time capture: back-to-back capture reads ended early");
      end else begin
        foreach (transfers[i]) begin
          if (errors[i] || (i != 2 && results[i] != expected[i])) begin
            fail($sformatf("time capture: back-to-back transfer %0d to 16'h%04h read %08h error %0d, expected %08h", i,
                           transfers[i].address, results[i], errors[i], expected[i]));
          end
        end
      end
    end
    take_capture("after the retention checks");

    // FREE-RUN START
    core_reset_in_traffic("before a free_run start");
    write_frame_length(24'd1500);
    free_run_trial();

    // COVERAGE OF THE RUN
    if (wrap_hits == 0) fail("time capture: no TIME_COUNT read sampled the last cycle of a frame");
    if (realign_hits == 0) fail("time capture: no TIME_COUNT read sampled the cycle before a realignment");
    if (aligned_hits == 0) fail("time capture: no TIME_COUNT read sampled the first cycle after a realignment");
    for (int rule = 0; rule < 5; rule++) begin
      if (pair_checks[rule] == 0) fail($sformatf("time capture: no capture pair with %s between", event_name(rule)));
    end
    note($sformatf("%0d captures checked, %0d at a frame wrap, %0d before and %0d after a realignment", captures_checked,
                   wrap_hits, realign_hits, aligned_hits));
    note($sformatf("capture pairs with no event %0d, a core reset %0d, a start %0d, a realignment %0d, a FRAME_LENGTH write %0d",
                   pair_checks[0], pair_checks[1], pair_checks[2], pair_checks[3], pair_checks[4]));
  endtask

  function automatic longint total_outputs();
    longint total;
    total = 0;
    for (int k = 0; k < LANES; k++) total += outputs_total[k];
    return total;
  endfunction

  // RUN SELECTION
  initial begin
    reset_bridge();
    case (test_name)
      "workload":   run_workload();
      "ppm":        run_ppm();
      "lock":       run_lock();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "registers":  run_registers();
      "target":     run_target();
      "delay":      run_delay();
      "radio_frame": run_radio_frame();
      "capture":    run_capture();
      "delay_nominal", "delay_target", "delay_fast", "delay_slow", "delay_realign": begin
        watchdog_ns = 160000.0;
        run_cases('{test_name});
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    wait_cycles(10);
    note($sformatf("run '%s' ended at cycle %0d with %0d blocks checked and %0d failures", test_name, cycle,
                   total_outputs(), error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  end

endmodule
