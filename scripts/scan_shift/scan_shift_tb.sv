// Scan shift testbench: loads every chain, captures once and unloads, in the chain order of the report.
`timescale 1ns / 100ps

module scan_shift_tb;

  `include "scan_shift_params.svh"

  localparam int MARGIN = 128;
  localparam int WALK_LENGTH = 64;
  localparam int SHIFT_CYCLES = MAX_LENGTH + MARGIN;
  localparam int FUNCTIONAL_CYCLES = 4;

  // CLOCKS AND CONTROLS
  // Both clocks run at 10 ns, and inputs change 4 ns before each core_clk edge. apb_clk rises 2.5 ns after
  // core_clk during the load and 2.5 ns before it from the capture on, so that a chain that passes from
  // one domain to the other without a lockup latch drops a bit in one of the two shifts.
  logic core_clock = 1'b0;
  logic apb_clock = 1'b0;
  logic scan_enable = 1'b0;
  logic test_enable = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_input = '0;
  wire [CHAIN_COUNT-1:0] scan_output;
  bit apb_first = 1'b0;

  initial begin
    forever begin
      #5 core_clock = 1'b1;
      #5 core_clock = 1'b0;
    end
  end

  // The apb_clk phase is chosen 0.5 ns before each input change, and the pulse that spans the change
  // is cut to 3 ns.
  initial begin
    #0.5;
    forever begin
      if (apb_first) begin
        apb_clock = 1'b0;
        #2 apb_clock = 1'b1;
        #5 apb_clock = 1'b0;
        #3;
      end else begin
        #2 apb_clock = 1'b0;
        #5 apb_clock = 1'b1;
        #3;
      end
    end
  end

  // DESIGN AND FLOP PROBES
  // flop_state is the bit a flop holds, the complement of its QN.
  bit [FLOP_COUNT-1:0] flop_state;
  bit [FLOP_COUNT-1:0] flop_data;
  bit [FLOP_COUNT-1:0] flop_scan_data;
  bit [FLOP_COUNT-1:0] flop_clock;

  `include "scan_shift_design.svh"

  // TABLES
  // A chain entry holds the output polarity in bit 31 and the length below. A flop entry holds its polarity
  // against the scan input in bit 31, its chain in bits 30 to 24 and its position below.
  logic [31:0] chain_entry [CHAIN_COUNT];
  logic [31:0] flop_entry [FLOP_COUNT];
  int chain_length [CHAIN_COUNT];
  bit chain_inverted [CHAIN_COUNT];
  int flop_chain [FLOP_COUNT];
  int flop_position [FLOP_COUNT];
  bit flop_inverted [FLOP_COUNT];
  int flop_at [CHAIN_COUNT][MAX_LENGTH];

  function automatic void read_tables();
    $readmemh(CHAIN_TABLE, chain_entry);
    $readmemh(FLOP_TABLE, flop_entry);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      chain_inverted[chain] = chain_entry[chain][31];
      chain_length[chain] = int'(chain_entry[chain][23:0]);
    end
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      flop_inverted[flop] = flop_entry[flop][31];
      flop_chain[flop] = int'(flop_entry[flop][30:24]);
      flop_position[flop] = int'(flop_entry[flop][23:0]);
      flop_at[flop_chain[flop]][flop_position[flop]] = flop;
    end
  endfunction

  // PATTERNS
  // A walking one at a different phase on each chain, then a pseudo-random tail.
  bit load_pattern [CHAIN_COUNT][SHIFT_CYCLES];
  bit unload_pattern [CHAIN_COUNT][SHIFT_CYCLES];
  bit load_seen [CHAIN_COUNT][SHIFT_CYCLES + 1];
  bit unload_seen [CHAIN_COUNT][SHIFT_CYCLES + 1];

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (chain + 1) * 32'h0101_0101;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < WALK_LENGTH) begin
          load_pattern[chain][cycle] = cycle % 16 == chain % 16;
          unload_pattern[chain][cycle] = cycle % 16 != (chain + 8) % 16;
        end else begin
          load_pattern[chain][cycle] = state[0];
          unload_pattern[chain][cycle] = state[16];
        end
      end
    end
  endfunction

  // SHIFT
  // Drives one pattern bit a cycle and keeps every scan output as seen before each edge.
  task automatic shift(input bit is_load);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (is_load) begin
          load_seen[chain][cycle] = scan_output[chain];
        end else begin
          unload_seen[chain][cycle] = scan_output[chain];
        end
        if (cycle < SHIFT_CYCLES) begin
          scan_input[chain] = is_load ? load_pattern[chain][cycle] : unload_pattern[chain][cycle];
        end
      end
      if (cycle < SHIFT_CYCLES) begin
        scan_enable = 1'b1;
        if (is_load && cycle == SHIFT_CYCLES - 1) apb_first = 1'b1;
        #10;
      end
    end
  endtask

  // RESULTS
  int shift_errors [CHAIN_COUNT];
  int load_errors [CHAIN_COUNT];
  int capture_errors [CHAIN_COUNT];
  int unload_errors [CHAIN_COUNT];
  int told_apart [CHAIN_COUNT];
  int not_clocked [CHAIN_COUNT];
  string first_error [CHAIN_COUNT];

  function automatic void note_error(int chain, string text);
    if (first_error[chain] == "") first_error[chain] = text;
  endfunction

  // LOAD CHECK
  function automatic void check_load();
    int chain;
    int position;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      chain = flop_chain[flop];
      position = flop_position[flop];
      if (flop_state[flop] != (load_pattern[chain][SHIFT_CYCLES - 1 - position] ^ flop_inverted[flop])) begin
        load_errors[chain]++;
        note_error(chain, $sformatf("load: position %0d holds the wrong bit", position));
      end
    end
  endfunction

  // CAPTURE CHECK
  // A flop whose clock pin rose on the apb_clk edge must hold the D it saw before that edge, one clocked on
  // the core_clk edge the D it saw before its own edge, and a gated flop its old state.
  bit [FLOP_COUNT-1:0] state_before;
  bit [FLOP_COUNT-1:0] data_early;
  bit [FLOP_COUNT-1:0] data_late;
  bit [FLOP_COUNT-1:0] scan_data_early;
  bit [FLOP_COUNT-1:0] scan_data_late;
  bit [FLOP_COUNT-1:0] clock_early;
  bit [FLOP_COUNT-1:0] clock_middle;
  bit [FLOP_COUNT-1:0] captured;
  bit [FLOP_COUNT-1:0] captured_clock;

  function automatic void check_capture();
    int chain;
    int position;
    bit expected;
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      chain = flop_chain[flop];
      position = flop_position[flop];
      if (clock_early[flop]) begin
        capture_errors[chain]++;
        note_error(chain, $sformatf("capture: position %0d has its clock high before the edge", position));
      end else begin
        if (clock_middle[flop]) begin
          expected = data_early[flop];
          told_apart[chain] += int'(data_early[flop] != scan_data_early[flop]);
        end else if (captured_clock[flop]) begin
          expected = data_late[flop];
          told_apart[chain] += int'(data_late[flop] != scan_data_late[flop]);
        end else begin
          expected = state_before[flop];
          not_clocked[chain]++;
        end
        if (captured[flop] != expected) begin
          capture_errors[chain]++;
          note_error(chain, $sformatf("capture: position %0d did not take its D", position));
        end
      end
    end
  endfunction

  // SHIFT AND UNLOAD CHECKS
  // The load pattern must reach the scan output after exactly the chain's length. On unload the captured
  // states leave first, last position first, and the unload pattern follows them.
  function automatic void check_streams(int chain);
    int length = chain_length[chain];
    bit inverted = chain_inverted[chain];
    int flop;
    for (int cycle = length; cycle <= SHIFT_CYCLES; cycle++) begin
      if (load_seen[chain][cycle] != (load_pattern[chain][cycle - length] ^ inverted)) begin
        shift_errors[chain]++;
      end
      if (unload_seen[chain][cycle] != (unload_pattern[chain][cycle - length] ^ inverted)) begin
        unload_errors[chain]++;
        note_error(chain, "unload: the unload pattern is out of step");
      end
    end
    for (int cycle = 0; cycle < length; cycle++) begin
      flop = flop_at[chain][length - 1 - cycle];
      if (unload_seen[chain][cycle] != (captured[flop] ^ flop_inverted[flop] ^ inverted)) begin
        unload_errors[chain]++;
        note_error(chain, $sformatf("unload: position %0d came out wrong", length - 1 - cycle));
      end
    end
  endfunction

  // Lag of the load pattern in a scan output stream with the given polarity, or -1 when no lag fits the whole
  // stream behind it.
  function automatic int pattern_lag(int chain, bit polarity);
    bit fits;
    for (int lag = 1; lag + 32 <= SHIFT_CYCLES; lag++) begin
      fits = 1'b1;
      for (int cycle = lag; cycle <= SHIFT_CYCLES && fits; cycle++) begin
        fits = load_seen[chain][cycle] == (load_pattern[chain][cycle - lag] ^ polarity);
      end
      if (fits) return lag;
    end
    return -1;
  endfunction

  // VERDICT
  function automatic bit report_chain(int chain);
    bit inverted = chain_inverted[chain];
    int errors = shift_errors[chain] + load_errors[chain] + capture_errors[chain] + unload_errors[chain];
    int lag;
    string shift_text;
    string first_text = "";
    if (shift_errors[chain] == 0) begin
      shift_text = $sformatf("out after %0d", chain_length[chain]);
    end else begin
      lag = pattern_lag(chain, inverted);
      if (lag >= 0) begin
        shift_text = $sformatf("out after %0d", lag);
      end else begin
        lag = pattern_lag(chain, !inverted);
        if (lag >= 0) begin
          shift_text = $sformatf("out after %0d with the other polarity", lag);
        end else begin
          shift_text = "not found";
        end
      end
    end
    if (first_error[chain] != "") begin
      first_text = {"; first: ", first_error[chain]};
    end
    $display("scan_shift: chain %2d %s, %5d flops, %s output, pattern %s; wrong: shift %0d, load %0d, capture %0d, unload %0d; capture told D from SI at %0d flops, %0d gated%s",
             chain, errors == 0 ? "PASS" : "FAIL", chain_length[chain], inverted ? "inverted" : "true", shift_text,
             shift_errors[chain], load_errors[chain], capture_errors[chain], unload_errors[chain],
             told_apart[chain], not_clocked[chain], first_text);
    return errors == 0;
  endfunction

  // SEQUENCE
  initial begin
    int failed;
    read_tables();
    make_patterns();

    // Functional cycles in test mode
    #1;
    repeat (FUNCTIONAL_CYCLES) #10;

    // Load
    // Shift starts with the first pattern bit. Afterwards every flop must hold the bit that its position
    // and polarity in the report predict.
    shift(1'b1);
    probe_flops();
    check_load();

    // Capture
    // One cycle with scan enable low, probed before the apb_clk edge, between the edges and while both
    // clocks are still high.
    scan_enable = 1'b0;
    #1;
    probe_flops();
    state_before = flop_state;
    data_early = flop_data;
    scan_data_early = flop_scan_data;
    clock_early = flop_clock;
    #2;
    probe_flops();
    data_late = flop_data;
    scan_data_late = flop_scan_data;
    clock_middle = flop_clock;
    #2;
    probe_flops();
    captured = flop_state;
    captured_clock = flop_clock;
    check_capture();
    #5;

    // Unload
    shift(1'b0);

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      check_streams(chain);
      failed += int'(!report_chain(chain));
    end
    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains and %0d flops load, capture and unload as reported", CHAIN_COUNT, FLOP_COUNT);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
