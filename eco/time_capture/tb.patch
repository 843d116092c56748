--- a/tb/ccb_tb_pkg.sv
+++ b/tb/ccb_tb_pkg.sv
@@ -14,6 +14,8 @@
   localparam logic [15:0] FRAME_NUMBER_ADDRESS = 16'h010C;
   localparam logic [15:0] SYNC_ERRORS_ADDRESS  = 16'h0110;
   localparam logic [15:0] TIME_COUNT_ADDRESS   = 16'h0114;
+  localparam logic [15:0] CAPTURE_FRAME_ADDRESS    = 16'h0118;
+  localparam logic [15:0] CAPTURE_POSITION_ADDRESS = 16'h011C;
   localparam logic [15:0] PHY_ENABLE_ADDRESS   = 16'h0200;
   localparam logic [15:0] PHY_READY_ADDRESS    = 16'h0204;
 
--- a/tb/ccb_tb.sv
+++ b/tb/ccb_tb.sv
@@ -806,10 +806,123 @@
     core_reset_previous = core_rst_n;
   endfunction
 
+  // TIME BASE MODEL
+  // Used by the capture run only. It follows frame_sync, frame_number and core_rst_n at the ports and
+  // the run's own FRAME_LENGTH writes, and keeps time_count, the frame position and the local frame
+  // number of every recent cycle, so that a TIME_COUNT read can be placed in the cycle it sampled.
+  localparam int TIME_HISTORY = 4096;
+  localparam longint RESET_SETTLE = 80;   // core_rst_n rise to the end of the stretched reset, with margin
+
+  typedef enum logic [1:0] {
+    EVENT_RESET,
+    EVENT_START,
+    EVENT_REALIGN,
+    EVENT_LENGTH
+  } time_event_t;
+
+  bit          time_model_on = 0;
+  bit          frame_number_noise = 0;  // frame_number moves in every cycle without frame_sync
+  logic [31:0] base_count = '0;         // state of the cycle that runs after the last edge
+  logic [23:0] base_position = '0;
+  logic [11:0] base_frame = '0;
+  logic [23:0] base_length = 24'(FRAME_LENGTH_RESET);
+  bit          base_started = 0;
+  bit          base_known = 1;
+  bit          base_in_reset = 0;
+  bit          base_sync_in = 0;
+  logic [11:0] base_number_in = '0;
+
+  longint      history_cycle    [TIME_HISTORY];
+  bit          history_known    [TIME_HISTORY];
+  bit          history_started  [TIME_HISTORY];
+  logic [31:0] history_count    [TIME_HISTORY];
+  logic [23:0] history_position [TIME_HISTORY];
+  logic [11:0] history_frame    [TIME_HISTORY];
+  logic [23:0] history_length   [TIME_HISTORY];
+
+  time_event_t event_kind  [$];
+  longint      event_cycle [$];   // first cycle in the new state, or the first cycle of a length write
+  logic [23:0] event_value [$];   // frame number of an alignment, or the new frame length
+
+  initial begin
+    for (int i = 0; i < TIME_HISTORY; i++) history_cycle[i] = -1;
+  end
+
+  function automatic longint frame_cycles(logic [23:0] length);
+    return (length == 0) ? 64'd16777216 : longint'(length);
+  endfunction
+
+  function automatic int history_slot(longint c);
+    int slot;
+    slot = int'(c % TIME_HISTORY);
+    if (c < 0 || history_cycle[slot] != c) return -1;
+    return slot;
+  endfunction
+
+  function automatic void log_event(time_event_t kind, longint at, logic [23:0] value);
+    event_kind.push_back(kind);
+    event_cycle.push_back(at);
+    event_value.push_back(value);
+  endfunction
+
+  // Records the cycle that ends at this edge and works out the next one.
+  function automatic void step_time_model(longint c);
+    int slot;
+    bit at_last;
+    if (!time_model_on) return;
+    slot = int'(c % TIME_HISTORY);
+    history_cycle[slot] = c;
+    history_known[slot] = base_known;
+    history_started[slot] = base_started;
+    history_count[slot] = base_count;
+    history_position[slot] = base_position;
+    history_frame[slot] = base_frame;
+    history_length[slot] = base_length;
+
+    at_last = longint'(base_position) >= frame_cycles(base_length) - 1;
+    if (!core_rst_n) begin
+      if (!base_in_reset) log_event(EVENT_RESET, c, '0);
+      base_in_reset = 1;
+      base_known = 0;
+      base_started = 0;
+      base_count = '0;
+      base_position = '0;
+      base_frame = '0;
+      base_length = 24'(FRAME_LENGTH_RESET);
+    end else if (base_in_reset) begin
+      // The stretched reset ends at a cycle that the ports do not show exactly.
+      if (base_sync_in) begin
+        fail($sformatf("time capture: frame_sync at cycle %0d, too close to the core reset for the time base model", c - 1));
+      end
+      if (c >= reset_rise + RESET_SETTLE) begin
+        base_in_reset = 0;
+        base_known = 1;
+      end
+    end else if (base_sync_in && !(base_started && at_last)) begin
+      log_event(base_started ? EVENT_REALIGN : EVENT_START, c + 1, 24'(base_number_in));
+      base_started = 1;
+      base_count = '0;
+      base_position = '0;
+      base_frame = base_number_in;
+    end else if (base_started) begin
+      base_count = base_count + 1;
+      if (at_last) begin
+        base_position = '0;
+        base_frame = base_frame + 1;
+      end else begin
+        base_position = base_position + 1;
+      end
+    end
+
+    base_sync_in = (frame_sync === 1'b1);
+    base_number_in = frame_number;
+  endfunction
+
   // CYCLE LOOP
   always @(posedge core_clk) begin
     cycle++;
     track_core_reset(cycle);
+    step_time_model(cycle);
     monitor_outputs(cycle);
     if (sync_next < sync_count && sync_cycle[sync_next] == cycle + 1) begin
       frame_sync <= 1;
@@ -818,6 +931,7 @@
       sync_next++;
     end else begin
       frame_sync <= 0;
+      if (frame_number_noise) frame_number <= frame_number + 12'h3A7;
     end
     if (frame_drive) begin
       drive_frame();
@@ -1904,6 +2018,8 @@
     expect_register(FRAME_NUMBER_ADDRESS, 0, "FRAME_NUMBER reset");
     expect_register(SYNC_ERRORS_ADDRESS, 0, "SYNC_ERRORS reset");
     expect_register(TIME_COUNT_ADDRESS, 0, "TIME_COUNT before start");
+    expect_register(CAPTURE_FRAME_ADDRESS, 0, "CAPTURE_FRAME reset");
+    expect_register(CAPTURE_POSITION_ADDRESS, 0, "CAPTURE_POSITION reset");
     expect_register(PHY_ENABLE_ADDRESS, 0, "PHY_ENABLE reset");
     expect_register(PHY_READY_ADDRESS, 0, "PHY_READY reset");
     for (int k = 0; k < LANES; k++) begin
@@ -1917,12 +2033,16 @@
     write_register(FRAME_NUMBER_ADDRESS, 32'hFFFF_FFFF);
     write_register(SYNC_ERRORS_ADDRESS, 32'hFFFF_FFFF);
     write_register(TIME_COUNT_ADDRESS, 32'hFFFF_FFFF);
+    write_register(CAPTURE_FRAME_ADDRESS, 32'hFFFF_FFFF);
+    write_register(CAPTURE_POSITION_ADDRESS, 32'hFFFF_FFFF);
     write_register(PHY_READY_ADDRESS, 32'hFFFF_FFFF);
     write_register(TIME_STATUS_ADDRESS, 32'hFFFF_FFFF);
     expect_register(BRIDGE_ID_ADDRESS, BRIDGE_ID_VALUE, "BRIDGE_ID after a write");
     expect_register(FRAME_NUMBER_ADDRESS, 0, "FRAME_NUMBER after a write");
     expect_register(SYNC_ERRORS_ADDRESS, 0, "SYNC_ERRORS after a write");
     expect_register(TIME_COUNT_ADDRESS, 0, "TIME_COUNT after a write");
+    expect_register(CAPTURE_FRAME_ADDRESS, 0, "CAPTURE_FRAME after a write");
+    expect_register(CAPTURE_POSITION_ADDRESS, 0, "CAPTURE_POSITION after a write");
     expect_register(PHY_READY_ADDRESS, 0, "PHY_READY after a write");
     expect_register(TIME_STATUS_ADDRESS, 0, "TIME_STATUS after a write");
     for (int p = 0; p < PARTITIONS; p++) begin
@@ -1991,7 +2111,7 @@
     expect_register(PHY_READY_ADDRESS, 32'hEDCB_A987, "PHY_READY after a change");
 
     // UNMAPPED ADDRESSES
-    unmapped = '{16'h0004, 16'h00FC, 16'h0118, 16'h0208, 16'h0FFC, 16'h1000, 16'h4000, 16'h7FFC,
+    unmapped = '{16'h0004, 16'h00FC, 16'h0120, 16'h0208, 16'h0FFC, 16'h1000, 16'h4000, 16'h7FFC,
                  16'h8024, 16'h807C, 16'h8000 + 16'h400 * 7 + 16'h180 + 16'h24, 16'h8000 + 16'h400 * 3 + 16'h200,
                  16'h8000 + 16'h400 * 5 + 16'h3FC, 16'hA000, 16'hFFFC};
     foreach (unmapped[i]) begin
@@ -2036,7 +2156,7 @@
         expected.push_back(control[other]);
         expect_error.push_back(0);
         if (k % 4 == 3) begin
-          transfers.push_back(transfer(1, 16'h0118, 32'hFFFF_FFFF, 4'hF));
+          transfers.push_back(transfer(1, 16'h0120, 32'hFFFF_FFFF, 4'hF));
           expected.push_back(0);
           expect_error.push_back(1);
         end else begin
@@ -2464,6 +2584,603 @@
     end
   endtask
 
+  // TIME CAPTURE
+  typedef struct {
+    bit          valid;
+    longint      cycle;       // sampling cycle of the TIME_COUNT read
+    logic [31:0] count;
+    logic [11:0] frame;
+    logic [23:0] position;
+    logic [23:0] length;
+  } capture_t;
+
+  capture_t last_capture;
+  int       pair_checks [5];        // no event between, then one entry per event kind
+  int       distance_count [64];    // sampling cycle minus the read's setup cycle
+  int       captures_checked = 0;
+  int       wrap_hits = 0;          // reads that sampled the last position of a frame
+  int       realign_hits = 0;       // reads that sampled the cycle before a realignment
+  int       aligned_hits = 0;       // reads that sampled the first cycle after one
+  int       cut_loaded = 0;         // TIME_COUNT reads cut by an APB reset that still loaded
+  int       cut_kept = 0;
+
+  function automatic string event_name(int index);
+    case (index)
+      0:       return "no event";
+      1:       return "a core reset";
+      2:       return "a start";
+      3:       return "a realignment";
+      default: return "a FRAME_LENGTH write";
+    endcase
+  endfunction
+
+  // Two captures against each other, or against the last event between them.
+  function automatic void check_pair(capture_t earlier, capture_t later, string what);
+    int between;
+    int last_event;
+    int rule;
+    logic [31:0] difference;
+    longint length;
+    longint first_length;
+    longint to_write;
+    longint total;
+    longint frames;
+    logic [11:0] expected_frame;
+    logic [23:0] expected_position;
+    between = 0;
+    last_event = -1;
+    foreach (event_cycle[i]) begin
+      if (event_cycle[i] > earlier.cycle && event_cycle[i] <= later.cycle) begin
+        between++;
+        last_event = i;
+      end
+    end
+    difference = later.count - earlier.count;
+    length = frame_cycles(later.length);
+    rule = (between == 0) ? 0 : int'(event_kind[last_event]) + 1;
+
+    case (rule)
+      0: begin
+        total = longint'(earlier.position) + longint'(difference);
+        expected_position = 24'(total % length);
+        expected_frame = earlier.frame + 12'(total / length);
+      end
+      1: begin
+        expected_position = '0;
+        expected_frame = '0;
+        if (later.count != 0) begin
+          fail($sformatf("time capture %s: TIME_COUNT %0d after a core reset, before the start", what, later.count));
+        end
+      end
+      4: begin
+        // The write was placed where no length decides a wrap, so any cycle of it gives this result.
+        if (between > 1) return;
+        first_length = frame_cycles(earlier.length);
+        to_write = event_cycle[last_event] - earlier.cycle;
+        total = longint'(earlier.position) + to_write;
+        frames = total / first_length;
+        total = total % first_length + longint'(difference) - to_write;
+        frames += total / length;
+        expected_position = 24'(total % length);
+        expected_frame = earlier.frame + 12'(frames);
+      end
+      default: begin
+        expected_position = 24'(longint'(later.count) % length);
+        expected_frame = 12'(event_value[last_event]) + 12'(longint'(later.count) / length);
+      end
+    endcase
+
+    pair_checks[rule]++;
+    if (later.frame != expected_frame || later.position != expected_position) begin
+      fail($sformatf("time capture %s: CAPTURE_FRAME %03h CAPTURE_POSITION %0d, expected %03h and %0d from the capture of frame %03h position %0d %0d cycles earlier with %s between",
+                     what, later.frame, later.position, expected_frame, expected_position, earlier.frame, earlier.position,
+                     difference, event_name(rule)));
+    end
+  endfunction
+
+  // Places a TIME_COUNT read in the cycle whose time_count it returned, within the read's own cycles,
+  // and compares the capture registers with the frame number and position of that cycle.
+  function automatic void judge_capture(string what, logic [31:0] count, longint first, longint last, longint setup,
+                                        logic [31:0] frame_word, logic [31:0] position_word);
+    longint sample;
+    bit exact;
+    int slot;
+    capture_t now;
+    sample = -1;
+    exact = 0;
+    for (longint c = first; c <= last; c++) begin
+      slot = history_slot(c);
+      if (slot < 0 || !history_known[slot]) begin
+        fail($sformatf("time capture %s: cycle %0d of the read is not known to the time base model", what, c));
+        last_capture.valid = 0;
+        return;
+      end
+      if (history_count[slot] == count && !exact) begin
+        if (sample < 0) sample = c;
+        if (history_frame[slot] == frame_word[11:0] && history_position[slot] == position_word[23:0]) begin
+          sample = c;
+          exact = 1;
+        end
+      end
+    end
+    if (sample < 0) begin
+      fail($sformatf("time capture %s: TIME_COUNT read %0d, which the time base did not hold in cycles %0d to %0d", what,
+                     count, first, last));
+      last_capture.valid = 0;
+      return;
+    end
+    slot = history_slot(sample);
+    if (frame_word[31:12] != 0 || position_word[31:24] != 0) begin
+      fail($sformatf("time capture %s: CAPTURE_FRAME %08h, CAPTURE_POSITION %08h with unused bits set", what, frame_word,
+                     position_word));
+    end
+    if (frame_word[11:0] != history_frame[slot]) begin
+      fail($sformatf("time capture %s: CAPTURE_FRAME %03h, the frame number was %03h in the sampling cycle (TIME_COUNT %0d)",
+                     what, frame_word[11:0], history_frame[slot], count));
+    end
+    if (position_word[23:0] != history_position[slot]) begin
+      fail($sformatf("time capture %s: CAPTURE_POSITION %0d, the frame position was %0d in the sampling cycle (TIME_COUNT %0d)",
+                     what, position_word[23:0], history_position[slot], count));
+    end
+
+    captures_checked++;
+    if (setup >= 0 && sample >= setup && sample - setup < 64) distance_count[sample - setup]++;
+    if (history_started[slot] && longint'(history_position[slot]) == frame_cycles(history_length[slot]) - 1) wrap_hits++;
+    foreach (event_cycle[i]) begin
+      if (event_kind[i] == EVENT_REALIGN && event_cycle[i] == sample + 1) realign_hits++;
+      if (event_kind[i] == EVENT_REALIGN && event_cycle[i] == sample) aligned_hits++;
+    end
+
+    now.valid = 1;
+    now.cycle = sample;
+    now.count = count;
+    now.frame = frame_word[11:0];
+    now.position = position_word[23:0];
+    now.length = history_length[slot];
+    if (last_capture.valid) check_pair(last_capture, now, what);
+    last_capture = now;
+  endfunction
+
+  // A TIME_COUNT read and the two capture registers, as three transfers or back to back.
+  task automatic take_capture(string what, bit back_to_back = 0);
+    logic [31:0] count;
+    logic [31:0] frame_word;
+    logic [31:0] position_word;
+    bit error;
+    longint first;
+    longint setup;
+    longint last;
+    first = cycle;
+    setup = -1;
+    if (back_to_back) begin
+      apb_transfer_t transfers [$];
+      logic [31:0] results [$];
+      bit errors [$];
+      transfers.push_back(transfer(0, TIME_COUNT_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
+      fork
+        u_apb.chain(transfers, results, errors);
+        begin
+          @(posedge apb_clk);
+          setup = cycle;
+        end
+      join
+      last = cycle;
+      if (results.size() != 3 || errors[0] || errors[1] || errors[2]) begin
+        fail($sformatf("time capture %s: back-to-back TIME_COUNT and capture reads ended early or with PSLVERR", what));
+        last_capture.valid = 0;
+        return;
+      end
+      count = results[0];
+      frame_word = results[1];
+      position_word = results[2];
+    end else begin
+      fork
+        u_apb.access(0, TIME_COUNT_ADDRESS, '0, 4'h0, count, error);
+        begin
+          @(posedge apb_clk);
+          setup = cycle;
+        end
+      join
+      last = cycle;
+      if (error) begin
+        fail($sformatf("time capture %s: TIME_COUNT read ended with PSLVERR", what));
+        last_capture.valid = 0;
+        return;
+      end
+      read_register(CAPTURE_FRAME_ADDRESS, frame_word);
+      read_register(CAPTURE_POSITION_ADDRESS, position_word);
+    end
+    judge_capture(what, count, first, last, setup, frame_word, position_word);
+  endtask
+
+  task automatic expect_kept(string what);
+    if (!last_capture.valid) begin
+      fail($sformatf("time capture %s: no capture to compare with", what));
+      return;
+    end
+    expect_register(CAPTURE_FRAME_ADDRESS, {20'h0, last_capture.frame}, $sformatf("time capture: CAPTURE_FRAME %s", what));
+    expect_register(CAPTURE_POSITION_ADDRESS, {8'h0, last_capture.position}, $sformatf("time capture: CAPTURE_POSITION %s", what));
+  endtask
+
+  task automatic sync_at(longint at, logic [11:0] number);
+    if (sync_next == sync_count) begin
+      sync_count = 0;
+      sync_next = 0;
+    end
+    if (at < cycle + 2) begin
+      fail($sformatf("time capture: frame_sync for cycle %0d scheduled at cycle %0d", at, cycle));
+    end
+    schedule_sync(at, number);
+  endtask
+
+  // Frame position of a later cycle, when no event comes before it.
+  function automatic longint position_at(longint c);
+    return (longint'(base_position) + c - (cycle + 1)) % frame_cycles(base_length);
+  endfunction
+
+  // The model takes the new length at the end of the write. That is exact only while no cycle of the
+  // write decides a wrap under either length, so the run places its writes early in a frame.
+  task automatic write_frame_length(logic [23:0] length);
+    longint first;
+    longint limit;
+    int slot;
+    first = cycle;
+    write_register(FRAME_LENGTH_ADDRESS, {8'h00, length});
+    limit = frame_cycles(base_length);
+    if (frame_cycles(length) < limit) limit = frame_cycles(length);
+    for (longint c = first; c <= cycle; c++) begin
+      slot = history_slot(c);
+      if (slot >= 0 && history_started[slot] && longint'(history_position[slot]) >= limit - 1) begin
+        fail($sformatf("time capture: FRAME_LENGTH write of %0d meets a frame wrap at cycle %0d", length, c));
+        break;
+      end
+    end
+    if (base_started) log_event(EVENT_LENGTH, first, length);
+    base_length = length;
+  endtask
+
+  // A core reset alone, while back-to-back capture reads are under way. It ends just after the last of
+  // them, and reads start again in the next APB cycle.
+  task automatic core_reset_in_traffic(string what);
+    apb_transfer_t transfers [$];
+    logic [31:0] results [$];
+    bit errors [$];
+    logic [31:0] data;
+    bit error;
+    int refused;
+    real rise;
+    for (int i = 0; i < 6; i++) begin
+      transfers.push_back(transfer(0, TIME_COUNT_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
+    end
+    fork
+      u_apb.chain(transfers, results, errors);
+      begin
+        @(posedge apb_clk);
+        #(7.0 * APB_PERIOD + 3.1);
+        core_rst_n = 0;
+      end
+    join
+    if (results.size() != transfers.size()) begin
+      fail($sformatf("time capture: %0d of %0d transfers completed around a core reset %s", results.size(), transfers.size(), what));
+    end else if (!errors[transfers.size() - 1]) begin
+      fail($sformatf("time capture: last transfer during a core reset %s completed without PSLVERR", what));
+    end
+    if (core_rst_n !== 1'b0) begin
+      fail($sformatf("time capture: core reset %s ended before the transfers", what));
+    end
+
+    core_rst_n = 1;
+    rise = $realtime;
+    refused = 0;
+    forever begin
+      u_apb.access(0, CAPTURE_FRAME_ADDRESS, '0, 4'h0, data, error);
+      if (!error) break;
+      refused++;
+      if (refused > 40) begin
+        fail($sformatf("time capture: core domain still in reset after a core reset %s", what));
+        break;
+      end
+    end
+    if (refused == 0) begin
+      fail($sformatf("time capture: read in the first APB cycle after a core reset %s completed without PSLVERR", what));
+    end
+    if ($realtime - rise < 64.0 * core_period) begin
+      fail($sformatf("time capture: read completed %0.1f ns after a core reset %s", $realtime - rise, what));
+    end
+    if (data != 0) begin
+      fail($sformatf("time capture: CAPTURE_FRAME %08h after a core reset %s", data, what));
+    end
+    expect_register(CAPTURE_POSITION_ADDRESS, 0, $sformatf("time capture: CAPTURE_POSITION after a core reset %s", what));
+    expect_register(TIME_STATUS_ADDRESS, 0, $sformatf("time capture: TIME_STATUS after a core reset %s", what));
+    take_capture($sformatf("after a core reset %s, before the start", what));
+  endtask
+
+  // An APB reset alone, stepped through a TIME_COUNT read or a capture read, with a read in the first
+  // APB cycle after it. A TIME_COUNT read that the core half has issued may still load the registers.
+  task automatic apb_reset_trial(int offset, bit time_read);
+    logic [31:0] data;
+    logic [31:0] frame_word;
+    logic [31:0] position_word;
+    bit error;
+    bit cut;
+    longint first;
+    longint setup;
+    int slot;
+    capture_t kept;
+    kept = last_capture;
+    first = cycle;
+    fork
+      u_apb.access(0, time_read ? TIME_COUNT_ADDRESS : CAPTURE_FRAME_ADDRESS, '0, 4'h0, data, error);
+      begin
+        @(posedge apb_clk);
+        setup = cycle;
+        #(APB_PERIOD + real'(offset) * core_period + 0.31);
+        apb_rst_n = 0;
+        #(4.0 * APB_PERIOD + 2.2);
+        apb_rst_n = 1;
+      end
+    join
+    cut = u_apb.aborted;
+    wait (apb_rst_n === 1'b1);
+    u_apb.access(0, CAPTURE_POSITION_ADDRESS, '0, 4'h0, position_word, error);
+    if (error || u_apb.aborted) begin
+      fail($sformatf("time capture: read in the first cycle after an APB reset %0d cycles into a transfer ended with PSLVERR", offset));
+    end
+    read_register(CAPTURE_FRAME_ADDRESS, frame_word);
+
+    if (!cut && time_read) begin
+      judge_capture($sformatf("with an APB reset %0d cycles into it", offset), data, first, cycle, setup, frame_word,
+                    position_word);
+    end else if (!cut) begin
+      if (data != {20'h0, kept.frame}) begin
+        fail($sformatf("time capture: CAPTURE_FRAME read %08h before an APB reset, kept %03h", data, kept.frame));
+      end
+      expect_kept($sformatf("after an APB reset %0d cycles after a capture read", offset));
+    end else if (frame_word[11:0] == kept.frame && position_word[23:0] == kept.position && frame_word[31:12] == 0
+                 && position_word[31:24] == 0) begin
+      last_capture = kept;
+      if (time_read) cut_kept++;
+    end else if (!time_read) begin
+      fail($sformatf("time capture: capture %03h %0d after an APB reset %0d cycles into a capture read, kept %03h %0d",
+                     frame_word, position_word, offset, kept.frame, kept.position));
+    end else begin
+      // The cut read landed: the registers must hold one cycle of the read, which then stands as the last capture.
+      last_capture.valid = 0;
+      for (longint c = first; c <= cycle; c++) begin
+        slot = history_slot(c);
+        if (slot >= 0 && history_known[slot] && {20'h0, history_frame[slot]} == frame_word
+            && {8'h0, history_position[slot]} == position_word) begin
+          last_capture.valid = 1;
+          last_capture.cycle = c;
+          last_capture.count = history_count[slot];
+          last_capture.frame = history_frame[slot];
+          last_capture.position = history_position[slot];
+          last_capture.length = history_length[slot];
+          break;
+        end
+      end
+      if (last_capture.valid) begin
+        cut_loaded++;
+      end else begin
+        fail($sformatf("time capture: capture %08h %08h after an APB reset %0d cycles into a TIME_COUNT read is neither kept nor from a cycle of the read",
+                       frame_word, position_word, offset));
+      end
+    end
+  endtask
+
+  task automatic run_capture();
+    logic [31:0] data;
+    bit error;
+    longint wrap_cycle;
+    longint sync_cycle_at;
+    longint setup;
+    int distance;
+    logic [3:0] strobes [11] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0101, 4'b1010,
+                                 4'b0111, 4'b1111};
+    logic [15:0] other_reads [9] = '{BRIDGE_ID_ADDRESS, TIME_CONTROL_ADDRESS, TIME_STATUS_ADDRESS, FRAME_LENGTH_ADDRESS,
+                                     FRAME_NUMBER_ADDRESS, SYNC_ERRORS_ADDRESS, PHY_ENABLE_ADDRESS, PHY_READY_ADDRESS,
+                                     16'h8000 + 16'h400 * 6 + 16'h80 + FILL};
+    int aim [12] = '{0, -1, 1, 0, -1, 2, 0, -1, 1, 0, -1, 0};
+    watchdog_ns = 160000.0;
+    time_model_on = 1;
+    frame_number_noise = 1;
+    last_capture.valid = 0;
+    foreach (pair_checks[i]) pair_checks[i] = 0;
+    foreach (distance_count[i]) distance_count[i] = 0;
+
+    // MAP AND RESET VALUES
+    expect_register(CAPTURE_FRAME_ADDRESS, 0, "time capture: CAPTURE_FRAME reset");
+    expect_register(CAPTURE_POSITION_ADDRESS, 0, "time capture: CAPTURE_POSITION reset");
+    u_apb.access(0, 16'h0120, '0, 4'h0, data, error);
+    if (!error) fail("time capture: read of unmapped 16'h0120 completed without PSLVERR");
+    u_apb.access(1, 16'h0120, 32'hFFFF_FFFF, 4'hF, data, error);
+    if (!error) fail("time capture: write of unmapped 16'h0120 completed without PSLVERR");
+
+    // BEFORE THE START
+    take_capture("before the start");
+    take_capture("before the start, back to back", 1);
+
+    // LANES RUNNING, EACH RESET ALONE
+    base = cycle + 10;
+    start_all_lanes(NOMINAL_NUM, NOMINAL_DEN, base, 100, 4096);
+    sync_at(base + 2, 12'h0FD);
+    wait_until(base + 700);
+    expect_all_synced("before the capture resets");
+    take_capture("after the start");
+    take_capture("with lanes running", 1);
+    take_capture("with lanes running");
+
+    lockstep_check = 1;
+    for (int offset = -4; offset <= 60; offset += 8) begin
+      apb_reset_trial(offset, 1);
+      take_capture($sformatf("after an APB reset %0d cycles into a TIME_COUNT read", offset));
+      apb_reset_trial(offset, 0);
+      take_capture($sformatf("after an APB reset %0d cycles into a capture read", offset));
+    end
+
+    // A TIME_COUNT read that starts while the APB domain is held in reset is never taken.
+    apb_rst_n = 0;
+    repeat (5) @(posedge apb_clk);
+    fork
+      u_apb.access(0, TIME_COUNT_ADDRESS, '0, 4'h0, data, error);
+      begin
+        repeat (3) @(posedge apb_clk);
+        #2.2;
+        apb_rst_n = 1;
+      end
+    join
+    if (!u_apb.aborted) fail("time capture: TIME_COUNT read completed during an APB reset");
+    expect_kept("after a TIME_COUNT read during an APB reset");
+    take_capture("after a TIME_COUNT read during an APB reset");
+    lockstep_check = 0;
+    expect_all_synced("after the APB resets");
+    note($sformatf("TIME_COUNT reads cut by an APB reset: %0d loaded the capture registers, %0d left them", cut_loaded, cut_kept));
+
+    core_reset_in_traffic("with lanes running");
+    restart_traffic("after the core reset of the capture run");
+    take_capture("after the restart");
+    take_capture("after the restart, back to back", 1);
+    for (int k = 0; k < LANES; k++) lane_active[k] = 0;
+    wait_cycles(40);
+
+    // FRAME LENGTH 1500
+    core_reset_in_traffic("with the lanes stopped");
+    clear_checker();
+    write_frame_length(24'd1500);
+    take_capture("after a FRAME_LENGTH write before the start");
+    sync_at(cycle + 30, 12'hFFD);
+    wait_cycles(100);
+    for (int i = 0; i < 6; i++) begin
+      take_capture($sformatf("in a frame of 1500, %0d", i), i % 2);
+      wait_cycles(600 + 37 * i);
+    end
+
+    // A frame_sync where the frame wraps anyway changes nothing, its frame number included.
+    wrap_cycle = cycle + 1 + (1499 - longint'(base_position));
+    if (wrap_cycle < cycle + 40) wrap_cycle += 1500;
+    sync_at(wrap_cycle - 1, 12'h3C3);
+    wait_until(wrap_cycle + 20);
+    take_capture("after an on-boundary frame_sync");
+
+    while (!(base_position >= 5 && base_position < 20)) wait_cycles(1);
+    write_frame_length(24'd700);
+    wait_cycles(2000);
+    take_capture("after FRAME_LENGTH 1500 to 700");
+    wait_cycles(300);
+    take_capture("in a frame of 700");
+
+    sync_cycle_at = cycle + 30;
+    if (position_at(sync_cycle_at + 1) == 699) sync_cycle_at++;
+    sync_at(sync_cycle_at, 12'h7A1);
+    wait_cycles(1000);
+    take_capture("after a realignment in a frame of 700");
+
+    // FRAME LENGTH 11
+    core_reset_in_traffic("in a frame of 700");
+    write_frame_length(24'd11);
+    sync_at(cycle + 30, 12'hFF9);
+    wait_cycles(60);
+    for (int i = 0; i < 40; i++) begin
+      take_capture($sformatf("in a frame of 11, %0d", i), i % 3 == 0);
+      wait_cycles((i * 7) % 23);
+    end
+
+    // REALIGNMENT CYCLE
+    // Each frame_sync is placed from the usual distance between a read's setup edge and the cycle it
+    // samples, so that the read lands on the cycle before the realignment or next to it.
+    distance = 0;
+    for (int d = 0; d < 64; d++) begin
+      if (distance_count[d] > distance_count[distance]) distance = d;
+    end
+    note($sformatf("TIME_COUNT reads sample mostly %0d core cycles after their setup edge", distance));
+    foreach (aim[trial]) begin
+      take_capture($sformatf("before aimed realignment %0d", trial));
+      wait_cycles(40);
+      fork
+        take_capture($sformatf("aimed at realignment %0d", trial));
+        begin
+          @(posedge apb_clk);
+          setup = cycle;
+          sync_at(setup + distance - 1 + aim[trial], 12'h200 + 12'(trial * 37));
+        end
+      join
+      wait_cycles(300);
+    end
+
+    // KEPT UNTIL THE NEXT TIME_COUNT READ
+    take_capture("before the retention checks");
+    expect_kept("read back");
+    expect_kept("read again");
+    foreach (other_reads[i]) read_register(other_reads[i], data);
+    expect_kept("after reads of other registers");
+    write_register(TIME_COUNT_ADDRESS, 32'hFFFF_FFFF);
+    expect_kept("after a write of TIME_COUNT");
+    u_apb.access(0, 16'h0120, '0, 4'h0, data, error);
+    if (!error) fail("time capture: read of unmapped 16'h0120 completed without PSLVERR");
+    u_apb.access(1, 16'h0120, 32'hFFFF_FFFF, 4'hF, data, error);
+    if (!error) fail("time capture: write of unmapped 16'h0120 completed without PSLVERR");
+    expect_kept("after accesses to 16'h0120");
+    foreach (strobes[i]) begin
+      write_register(CAPTURE_FRAME_ADDRESS, ~{20'h0, last_capture.frame}, strobes[i]);
+      write_register(CAPTURE_POSITION_ADDRESS, ~{8'h0, last_capture.position}, strobes[i]);
+      expect_kept($sformatf("after writes with strobes %04b", strobes[i]));
+    end
+    sync_cycle_at = cycle + 30;
+    if (position_at(sync_cycle_at + 1) == 10) sync_cycle_at++;
+    sync_at(sync_cycle_at, 12'h5E5);
+    wait_cycles(200);
+    expect_kept("across a realignment");
+    wrap_cycle = cycle + 1 + (10 - longint'(base_position));
+    if (wrap_cycle < cycle + 40) wrap_cycle += 11 * 4;
+    sync_at(wrap_cycle - 1, 12'h0AA);
+    wait_cycles(200);
+    expect_kept("across an on-boundary frame_sync");
+    expect_register(16'h011B, {20'h0, last_capture.frame}, "time capture: CAPTURE_FRAME at byte address 16'h011B");
+    expect_register(16'h011E, {8'h0, last_capture.position}, "time capture: CAPTURE_POSITION at byte address 16'h011E");
+    begin
+      apb_transfer_t transfers [$];
+      logic [31:0] results [$];
+      bit errors [$];
+      logic [31:0] expected [$];
+      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, FRAME_NUMBER_ADDRESS, 0, 0));
+      transfers.push_back(transfer(1, CAPTURE_FRAME_ADDRESS, 32'hFFFF_FFFF, 4'hF));
+      transfers.push_back(transfer(0, CAPTURE_POSITION_ADDRESS, 0, 0));
+      transfers.push_back(transfer(0, CAPTURE_FRAME_ADDRESS, 0, 0));
+      u_apb.chain(transfers, results, errors);
+      expected = '{{20'h0, last_capture.frame}, {8'h0, last_capture.position}, 32'h0, 32'h0,
+                   {8'h0, last_capture.position}, {20'h0, last_capture.frame}};
+      if (results.size() != transfers.size()) begin
+        fail("time capture: back-to-back capture reads ended early");
+      end else begin
+        foreach (transfers[i]) begin
+          if (errors[i] || (i != 2 && results[i] != expected[i])) begin
+            fail($sformatf("time capture: back-to-back transfer %0d to 16'h%04h read %08h error %0d, expected %08h", i,
+                           transfers[i].address, results[i], errors[i], expected[i]));
+          end
+        end
+      end
+    end
+    take_capture("after the retention checks");
+
+    // COVERAGE OF THE RUN
+    if (wrap_hits == 0) fail("time capture: no TIME_COUNT read sampled the last cycle of a frame");
+    if (realign_hits == 0) fail("time capture: no TIME_COUNT read sampled the cycle before a realignment");
+    if (aligned_hits == 0) fail("time capture: no TIME_COUNT read sampled the first cycle after a realignment");
+    for (int rule = 0; rule < 5; rule++) begin
+      if (pair_checks[rule] == 0) fail($sformatf("time capture: no capture pair with %s between", event_name(rule)));
+    end
+    note($sformatf("%0d captures checked, %0d at a frame wrap, %0d before and %0d after a realignment", captures_checked,
+                   wrap_hits, realign_hits, aligned_hits));
+    note($sformatf("capture pairs with no event %0d, a core reset %0d, a start %0d, a realignment %0d, a FRAME_LENGTH write %0d",
+                   pair_checks[0], pair_checks[1], pair_checks[2], pair_checks[3], pair_checks[4]));
+  endtask
+
   function automatic longint total_outputs();
     longint total;
     total = 0;
@@ -2484,6 +3201,7 @@
       "target":     run_target();
       "delay":      run_delay();
       "radio_frame": run_radio_frame();
+      "capture":    run_capture();
       "delay_nominal", "delay_target", "delay_fast", "delay_slow", "delay_realign": begin
         watchdog_ns = 160000.0;
         run_cases('{test_name});
