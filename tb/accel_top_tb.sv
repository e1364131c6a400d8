// Self-checking testbench of accel_top against the reference model's vectors.
module accel_top_tb;

  localparam int SEGMENT_WORDS = 256;
  localparam int TWIDDLE_WORDS = 256;
  localparam int MAX_TS_WORDS = 4096;
  localparam int MAX_CAND_WORDS = 1024;
  localparam int MAX_WRITES = 256;
  localparam int MAX_META = 32;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  // Copies of the thresholds-0 segment fed while cand_ready is held low, more
  // than the engine can take in before the time-series port stops
  localparam int STALL_SEGMENTS = 6;

  // 16 hclk cycles and the synchronizer's margin, in clk cycles
  localparam int STATUS_AGE_CYCLES = 36;

  // entries of the top's candidate FIFO, and u_sum's credits
  localparam int CAND_FIFO_WORDS = 4;

  // Outputs answer a reset pin by the third rising edge after it falls, so
  // they are judged in reset from this many falling edges on.
  localparam int RESET_ENTRY_CYCLES = 3;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_APPLY = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLAMPS = 12'h00C;
  localparam logic [11:0] REG_PASSES = 12'h010;
  localparam logic [11:0] REG_SCALE1 = 12'h014;
  localparam logic [11:0] REG_SCALE2 = 12'h018;
  localparam logic [11:0] REG_SCALE4 = 12'h01C;
  localparam logic [11:0] REG_THRESH1 = 12'h020;
  localparam logic [11:0] REG_THRESH2 = 12'h024;
  localparam logic [11:0] REG_THRESH4 = 12'h028;
  localparam logic [11:0] REG_LANE = 12'h040;
  localparam logic [11:0] REG_TWIDDLE = 12'h800;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_ENGINE_IDLE = 2;
  localparam int STATUS_ENABLE_APPLIED = 3;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // candidate ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_PATTERN = 4;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [63:0] ts_data;
  logic ts_valid = 1'b0;
  logic ts_ready;
  logic [63:0] cand_data;
  logic cand_valid;
  logic cand_ready = 1'b0;

  logic hsel = 1'b0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic hready = 1'b1;
  logic [11:0] haddr = '0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  accel_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ts_data    (ts_data),
    .ts_valid   (ts_valid),
    .ts_ready   (ts_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .hsel       (hsel),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .haddr      (haddr),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run bookkeeping
  string test_name = "";
  real period_ns = 1.0;
  real hclk_period_ns = 2.0;
  longint cycle = 0;
  longint hcycle = 0;
  longint watchdog_cycles = 200000;
  int checks = 0;
  int failures = 0;

  // The simulator completes the current time step after $finish, so
  // later checks and messages of that step are dropped.
  bit ended = 1'b0;

  function automatic void report_end();
    if (ended) begin
      return;
    end
    ended = 1'b1;
    $display("%0d checks, %0d failed, %0d clk cycles", checks, failures, cycle);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void check(bit ok, string what);
    if (ended) begin
      return;
    end
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 30) begin
        $display("MISMATCH at clk cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  function automatic void fail_now(string what);
    if (ended) begin
      return;
    end
    failures++;
    $display("FATAL at clk cycle %0d: %s", cycle, what);
    report_end();
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (segment %0d, N %0d, bin %0d, trial %0d, harmonics %0d, last %0b)",
                     word, word[62:48], word[23:0], word[33:24], word[45:34], word[47:46], word[63]);
  endfunction

  // ---------------------------------------------------------------------
  // vectors

  string case_dir = "";
  logic [63:0] case_ts [MAX_TS_WORDS];
  logic [63:0] case_cand [MAX_CAND_WORDS];
  logic [43:0] case_regs [MAX_WRITES];
  logic [59:0] case_updates [MAX_WRITES];
  logic [31:0] case_meta [MAX_META];
  logic [63:0] twiddle_table [TWIDDLE_WORDS];
  int case_segments = 0;
  int case_segment_passes [MAX_META];
  int case_segment_words [MAX_META];
  int case_clamps = 0;
  int case_cand_count = 0;
  int case_reg_count = 0;
  int case_update_count = 0;

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void need_file(string path);
    if (!file_present(path)) begin
      fail_now({"vector file missing: ", path});
    end
  endfunction

  function automatic void load_twiddles();
    need_file("tests/cases/twiddle.hex");
    for (int t = 0; t < TWIDDLE_WORDS; t++) begin
      twiddle_table[t] = 'x;
    end
    $readmemh("tests/cases/twiddle.hex", twiddle_table);
    for (int t = 0; t < TWIDDLE_WORDS; t++) begin
      if ($isunknown(twiddle_table[t])) begin
        fail_now($sformatf("tests/cases/twiddle.hex has no word %0d", t));
      end
    end
  endfunction

  // Unused lines are filled with all ones first. No valid line has that
  // value, because its harmonic code would be 3 and offset 0xFFF is not
  // word aligned.
  function automatic void load_case(string name);
    string path;
    case_dir = {"tests/cases/top_", name};
    load_twiddles();

    // segments, lines of cand.hex, regs.hex and updates.hex, final CLAMPS,
    // then passes and candidate words of each segment
    path = {case_dir, "/meta.hex"};
    need_file(path);
    for (int i = 0; i < MAX_META; i++) begin
      case_meta[i] = '1;
    end
    $readmemh(path, case_meta);
    case_segments = int'(case_meta[0]);
    if (case_segments < 1 || case_segments * SEGMENT_WORDS > MAX_TS_WORDS || 5 + 2 * case_segments > MAX_META) begin
      fail_now({path, " gives no usable segment count"});
    end
    case_clamps = int'(case_meta[4]);
    for (int s = 0; s < case_segments; s++) begin
      case_segment_passes[s] = int'(case_meta[5 + s]);
      case_segment_words[s] = int'(case_meta[5 + case_segments + s]);
      if (case_segment_passes[s] < 1 || case_segment_passes[s] > 1023) begin
        fail_now($sformatf("%s: segment %0d has %0d passes", path, s, case_segment_passes[s]));
      end
    end

    path = {case_dir, "/ts.hex"};
    need_file(path);
    for (int i = 0; i < MAX_TS_WORDS; i++) begin
      case_ts[i] = 'x;
    end
    $readmemh(path, case_ts);
    for (int i = 0; i < case_segments * SEGMENT_WORDS; i++) begin
      if ($isunknown(case_ts[i])) begin
        fail_now($sformatf("%s has no word %0d", path, i));
      end
    end

    path = {case_dir, "/cand.hex"};
    need_file(path);
    for (int i = 0; i < MAX_CAND_WORDS; i++) begin
      case_cand[i] = '1;
    end
    $readmemh(path, case_cand);
    case_cand_count = 0;
    while (case_cand_count < MAX_CAND_WORDS && case_cand[case_cand_count] !== '1) begin
      case_cand_count++;
    end
    if (case_cand_count != int'(case_meta[1])) begin
      fail_now($sformatf("%s holds %0d words, meta.hex says %0d", path, case_cand_count, case_meta[1]));
    end

    path = {case_dir, "/regs.hex"};
    need_file(path);
    for (int i = 0; i < MAX_WRITES; i++) begin
      case_regs[i] = '1;
    end
    $readmemh(path, case_regs);
    case_reg_count = 0;
    while (case_reg_count < MAX_WRITES && case_regs[case_reg_count] !== '1) begin
      case_reg_count++;
    end
    if (case_reg_count != int'(case_meta[2])) begin
      fail_now($sformatf("%s holds %0d writes, meta.hex says %0d", path, case_reg_count, case_meta[2]));
    end

    path = {case_dir, "/updates.hex"};
    for (int i = 0; i < MAX_WRITES; i++) begin
      case_updates[i] = '1;
    end
    case_update_count = 0;
    if (int'(case_meta[3]) > 0) begin
      need_file(path);
      $readmemh(path, case_updates);
      while (case_update_count < MAX_WRITES && case_updates[case_update_count] !== '1) begin
        case_update_count++;
      end
    end
    if (case_update_count != int'(case_meta[3])) begin
      fail_now($sformatf("%s holds %0d writes, meta.hex says %0d", path, case_update_count, case_meta[3]));
    end

    $display("case %s: %0d segments, %0d candidate words, %0d register writes, %0d updates",
             name, case_segments, case_cand_count, case_reg_count, case_update_count);
  endfunction

  // ---------------------------------------------------------------------
  // core side: reset pin, time series and candidates

  int core_reset_left = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  int core_last_low_cycles = 0;
  bit core_reset_done = 1'b0;

  bit ts_enable = 1'b0;
  int ts_index = 0;
  int ts_limit = 0;
  int ts_source_words = SEGMENT_WORDS;
  int ts_offset = 0;
  int ts_valid_percent = 100;
  int ts_long_gap_permille = 0;
  int ts_long_gap_max = 2000;
  int ts_pause_word = -1;
  int ts_pause_cycles = 0;
  int ts_zero_segment = -1;
  int ts_gap_left = 0;
  bit ts_holding = 1'b0;

  // Word ts_follow_word comes after one cycle without a word, and then only in
  // cycles that follow a cycle with ts_ready high. It is withdrawn otherwise.
  int ts_follow_word = -1;
  bit ts_follow_idle = 1'b0;
  longint ts_follow_idle_cycle = -1;

  // ts_ready and ts_valid of the cycle before, and a trace of both from the
  // cycle without a word on
  logic ts_ready_before = 1'b0;
  logic ts_valid_before = 1'b0;
  bit ts_ready_watch = 1'b0;
  int ts_ready_drops = 0;
  longint ts_ready_first_drop = -1;
  longint ts_taken_cycles [$];
  logic ts_trace_ready [$];
  logic ts_trace_valid [$];

  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  bit cand_enable = 1'b0;
  bit cand_compare = 1'b1;
  logic [63:0] cand_expect [$];
  logic [63:0] cand_reference [$];
  logic [63:0] cand_seen [$];
  longint cand_seen_cycle [$];
  int cand_compared = 0;
  int cand_last_marks = 0;
  bit cand_waiting = 1'b0;
  logic [63:0] cand_waiting_data = '0;

  // A pattern of period N holds cand_ready high in one cycle of N, or low in
  // one cycle of N, counted from the first cycle of its group that offers a
  // word. The next pattern takes over after pattern_group words.
  bit pattern_lows [$];
  int pattern_periods [$];
  int pattern_phases [$];
  int pattern_index = 0;
  int pattern_group = 6;
  int pattern_taken = 0;
  int pattern_used = 0;
  bit pattern_armed = 1'b1;
  longint pattern_anchor = 0;

  // cand_ready held low for end_hold_cycles on each of the last two words of a list
  int end_hold_cycles = 0;
  int end_hold_left = 0;
  bit end_hold_started = 1'b0;
  int end_holds = 0;

  // cand_ready values seen in the first cycle after a core reset
  bit [1:0] first_cycle_ready = 2'b00;

  // Words known to wait in the top after a back-up. u_sum stops only once it
  // has spent its four credits, and a credit comes back only when an entry of
  // the top's four-entry FIFO is freed, so a stalled top holds at least four
  // words. cand_valid is registered, so each of them must be taken at the
  // next cycle with cand_ready high, whatever cand_ready did before.
  int backlog_left = 0;
  int backlog_taken = 0;
  int backlog_first = 0;
  longint backlog_cycles [$];

  function automatic logic [63:0] ts_word(int index);
    if (index / SEGMENT_WORDS == ts_zero_segment) begin
      return '0;
    end
    return case_ts[(index - ts_offset) % ts_source_words];
  endfunction

  function automatic void drive_core_reset();
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    if (!rst_n) begin
      backlog_left = 0;
      core_low_cycles++;
      core_high_cycles = 0;
      if (core_low_cycles > RESET_ENTRY_CYCLES) begin
        core_reset_done = 1'b1;
      end
    end else begin
      core_high_cycles++;
      if (core_low_cycles > 0) begin
        core_last_low_cycles = core_low_cycles;
      end
      core_low_cycles = 0;
    end
  endfunction

  // No port accepts a transfer while the logic behind it is in reset.
  function automatic void check_core_reset();
    if (!rst_n && core_low_cycles > RESET_ENTRY_CYCLES) begin
      check(ts_ready === 1'b0, "ts_ready is low during the core reset");
      check(cand_valid === 1'b0, "cand_valid is low during the core reset");
    end
    if (rst_n && core_reset_done && core_high_cycles <= 3) begin
      check(ts_ready === 1'b0, "ts_ready stays low until the synchronized core reset has ended");
    end
    if (rst_n && core_reset_done && core_high_cycles <= 3 && core_last_low_cycles > RESET_ENTRY_CYCLES) begin
      check(cand_valid === 1'b0, "cand_valid stays low until the synchronized core reset has ended");
    end
    if (core_reset_done) begin
      check(!$isunknown(cand_valid), "cand_valid is known from the core reset on");
    end
  endfunction

  function automatic void select_pattern(int index);
    pattern_index = index;
    pattern_taken = 0;
    pattern_armed = 1'b1;
    pattern_used++;
  endfunction

  function automatic void add_pattern(bit low, int period, int phase);
    pattern_lows.push_back(low);
    pattern_periods.push_back(period);
    pattern_phases.push_back(phase);
  endfunction

  function automatic void take_candidate(logic [63:0] word);
    logic [63:0] expected;
    cand_seen.push_back(word);
    cand_seen_cycle.push_back(cycle);
    if (backlog_left > 0) begin
      backlog_left--;
      backlog_taken++;
      backlog_cycles.push_back(cycle);
    end
    if (word[63]) begin
      cand_last_marks++;
    end
    if (cand_compare) begin
      if (cand_expect.size() == 0) begin
        check(1'b0, {"candidate word beyond the expected list: ", describe(word)});
      end else begin
        expected = cand_expect.pop_front();
        check(word === expected, $sformatf("candidate word %0d: expected %s, seen %s",
                                           cand_compared, describe(expected), describe(word)));
      end
      cand_compared++;
    end

    end_hold_started = 1'b0;
    if (ready_mode == READY_PATTERN) begin
      pattern_taken++;
      if (pattern_taken == pattern_group) begin
        select_pattern((pattern_index + 1) % pattern_lows.size());
      end
    end
  endfunction

  // the word on offer or the one after it ends its list
  function automatic bit near_list_end();
    return cand_data[63] === 1'b1 || (cand_compare && cand_expect.size() > 1 && cand_expect[1][63] === 1'b1);
  endfunction

  function automatic void drive_candidates();
    logic ready;
    int position;

    if (pattern_armed && cand_valid === 1'b1) begin
      pattern_anchor = cycle;
      pattern_armed = 1'b0;
    end

    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_TOGGLE: ready = cycle[0];
      READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
      READY_PATTERN: begin
        position = int'((cycle - pattern_anchor + longint'(pattern_phases[pattern_index]))
                        % longint'(pattern_periods[pattern_index]));
        ready = pattern_lows[pattern_index] ? (position != 0) : (position == 0);
      end
      default: ready = 1'b0;
    endcase

    if (end_hold_cycles > 0 && cand_valid === 1'b1 && near_list_end()) begin
      if (!end_hold_started) begin
        end_hold_started = 1'b1;
        end_hold_left = end_hold_cycles;
        end_holds++;
      end
      if (end_hold_left > 0) begin
        ready = 1'b0;
        end_hold_left--;
      end
    end
    if (!cand_enable) begin
      ready = 1'b0;
    end

    // Nothing can be on offer in the first cycle after a core reset, whatever
    // cand_ready does there.
    if (cand_enable && rst_n && core_high_cycles == 1 && core_last_low_cycles > RESET_ENTRY_CYCLES) begin
      check(cand_valid === 1'b0, $sformatf("no candidate on offer in the first cycle after the core reset, cand_ready %0b",
                                           ready));
      first_cycle_ready[ready] = 1'b1;
    end
    cand_ready = ready;

    // held words leave at every cycle with cand_ready high
    if (backlog_left > 0 && ready) begin
      check(cand_valid === 1'b1,
            $sformatf("a word held in the top since the back-up is on offer with cand_ready high, %0d of them left",
                      backlog_left));
    end

    // a word on offer stays until it is taken
    if (cand_waiting && rst_n && core_high_cycles > 3) begin
      check(cand_valid === 1'b1 && cand_data === cand_waiting_data,
            $sformatf("candidate %016h stays on cand_data until cand_ready takes it", cand_waiting_data));
    end
    if (cand_valid === 1'b1) begin
      check(!$isunknown(cand_data), "cand_data is known while cand_valid is high");
    end

    if (cand_enable && cand_valid === 1'b1 && ready) begin
      take_candidate(cand_data);
    end
    cand_waiting = cand_enable && (cand_valid === 1'b1) && !ready;
    cand_waiting_data = cand_data;
  endfunction

  // The engine counts segments from the end of the core reset, so the
  // stream starts again at word 0 whenever the pin is low.
  function automatic void drive_time_series();
    logic offer;
    if (!rst_n) begin
      ts_index = 0;
      ts_holding = 1'b0;
      offer = 1'b0;
    end else if (ts_index == ts_follow_word) begin
      offer = ts_follow_idle && ts_ready_before === 1'b1;
      if (!ts_follow_idle) begin
        ts_follow_idle = 1'b1;
        ts_follow_idle_cycle = cycle;
      end
    end else if (ts_holding) begin
      offer = 1'b1;
    end else if (!ts_enable || ts_index >= ts_limit) begin
      offer = 1'b0;
    end else if (ts_gap_left > 0) begin
      ts_gap_left--;
      offer = 1'b0;
    end else begin
      offer = ($urandom_range(99) < ts_valid_percent);
    end

    ts_valid = offer;
    ts_data = offer ? ts_word(ts_index) : {$urandom, $urandom};
    watch_ts_ready(offer);
    ts_holding = 1'b0;
    if (offer) begin
      if (ts_ready === 1'b1) begin
        ts_index++;
        if (ts_index == ts_pause_word) begin
          ts_gap_left = ts_pause_cycles;
        end
        if (ts_long_gap_permille > 0 && $urandom_range(999) < ts_long_gap_permille) begin
          ts_gap_left = $urandom_range(ts_long_gap_max, 100);
        end
      end else begin
        ts_holding = 1'b1;
      end
    end
  endfunction

  // A cycle with ts_ready high and no word must leave ts_ready high, because
  // only a word taken can move the next word into a held half. Such drops are
  // counted while watched.
  function automatic void watch_ts_ready(logic offer);
    if (ts_ready_watch && rst_n && core_high_cycles > 3) begin
      if (ts_ready_before === 1'b1 && ts_valid_before !== 1'b1 && ts_ready !== 1'b1) begin
        if (ts_ready_drops == 0) begin
          ts_ready_first_drop = cycle;
        end
        ts_ready_drops++;
      end
      if (offer && ts_ready === 1'b1) begin
        ts_taken_cycles.push_back(cycle);
      end
      if (ts_follow_idle_cycle >= 0 && ts_trace_ready.size() < 16) begin
        ts_trace_ready.push_back(ts_ready);
        ts_trace_valid.push_back(offer);
      end
    end
    ts_ready_before = ts_ready;
    ts_valid_before = offer;
  endfunction

  // Inputs change and outputs are read on the falling edge, so a handshake
  // is known half a cycle before the rising edge that makes it.
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: the run has not ended within %0d clk cycles", watchdog_cycles));
    end
    drive_core_reset();
    check_core_reset();
    drive_candidates();
    drive_time_series();
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_waits;
    bit          done;
    bit          aborted;
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    int          error_waits;
    bit          error_seen;
    longint      start_cycle;
    longint      start_hcycle;
  } ahb_xfer_t;

  ahb_xfer_t ahb_log [$];
  int ahb_next = 0;
  int ahb_address = -1;
  int ahb_data = -1;
  bit ahb_data_dut = 1'b0;
  int ahb_other_left = 0;
  bit ahb_ready_last = 1'b1;
  bit ahb_error_last = 1'b0;

  int fabric_reset_left = 0;
  int fabric_low_cycles = 0;
  bit fabric_reset_done = 1'b0;
  bit junk_in_fabric_reset = 1'b0;
  longint hcycle_at_fabric_release = 0;

  function automatic void drive_fabric_reset();
    if (fabric_reset_left > 0) begin
      hresetn = 1'b0;
      fabric_reset_left--;
    end else begin
      hresetn = 1'b1;
    end
    if (!hresetn) begin
      fabric_low_cycles++;
      if (fabric_low_cycles > RESET_ENTRY_CYCLES) begin
        fabric_reset_done = 1'b1;
      end
    end else begin
      if (fabric_low_cycles > 0) begin
        hcycle_at_fabric_release = hcycle;
      end
      fabric_low_cycles = 0;
    end
  endfunction

  function automatic void ahb_idle_bus();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = $urandom_range(1);
    hsize = $urandom_range(7);
    haddr = $urandom;
  endfunction

  function automatic void ahb_tick();
    logic ready;

    // what the last rising edge completed
    if (ahb_ready_last) begin
      if (ahb_data >= 0) begin
        ahb_log[ahb_data].done = 1'b1;
      end
      ahb_data = -1;
      if (ahb_address >= 0) begin
        if (ahb_log[ahb_address].trans[1]) begin
          ahb_data = ahb_address;
          ahb_data_dut = ahb_log[ahb_address].sel;
          ahb_other_left = ahb_log[ahb_address].other_waits;
        end else begin
          ahb_log[ahb_address].done = 1'b1;
        end
        ahb_address = -1;
      end
    end else if (ahb_data >= 0 && !ahb_data_dut) begin
      ahb_other_left--;
    end

    // the master is reset with the fabric
    if (!hresetn) begin
      if (ahb_data >= 0) begin
        ahb_log[ahb_data].aborted = 1'b1;
        ahb_log[ahb_data].done = 1'b1;
      end
      if (ahb_address >= 0) begin
        ahb_log[ahb_address].aborted = 1'b1;
        ahb_log[ahb_address].done = 1'b1;
      end
      ahb_data = -1;
      ahb_address = -1;
      ahb_idle_bus();
      hwdata = $urandom;
      // AHB-Lite masters drive IDLE in reset, so only the other pins carry junk
      if (junk_in_fabric_reset) begin
        hsel = 1'b1;
        htrans = HTRANS_IDLE;
        hwrite = 1'b1;
        hsize = 3'd2;
        haddr = REG_SCALE1 + 12'(4 * $urandom_range(5));
      end
      hready = 1'b1;
      ahb_ready_last = 1'b1;
      ahb_error_last = 1'b0;
      if (fabric_low_cycles > RESET_ENTRY_CYCLES) begin
        check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout high and hresp OKAY during the fabric reset");
      end
      return;
    end

    // address phase
    if (ahb_address < 0 && ahb_next < ahb_log.size()) begin
      ahb_address = ahb_next;
      ahb_next++;
      ahb_log[ahb_address].start_cycle = cycle;
      ahb_log[ahb_address].start_hcycle = hcycle;
    end
    if (ahb_address >= 0) begin
      hsel = ahb_log[ahb_address].sel;
      htrans = ahb_log[ahb_address].trans;
      hwrite = ahb_log[ahb_address].write;
      hsize = ahb_log[ahb_address].size;
      haddr = ahb_log[ahb_address].addr;
    end else begin
      ahb_idle_bus();
    end
    hwdata = (ahb_data >= 0 && ahb_log[ahb_data].write) ? ahb_log[ahb_data].wdata : $urandom;

    // data phase
    if (ahb_data >= 0 && ahb_data_dut) begin
      ready = hreadyout;
      if (ahb_error_last) begin
        check(hreadyout === 1'b1 && hresp === 1'b1,
              $sformatf("second ERROR cycle has hreadyout high and hresp high (address %03h)", ahb_log[ahb_data].addr));
      end
      if (hreadyout !== 1'b1) begin
        ahb_log[ahb_data].waits++;
        if (hresp === 1'b1) begin
          check(!ahb_log[ahb_data].error_seen, "an ERROR response has one cycle with hreadyout low");
          ahb_log[ahb_data].error_seen = 1'b1;
        end else begin
          check(!ahb_log[ahb_data].error_seen, "hresp stays high after the first ERROR cycle");
          ahb_log[ahb_data].error_waits++;
        end
      end else begin
        ahb_log[ahb_data].resp = hresp;
        ahb_log[ahb_data].rdata = hrdata;
        if (hresp === 1'b1) begin
          check(ahb_log[ahb_data].error_seen, "an ERROR response starts with a cycle of hreadyout low");
        end
      end
      ahb_error_last = (hreadyout !== 1'b1) && (hresp === 1'b1);
    end else begin
      ready = (ahb_data >= 0) ? (ahb_other_left <= 0) : 1'b1;
      if (fabric_reset_done) begin
        check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout high and hresp OKAY outside a data phase of the slave");
      end
      ahb_error_last = 1'b0;
    end
    hready = ready;
    ahb_ready_last = ready;
  endfunction

  always @(negedge hclk) begin
    hcycle++;
    drive_fabric_reset();
    ahb_tick();
  end

  function automatic int ahb_queue(logic write, logic [11:0] addr, logic [31:0] wdata,
                                   logic [2:0] size = 3'd2, logic sel = 1'b1,
                                   logic [1:0] trans = HTRANS_NONSEQ, int other_waits = 0);
    ahb_xfer_t x;
    x = '{default: '0};
    x.sel = sel;
    x.trans = trans;
    x.write = write;
    x.size = size;
    x.addr = addr;
    x.wdata = wdata;
    x.other_waits = other_waits;
    ahb_log.push_back(x);
    return ahb_log.size() - 1;
  endfunction

  task automatic ahb_wait(int index);
    longint start;
    start = hcycle;
    while (!ahb_log[index].done) begin
      if (hcycle - start > 20000) begin
        fail_now($sformatf("AHB transfer to %03h never completed", ahb_log[index].addr));
      end
      @(negedge hclk);
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output ahb_xfer_t result);
    int index;
    index = ahb_queue(1'b1, addr, data);
    ahb_wait(index);
    result = ahb_log[index];
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output ahb_xfer_t result);
    int index;
    index = ahb_queue(1'b0, addr, '0);
    ahb_wait(index);
    result = ahb_log[index];
    data = result.rdata;
  endtask

  function automatic void expect_okay_write(ahb_xfer_t x, string what, int exact_waits = -1);
    check(!x.aborted && x.resp === 1'b0, $sformatf("%s: write to %03h gets OKAY, seen %s after %0d wait states",
                                                  what, x.addr, x.aborted ? "no response" : x.resp ? "ERROR" : "OKAY", x.waits));
    check(x.waits >= 1, $sformatf("%s: the first data-phase cycle of a write is a wait state", what));
    if (exact_waits >= 0) begin
      check(x.waits == exact_waits, $sformatf("%s: write to %03h has %0d wait states, seen %0d",
                                              what, x.addr, exact_waits, x.waits));
    end
  endfunction

  function automatic void expect_read(ahb_xfer_t x, logic [31:0] value, string what);
    check(!x.aborted && x.resp === 1'b0 && x.waits == 1,
          $sformatf("%s: read of %03h gets OKAY after one wait state (resp %0b, waits %0d)",
                    what, x.addr, x.resp, x.waits));
    check(x.rdata === value, $sformatf("%s: read of %03h returns %08h, seen %08h", what, x.addr, value, x.rdata));
  endfunction

  function automatic void expect_error(ahb_xfer_t x, string what, int error_waits = -1);
    check(!x.aborted && x.resp === 1'b1 && x.error_seen,
          $sformatf("%s: transfer to %03h gets a two-cycle ERROR, seen %s after %0d wait states",
                    what, x.addr, x.aborted ? "no response" : x.resp ? "ERROR" : "OKAY", x.waits));
    if (error_waits >= 0) begin
      check(x.error_waits == error_waits, $sformatf("%s: %0d wait states before the ERROR, seen %0d",
                                                    what, error_waits, x.error_waits));
    end
  endfunction

  task automatic write_okay(logic [11:0] addr, logic [31:0] data, string what);
    ahb_xfer_t x;
    reg_write(addr, data, x);
    expect_okay_write(x, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_xfer_t x;
    reg_read(REG_STATUS, status, x);
    check(!x.aborted && x.resp === 1'b0, "STATUS read gets OKAY");
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, longint limit_hcycles, string what);
    logic [31:0] status;
    longint start;
    start = hcycle;
    forever begin
      read_status(status);
      if ((status & mask) == value) begin
        break;
      end
      if (hcycle - start > limit_hcycles) begin
        fail_now($sformatf("%s: STATUS %08h never matched %08h under mask %08h", what, status, value, mask));
      end
    end
  endtask

  task automatic wait_segments_done(int count, longint limit_hcycles);
    wait_status({16'hffff, 13'd0, 1'b1, 2'd0}, {16'(count), 13'd0, 1'b1, 2'd0}, limit_hcycles,
                $sformatf("%0d segments done and the engine idle", count));
  endtask

  // drop transfers that have not reached the bus yet
  function automatic void ahb_flush();
    for (int i = ahb_next; i < ahb_log.size(); i++) begin
      ahb_log[i].aborted = 1'b1;
      ahb_log[i].done = 1'b1;
    end
    ahb_next = ahb_log.size();
  endfunction

  // ---------------------------------------------------------------------
  // common sequences

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_reset_over();
    while (core_reset_left > 0 || !rst_n) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_fabric_reset_over();
    while (fabric_reset_left > 0 || !hresetn) begin
      @(negedge hclk);
    end
  endtask

  task automatic wait_core_in_reset();
    while (core_low_cycles <= RESET_ENTRY_CYCLES) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_fabric_pin_low();
    while (fabric_low_cycles == 0) begin
      @(negedge hclk);
    end
  endtask

  task automatic wait_engine_settled();
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_CORE_RESET) | (1 << STATUS_ENGINE_IDLE),
                (1 << STATUS_ENGINE_IDLE), 2000, "core out of reset, crossing idle, engine idle");
  endtask

  task automatic wait_not_busy(logic enable);
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_CORE_RESET) | (1 << STATUS_ENABLE_APPLIED),
                32'(enable) << STATUS_ENABLE_APPLIED, 2000,
                enable ? "settings applied with ENABLE set" : "settings applied with ENABLE clear");
  endtask

  // both resets together at their minimum lengths
  task automatic reset_both();
    core_reset_left = CORE_RESET_CYCLES;
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_core_reset_over();
    wait_fabric_reset_over();
    wait_engine_settled();
  endtask

  task automatic write_twiddle_table(bit zeros);
    int index;
    int first;
    first = ahb_log.size();
    index = first;
    for (int t = 0; t < TWIDDLE_WORDS; t++) begin
      index = ahb_queue(1'b1, REG_TWIDDLE + 12'(8 * t), zeros ? 32'd0 : twiddle_table[t][31:0]);
      index = ahb_queue(1'b1, REG_TWIDDLE + 12'(8 * t + 4), zeros ? 32'd0 : twiddle_table[t][63:32]);
    end
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_okay_write(ahb_log[i], "twiddle write while stopped and idle");
    end
  endtask

  // case register writes back to back, ending with CTRL and APPLY
  task automatic write_case_regs();
    int index;
    int first;
    first = ahb_log.size();
    index = first;
    for (int i = 0; i < case_reg_count; i++) begin
      index = ahb_queue(1'b1, case_regs[i][43:32], case_regs[i][31:0]);
    end
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_okay_write(ahb_log[i], "case register write");
    end
    wait_not_busy(1'b1);
  endtask

  task automatic set_enable(logic enable);
    write_okay(REG_CTRL, 32'(enable), "CTRL");
    write_okay(REG_APPLY, 32'd1, "APPLY");
    wait_not_busy(enable);
  endtask

  function automatic void expect_word(logic [63:0] word);
    cand_expect.push_back(word);
    cand_reference.push_back(word);
  endfunction

  function automatic void expect_case_segment(int source, int out_segment);
    logic [63:0] word;
    for (int i = 0; i < case_cand_count; i++) begin
      if (int'(case_cand[i][62:48]) == source) begin
        word = case_cand[i];
        word[62:48] = 15'(out_segment);
        expect_word(word);
      end
    end
  endfunction

  // Words and last markers of each list, counted from the words taken at the
  // port, against the reference lists from reference_from on. Each list must
  // also be best first and end with its marker.
  function automatic void check_list_counts(int reference_from, int seen_from, string what);
    int expected_words [int];
    int expected_marks [int];
    int seen_words [int];
    int seen_marks [int];
    int segment;
    int lists;
    logic [63:0] word;
    logic [63:0] next;

    for (int i = reference_from; i < cand_reference.size(); i++) begin
      segment = int'(cand_reference[i][62:48]);
      if (!expected_words.exists(segment)) begin
        expected_words[segment] = 0;
        expected_marks[segment] = 0;
      end
      expected_words[segment]++;
      expected_marks[segment] += int'(cand_reference[i][63]);
    end
    for (int i = seen_from; i < cand_seen.size(); i++) begin
      word = cand_seen[i];
      segment = int'(word[62:48]);
      if (!seen_words.exists(segment)) begin
        seen_words[segment] = 0;
        seen_marks[segment] = 0;
      end
      seen_words[segment]++;
      seen_marks[segment] += int'(word[63]);
      if (i + 1 < cand_seen.size()) begin
        next = cand_seen[i + 1];
        check(word[63] == (next[62:48] != word[62:48]),
              $sformatf("%s: the marker ends each list, seen %s then %s", what, describe(word), describe(next)));
        if (next[62:48] == word[62:48]) begin
          check({word[23:0], ~word[33:24], ~word[45:34], ~word[47:46]} > {next[23:0], ~next[33:24], ~next[45:34], ~next[47:46]},
                $sformatf("%s: a list is sent best first, seen %s then %s", what, describe(word), describe(next)));
        end
      end else begin
        check(word[63], $sformatf("%s: the last word taken ends its list, seen %s", what, describe(word)));
      end
    end

    lists = 0;
    foreach (expected_words[s]) begin
      check(seen_words.exists(s) && seen_words[s] == expected_words[s],
            $sformatf("%s: segment %0d sends %0d words, seen %0d", what, s, expected_words[s],
                      seen_words.exists(s) ? seen_words[s] : 0));
      check(seen_marks.exists(s) && seen_marks[s] == expected_marks[s],
            $sformatf("%s: segment %0d sends %0d last markers, seen %0d", what, s, expected_marks[s],
                      seen_marks.exists(s) ? seen_marks[s] : 0));
      lists += expected_marks[s];
    end
    foreach (seen_words[s]) begin
      check(expected_words.exists(s), $sformatf("%s: %0d words of segment %0d, which sends none", what, seen_words[s], s));
    end
    $display("%s: %0d words in %0d lists, counted per segment", what, cand_seen.size() - seen_from, lists);
  endfunction

  // Segments out_first to out_first + count - 1. With repeat_case the case's
  // segments are fed again and again and their lists renumbered.
  function automatic void expect_segments(int out_first, int count, bit repeat_case);
    for (int k = out_first; k < out_first + count; k++) begin
      expect_case_segment(repeat_case ? (k % case_segments) : k, k);
    end
  endfunction

  function automatic void start_stream(int segments, int valid_percent);
    ts_source_words = case_segments * SEGMENT_WORDS;
    ts_offset = 0;
    ts_valid_percent = valid_percent;
    ts_limit = segments * SEGMENT_WORDS;
    ts_enable = 1'b1;
  endfunction

  task automatic wait_stored(int segments);
    longint start;
    start = cycle;
    while (ts_index < segments * SEGMENT_WORDS) begin
      if (cycle - start > 60000) begin
        fail_now($sformatf("ts_ready never took segment %0d (stuck at word %0d)", segments - 1, ts_index));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_list_drained(longint limit_cycles, string what);
    longint start;
    start = cycle;
    while (cand_expect.size() != 0) begin
      if (cycle - start > limit_cycles) begin
        fail_now($sformatf("%s: %0d expected candidate words never came, next %s",
                           what, cand_expect.size(), describe(cand_expect[0])));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_compared(int count, longint limit_cycles, string what);
    longint start;
    start = cycle;
    while (cand_compared < count) begin
      if (cycle - start > limit_cycles) begin
        fail_now($sformatf("%s: only %0d candidate words came", what, cand_compared));
      end
      @(negedge clk);
    end
  endtask

  task automatic check_register(logic [11:0] addr, logic [31:0] value, string what);
    ahb_xfer_t x;
    logic [31:0] data;
    reg_read(addr, data, x);
    expect_read(x, value, what);
  endtask

  // Between two tests of one run the stream stops and cand_ready goes back
  // to always, so nothing enters before the next test's own bring-up.
  function automatic void quiet_ports();
    ts_enable = 1'b0;
    ts_limit = 0;
    ts_long_gap_permille = 0;
    ts_pause_word = -1;
    ready_mode = READY_ALWAYS;
    end_hold_cycles = 0;
    cand_compare = 1'b1;
  endfunction

  // the usual bring-up: resets, twiddles, case registers with ENABLE
  task automatic bring_up(string name);
    load_case(name);
    cand_enable = 1'b1;
    reset_both();
    write_twiddle_table(1'b0);
    write_case_regs();
  endtask

  function automatic int case_total_passes();
    int total;
    total = 0;
    for (int s = 0; s < case_segments; s++) begin
      total += case_segment_passes[s];
    end
    return total;
  endfunction

  task automatic finish_segments(int segments, int passes, int clamps, string what);
    wait_list_drained(longint'(passes + 3) * 10000, what);
    wait_segments_done(segments, longint'(passes + 3) * 5000);
    wait_clk(300);
    check(cand_expect.size() == 0, {what, ": every expected candidate word came"});
    check_register(REG_CLAMPS, 32'(clamps), {what, ": CLAMPS at the end"});
  endtask

  // every segment of a case once
  task automatic run_case(string name, int valid_percent);
    bring_up(name);
    expect_segments(0, case_segments, 1'b0);
    start_stream(case_segments, valid_percent);
    finish_segments(case_segments, case_total_passes(), case_clamps, name);
  endtask

  // With the engine stopped both halves fill and ts_ready must then stay
  // low. Three copies of the case's segment follow once it is enabled.
  task automatic run_case_stopped(string name);
    bring_up(name);
    set_enable(1'b0);
    expect_segments(0, 3, 1'b1);
    start_stream(3, 100);
    wait_clk(3000);
    check(ts_index == 2 * SEGMENT_WORDS,
          $sformatf("with the engine stopped ts_ready takes two segments, seen %0d words", ts_index));
    check(ts_ready === 1'b0, "ts_ready stays low while both halves hold a segment");
    check(cand_seen.size() == 0, "no candidate leaves while the engine is stopped");
    set_enable(1'b1);
    finish_segments(3, 3, 3 * case_clamps, name);
    check_list_spacing(name, 5250);
  endtask

  // The tones case follows from both resets. Its strongest sum is the last
  // one of the segment to be summed, so its list must wait for that sum.
  task automatic test_thresh_zero();
    run_case_stopped("thresh_zero");
    ts_enable = 1'b0;
    ts_limit = 0;
    run_case("tones", 100);
  endtask

  // With noise and thresholds at 0 the list pre-filter keeps the insertions
  // near 200 a pass, so one-pass segments leave their lists a pass apart
  // (about 4,700 to 5,000 cycles). The throughput target of 5,250 cycles a
  // pass is the bound.
  function automatic void check_list_spacing(string name, longint limit_cycles);
    longint list_start [int];
    int segment;
    int previous;
    for (int i = 0; i < cand_seen.size(); i++) begin
      segment = int'(cand_seen[i][62:48]);
      if (!list_start.exists(segment)) begin
        list_start[segment] = cand_seen_cycle[i];
      end
    end
    check(list_start.num() >= 2, $sformatf("%s: at least two lists to time, seen %0d", name, list_start.num()));
    void'(list_start.first(previous));
    segment = previous;
    while (list_start.next(segment)) begin
      $display("%s: list of segment %0d starts %0d clk cycles after the one of segment %0d",
               name, segment, list_start[segment] - list_start[previous], previous);
      check(list_start[segment] - list_start[previous] <= limit_cycles,
            $sformatf("%s: lists of one-pass segments %0d and %0d at most %0d clk cycles apart, seen %0d",
                      name, previous, segment, limit_cycles, list_start[segment] - list_start[previous]));
      previous = segment;
    end
  endfunction

  // ---------------------------------------------------------------------
  // workload

  // A segment's list leaves as soon as its last spectra are summed, so in
  // steady state the first words of two lists are as far apart as the
  // passes of the segments after the first one. The figure divides the
  // spacing of the first and the last non-empty list by those passes.
  task automatic test_workload();
    int first_segment;
    int last_segment;
    int passes;
    int segment;
    longint list_start [int];

    run_case("workload", 100);
    check(cand_seen.size() == case_cand_count,
          $sformatf("workload: %0d candidate words, seen %0d", case_cand_count, cand_seen.size()));

    for (int i = 0; i < cand_seen.size(); i++) begin
      segment = int'(cand_seen[i][62:48]);
      if (!list_start.exists(segment)) begin
        list_start[segment] = cand_seen_cycle[i];
        $display("segment %0d: list starts at clk cycle %0d", segment, cand_seen_cycle[i]);
      end
    end
    if (list_start.num() < 2) begin
      fail_now("workload: fewer than two non-empty lists, so the pass spacing cannot be measured");
    end
    void'(list_start.first(first_segment));
    void'(list_start.last(last_segment));
    passes = 0;
    for (int s = first_segment + 1; s <= last_segment; s++) begin
      passes += case_segment_passes[s];
    end
    check(list_start[last_segment] > list_start[first_segment], "workload: lists leave in segment order");
    $display("FIGURE pass_cycles %0d", (list_start[last_segment] - list_start[first_segment]) / passes);
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite protocol and registers

  task automatic test_ahb();
    ahb_xfer_t x;
    logic [31:0] data;
    int index;
    int first;
    logic [11:0] addrs [$];
    logic [31:0] masks [$];
    logic [31:0] resets [$];
    logic [31:0] values [$];
    logic [11:0] zero_addrs [$];

    cand_enable = 1'b1;
    reset_both();

    // register table
    addrs = '{REG_CTRL, REG_PASSES, REG_SCALE1, REG_SCALE2, REG_SCALE4, REG_THRESH1, REG_THRESH2, REG_THRESH4};
    masks = '{32'h1, 32'h3ff, 32'hffff, 32'hffff, 32'hffff, 32'hff_ffff, 32'hff_ffff, 32'hff_ffff};
    resets = '{32'h0, 32'h1, 32'h100, 32'h100, 32'h100, 32'h0, 32'h0, 32'h0};
    for (int l = 0; l < 4; l++) begin
      addrs.push_back(REG_LANE + 12'(16 * l));
      addrs.push_back(REG_LANE + 12'(16 * l + 4));
      addrs.push_back(REG_LANE + 12'(16 * l + 8));
      addrs.push_back(REG_LANE + 12'(16 * l + 12));
      masks.push_back(32'hffff_ffff);
      masks.push_back(32'hff);
      masks.push_back(32'hffff_ffff);
      masks.push_back(32'hff);
      for (int i = 0; i < 4; i++) begin
        resets.push_back(32'h0);
      end
    end
    zero_addrs = '{REG_APPLY, REG_CLAMPS, 12'h02c, 12'h030, 12'h03c, 12'h080, 12'h100, 12'h400, 12'h7fc,
                   REG_TWIDDLE, REG_TWIDDLE + 12'h4, 12'hff8, 12'hffc};

    // reset values, back-to-back reads
    first = ahb_log.size();
    for (int i = 0; i < addrs.size(); i++) begin
      index = ahb_queue(1'b0, addrs[i], '0);
    end
    for (int i = 0; i < zero_addrs.size(); i++) begin
      index = ahb_queue(1'b0, zero_addrs[i], '0);
    end
    index = ahb_queue(1'b0, REG_STATUS, '0);
    ahb_wait(index);
    for (int i = 0; i < addrs.size(); i++) begin
      expect_read(ahb_log[first + i], resets[i], "reset value");
    end
    for (int i = 0; i < zero_addrs.size(); i++) begin
      expect_read(ahb_log[first + addrs.size() + i], 32'h0, "unmapped, write-only or cleared register");
    end
    expect_read(ahb_log[index], 32'h1 << STATUS_ENGINE_IDLE, "STATUS after reset");

    // writes of random values, then reads, all back to back
    for (int round = 0; round < 2; round++) begin
      values.delete();
      first = ahb_log.size();
      for (int i = 0; i < addrs.size(); i++) begin
        data = round == 0 ? 32'hffff_ffff : $urandom;
        if (addrs[i] == REG_PASSES && data[9:0] == 10'd0) begin
          data[0] = 1'b1;
        end
        if (addrs[i] == REG_CTRL) begin
          data[0] = 1'b0;
        end
        values.push_back(data);
        index = ahb_queue(1'b1, addrs[i], data);
      end
      for (int i = 0; i < addrs.size(); i++) begin
        index = ahb_queue(1'b0, addrs[i], '0);
      end
      ahb_wait(index);
      for (int i = 0; i < addrs.size(); i++) begin
        expect_okay_write(ahb_log[first + i], "register write with the crossing idle", 1);
        expect_read(ahb_log[first + addrs.size() + i], values[i] & masks[i], "read back");
      end
    end

    // read right after write, to the same register
    first = ahb_log.size();
    for (int i = 1; i < addrs.size(); i++) begin
      index = ahb_queue(1'b1, addrs[i], 32'(i * 32'h0101_0101 + 1));
      index = ahb_queue(1'b0, addrs[i], '0);
    end
    ahb_wait(index);
    for (int i = 1; i < addrs.size(); i++) begin
      expect_okay_write(ahb_log[first + 2 * (i - 1)], "write before a read of the same register", 1);
      expect_read(ahb_log[first + 2 * (i - 1) + 1], 32'(i * 32'h0101_0101 + 1) & masks[i], "read right after write");
    end

    // IDLE and BUSY with hsel high, and another slave's transfer with wait
    // states while our next address phase waits on hready
    write_okay(REG_SCALE1, 32'h1234, "SCALE1");
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_SCALE1, 32'h5555, 3'd2, 1'b1, HTRANS_IDLE);
    index = ahb_queue(1'b1, REG_SCALE1, 32'h6666, 3'd2, 1'b1, HTRANS_BUSY);
    index = ahb_queue(1'b0, REG_SCALE1, '0);
    index = ahb_queue(1'b1, REG_SCALE1, 32'h7777, 3'd2, 1'b0, HTRANS_NONSEQ, 3);
    index = ahb_queue(1'b0, REG_SCALE1, '0);
    index = ahb_queue(1'b1, REG_SCALE2, 32'h0abc, 3'd2, 1'b0, HTRANS_NONSEQ, 2);
    index = ahb_queue(1'b1, REG_SCALE2, 32'h0def);
    index = ahb_queue(1'b0, REG_SCALE2, '0, 3'd2, 1'b0, HTRANS_NONSEQ, 1);
    index = ahb_queue(1'b0, REG_SCALE2, '0);
    ahb_wait(index);
    expect_read(ahb_log[first + 2], 32'h1234, "IDLE and BUSY transfers write nothing");
    expect_read(ahb_log[first + 4], 32'h1234, "a transfer with hsel low writes nothing");
    expect_okay_write(ahb_log[first + 6], "write held in its address phase by hready", 1);
    expect_read(ahb_log[first + 8], 32'h0def, "read after waits of another slave");

    // unsupported size and misaligned address refused at once
    first = ahb_log.size();
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        index = ahb_queue(1'b1, REG_SCALE1, 32'h0f0f, 3'(size));
        index = ahb_queue(1'b0, REG_SCALE1, '0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      index = ahb_queue(1'b1, REG_SCALE1 + 12'(offset), 32'h0f0f);
      index = ahb_queue(1'b0, REG_SCALE1 + 12'(offset), '0);
      index = ahb_queue(1'b1, 12'h030 + 12'(offset), 32'h0f0f);
    end
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_error(ahb_log[i], $sformatf("size %0d at %03h", ahb_log[i].size, ahb_log[i].addr), 0);
    end
    check_register(REG_SCALE1, 32'h1234, "SCALE1 after refused writes");

    // PASSES of 0
    write_okay(REG_PASSES, 32'd5, "PASSES");
    reg_write(REG_PASSES, 32'd0, x);
    expect_error(x, "PASSES written as 0", 1);
    reg_write(REG_PASSES, 32'h400, x);
    expect_error(x, "PASSES written as 0 in bits 9:0", 1);
    check_register(REG_PASSES, 32'd5, "PASSES keeps its value after a write of 0");

    // writes with no effect
    first = ahb_log.size();
    index = ahb_queue(1'b1, 12'h02c, 32'hffff_ffff);
    index = ahb_queue(1'b1, 12'h080, 32'hffff_ffff);
    index = ahb_queue(1'b1, 12'h7fc, 32'hffff_ffff);
    index = ahb_queue(1'b1, REG_STATUS, 32'hffff_ffff);
    index = ahb_queue(1'b1, REG_CLAMPS, 32'hffff_ffff);
    index = ahb_queue(1'b1, REG_APPLY, 32'h0);
    index = ahb_queue(1'b0, REG_STATUS, '0);
    index = ahb_queue(1'b0, REG_CLAMPS, '0);
    index = ahb_queue(1'b0, 12'h080, '0);
    ahb_wait(index);
    for (int i = first; i < first + 6; i++) begin
      expect_okay_write(ahb_log[i], "write with no effect", 1);
    end
    expect_read(ahb_log[first + 6], 32'h1 << STATUS_ENGINE_IDLE, "STATUS unchanged and not BUSY after APPLY of 0");
    expect_read(ahb_log[first + 7], 32'h0, "CLAMPS unchanged by a write");
    expect_read(ahb_log[first + 8], 32'h0, "unmapped offset still reads 0");

    // twiddle words while stopped and idle
    first = ahb_log.size();
    index = ahb_queue(1'b0, REG_STATUS, '0);
    index = ahb_queue(1'b1, REG_TWIDDLE + 12'h10, 32'h1111_2222);
    index = ahb_queue(1'b1, REG_TWIDDLE + 12'h14, 32'h3333_4444);
    ahb_wait(index);
    expect_read(ahb_log[first], 32'h1 << STATUS_ENGINE_IDLE, "STATUS before the twiddle writes");
    expect_okay_write(ahb_log[first + 1], "TWD_LO while stopped and idle", 1);
    expect_okay_write(ahb_log[first + 2], "TWD_HI while stopped and idle", 1);
    check_register(REG_TWIDDLE + 12'h10, 32'h0, "TWD_LO reads 0");
    wait_not_busy(1'b0);

    // APPLY, and what waits behind it. BUSY cannot clear within two cycles
    // of the APPLY, because the message and the status that clears BUSY each
    // pass a two-flop synchronizer.
    write_okay(REG_CTRL, 32'd1, "CTRL");
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    index = ahb_queue(1'b0, REG_STATUS, '0);
    ahb_wait(index);
    expect_okay_write(ahb_log[first], "APPLY with the crossing idle", 1);
    check(ahb_log[first + 1].resp === 1'b0 && ahb_log[first + 1].rdata[STATUS_BUSY] === 1'b1,
          "STATUS read right after APPLY shows BUSY");
    wait_not_busy(1'b1);

    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    index = ahb_queue(1'b1, REG_SCALE2, 32'h0055);
    index = ahb_queue(1'b0, REG_SCALE2, '0);
    ahb_wait(index);
    expect_okay_write(ahb_log[first], "APPLY with the crossing idle", 1);
    expect_okay_write(ahb_log[first + 1], "SCALE2 write behind APPLY");
    check(ahb_log[first + 1].waits >= 2,
          $sformatf("SCALE2 write right behind APPLY waits for the crossing, seen %0d wait states", ahb_log[first + 1].waits));
    expect_read(ahb_log[first + 2], 32'h0055, "SCALE2 written behind APPLY");
    wait_not_busy(1'b1);

    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    index = ahb_queue(1'b1, 12'h030, 32'h1);
    index = ahb_queue(1'b0, REG_PASSES, '0);
    ahb_wait(index);
    expect_okay_write(ahb_log[first + 1], "unmapped write never waits for the crossing", 1);
    expect_read(ahb_log[first + 2], 32'd5, "read never waits for the crossing");
    wait_not_busy(1'b1);

    // twiddle words with ENABLE applied
    reg_write(REG_TWIDDLE + 12'h10, 32'h0, x);
    expect_error(x, "TWD_LO with ENABLE applied", 1);
    reg_write(REG_TWIDDLE + 12'h14, 32'h0, x);
    expect_error(x, "TWD_HI with ENABLE applied", 1);
    set_enable(1'b0);

    // fabric registers during a core reset
    write_okay(REG_CTRL, 32'd1, "CTRL before the core reset");
    core_reset_left = 4 * CORE_RESET_CYCLES;
    wait_status(32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, 100, "CORE_RESET follows rst_n");
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    index = ahb_queue(1'b1, REG_TWIDDLE + 12'h20, 32'h0);
    index = ahb_queue(1'b1, REG_TWIDDLE + 12'h24, 32'h0);
    index = ahb_queue(1'b1, REG_SCALE4, 32'h0077);
    index = ahb_queue(1'b0, REG_SCALE4, '0);
    index = ahb_queue(1'b0, REG_STATUS, '0);
    ahb_wait(index);
    expect_error(ahb_log[first], "APPLY during the core reset", 0);
    expect_error(ahb_log[first + 1], "TWD_LO during the core reset", 0);
    expect_error(ahb_log[first + 2], "TWD_HI during the core reset", 0);
    expect_okay_write(ahb_log[first + 3], "SCALE4 during the core reset", 1);
    expect_read(ahb_log[first + 4], 32'h0077, "SCALE4 during the core reset");
    check(ahb_log[first + 5].rdata[STATUS_CORE_RESET] === 1'b1, "STATUS shows CORE_RESET during the core reset");
    while (!rst_n || core_reset_left > 0) begin
      @(negedge clk);
    end
    reg_write(REG_APPLY, 32'd1, x);
    expect_error(x, "APPLY in the first cycle after the core reset", 0);
    wait_not_busy(1'b1);
    check_register(REG_SCALE4, 32'h0077, "SCALE4 kept over the core reset");
    set_enable(1'b0);

    // fabric reset and the first access after it
    write_okay(REG_THRESH2, 32'h1234, "THRESH2 before the fabric reset");
    write_okay(REG_LANE + 12'h24, 32'hdead_beef, "A0_LO of lane 2 before the fabric reset");
    junk_in_fabric_reset = 1'b1;
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_fabric_pin_low();
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_THRESH1, 32'h000a_bcde);
    index = ahb_queue(1'b0, REG_THRESH1, '0);
    index = ahb_queue(1'b0, REG_THRESH2, '0);
    index = ahb_queue(1'b0, REG_LANE + 12'h24, '0);
    index = ahb_queue(1'b0, REG_SCALE4, '0);
    index = ahb_queue(1'b0, REG_PASSES, '0);
    ahb_wait(index);
    check(ahb_log[first].start_hcycle == hcycle_at_fabric_release,
          "the write is in its address phase in the first cycle after hresetn rises");
    expect_okay_write(ahb_log[first], "write in the first cycle after the fabric reset");
    expect_read(ahb_log[first + 1], 32'h000a_bcde, "write in the first cycle after the fabric reset");
    expect_read(ahb_log[first + 2], 32'h0, "THRESH2 after the fabric reset");
    expect_read(ahb_log[first + 3], 32'h0, "A0_LO after the fabric reset");
    expect_read(ahb_log[first + 4], 32'h100, "SCALE4 after the fabric reset");
    expect_read(ahb_log[first + 5], 32'h1, "PASSES after the fabric reset");
    junk_in_fabric_reset = 1'b0;
    check_register(REG_SCALE1, 32'h100, "SCALE1 ignores the bus pins during the fabric reset");
    check_register(REG_SCALE2, 32'h100, "SCALE2 ignores the bus pins during the fabric reset");
    check_register(REG_THRESH4, 32'h0, "THRESH4 ignores the bus pins during the fabric reset");
    wait_engine_settled();
  endtask

  // ---------------------------------------------------------------------
  // candidate back-pressure and time-series gaps

  // called with cand_ready still low and the engine stalled
  function automatic void arm_backlog();
    backlog_left = CAND_FIFO_WORDS;
    backlog_taken = 0;
    backlog_first = cand_seen.size();
    backlog_cycles.delete();
  endfunction

  function automatic void check_backlog(string what, bit ready_held);
    int run;
    check(backlog_taken == CAND_FIFO_WORDS,
          $sformatf("%s: the %0d words held in the top were taken, seen %0d", what, CAND_FIFO_WORDS, backlog_taken));
    if (!ready_held || backlog_cycles.size() != CAND_FIFO_WORDS) begin
      return;
    end
    check(backlog_cycles[CAND_FIFO_WORDS - 1] - backlog_cycles[0] == CAND_FIFO_WORDS - 1,
          $sformatf("%s: with cand_ready held high the %0d words held in the top leave in consecutive cycles, seen cycles %0d to %0d",
                    what, CAND_FIFO_WORDS, backlog_cycles[0], backlog_cycles[CAND_FIFO_WORDS - 1]));
    run = 1;
    while (backlog_first + run < cand_seen.size() &&
           cand_seen_cycle[backlog_first + run] == cand_seen_cycle[backlog_first] + run) begin
      run++;
    end
    $display("%s: %0d words leave back to back after the release", what, run);
  endfunction

  task automatic wait_last_marks(int count, longint limit_cycles);
    longint start;
    start = cycle;
    while (cand_last_marks < count) begin
      if (cycle - start > limit_cycles) begin
        fail_now($sformatf("only %0d lists ended", cand_last_marks));
      end
      @(negedge clk);
    end
  endtask

  // Four copies of the thresholds-0 segment give four full lists. The
  // third is held back for about three passes, so the engine must stall,
  // and the words held in the top leave at the first cycles of random ready.
  task automatic test_cand_backpressure();
    bring_up("thresh_zero");
    expect_segments(0, 4, 1'b1);
    ready_mode = READY_TOGGLE;
    start_stream(4, 100);
    wait_last_marks(1, 40000);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    wait_last_marks(2, 40000);
    ready_mode = READY_HOLD;
    wait_clk(15000);
    arm_backlog();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    finish_segments(4, 4, 0, "cand_backpressure");
    check_backlog("cand_backpressure, random release", 1'b0);
    check(cand_seen.size() == 4 * case_cand_count,
          $sformatf("cand_backpressure: %0d words, seen %0d", 4 * case_cand_count, cand_seen.size()));
    check(cand_last_marks == 4, $sformatf("cand_backpressure: 4 last markers, seen %0d", cand_last_marks));

    // A zero segment between two noise segments, with the noise list before
    // it held back for about four passes. The zero spectra then wait in the
    // summing partition's buffers while the next noise spectra come in
    // beside them. All their sums are 0, so the list is bins 1 to 3 in
    // order, and a stray write anywhere into a waiting buffer shows at its top.
    // It runs twice, so that the zero spectra wait once in each buffer.
    for (int base = 4; base < 10; base += 3) begin
      ready_mode = READY_HOLD;
      expect_segments(base, 1, 1'b1);
      expect_zero_segment(base + 1);
      expect_segments(base + 2, 1, 1'b1);
      ts_zero_segment = base + 1;
      ts_limit = (base + 3) * SEGMENT_WORDS;
      wait_stored(base + 2);
      wait_clk(20000);
      arm_backlog();
      ready_mode = READY_ALWAYS;
      finish_segments(base + 3, base + 3, 0, $sformatf("cand_backpressure, zero segment %0d", base + 1));
      check_backlog($sformatf("cand_backpressure, zero segment %0d", base + 1), 1'b1);
    end
    check(cand_last_marks == 10, $sformatf("cand_backpressure: 10 last markers, seen %0d", cand_last_marks));

    // The workload's segments of two passes, with the first list held back
    // for about four passes. The passes of the next segment then wait in
    // the summing partition, and after the release every lane writes its
    // next spectrum while the one it wrote before is still waiting.
    load_case("workload");
    write_case_regs();
    ts_zero_segment = -1;
    ts_offset = 10 * SEGMENT_WORDS;
    ts_source_words = case_segments * SEGMENT_WORDS;
    ts_limit = (10 + case_segments) * SEGMENT_WORDS;
    for (int s = 0; s < case_segments; s++) begin
      expect_case_segment(s, 10 + s);
    end
    ready_mode = READY_HOLD;
    wait_stored(11);
    wait_clk(25000);
    arm_backlog();
    ready_mode = READY_ALWAYS;
    finish_segments(10 + case_segments, 10 + case_total_passes(), case_clamps,
                    "cand_backpressure, workload with its first list held");
    check_backlog("cand_backpressure, workload with its first list held", 1'b1);
  endtask

  // The pause in the middle of segment 1 outlasts the two passes of
  // segment 0, so the engine goes idle and waits for the rest of it.
  task automatic test_ts_gaps();
    ts_long_gap_permille = 6;
    ts_long_gap_max = 3000;
    ts_pause_word = SEGMENT_WORDS + SEGMENT_WORDS / 2;
    ts_pause_cycles = 14000;
    run_case("workload", 40);
  endtask

  // ---------------------------------------------------------------------
  // candidate port: ready patterns, list ends, a full back-up and resets

  // Every phase of cand_ready toggling, of high one cycle in N and of low one
  // cycle in N, six words each, over copies of the thresholds-0 segment. Then
  // random ready with cand_ready held low over the last two words of each
  // list, and the workload's lists under random ready of 10%, 50% and 90%.
  task automatic test_cand_ready();
    int periods [$];
    int segments;
    int first;
    int reference_from;
    int seen_from;
    int marks;
    int percents [3];

    watchdog_cycles = 300000;
    bring_up("thresh_zero");

    for (int phase = 0; phase < 2; phase++) begin
      add_pattern(1'b0, 2, phase);
    end
    periods = '{3, 4, 5, 7};
    foreach (periods[i]) begin
      for (int phase = 0; phase < periods[i]; phase++) begin
        add_pattern(1'b0, periods[i], phase);
        add_pattern(1'b1, periods[i], phase);
      end
    end
    pattern_group = 6;
    pattern_used = 0;
    select_pattern(0);
    ready_mode = READY_PATTERN;
    segments = (pattern_lows.size() * pattern_group + case_cand_count - 1) / case_cand_count;
    expect_segments(0, segments, 1'b1);
    start_stream(segments, 100);
    finish_segments(segments, segments, 0, "cand_ready, ready patterns");
    check(pattern_used > pattern_lows.size(), $sformatf("cand_ready: all %0d ready patterns ran, seen %0d",
                                                        pattern_lows.size(), pattern_used));
    check_list_counts(0, 0, "cand_ready, ready patterns");

    // list ends
    reference_from = cand_reference.size();
    seen_from = cand_seen.size();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    end_holds = 0;
    expect_segments(segments, 4, 1'b1);
    ts_limit = (segments + 4) * SEGMENT_WORDS;
    for (int s = 0; s < 4; s++) begin
      end_hold_cycles = 1 + 2 * s;
      wait_last_marks(segments + s + 1, 20000);
    end
    finish_segments(segments + 4, segments + 4, 0, "cand_ready, list ends");
    end_hold_cycles = 0;
    check(end_holds == 8, $sformatf("cand_ready: ready held low over 8 words at list ends, seen %0d", end_holds));
    check_list_counts(reference_from, seen_from, "cand_ready, list ends");

    // random ready over the workload
    first = segments + 4;
    marks = cand_last_marks;
    reference_from = cand_reference.size();
    seen_from = cand_seen.size();
    load_case("workload");
    write_case_regs();
    for (int s = 0; s < case_segments; s++) begin
      expect_case_segment(s, first + s);
    end
    ts_offset = first * SEGMENT_WORDS;
    ts_source_words = case_segments * SEGMENT_WORDS;
    ts_limit = (first + case_segments) * SEGMENT_WORDS;
    percents = '{10, 50, 90};
    for (int s = 0; s < case_segments; s++) begin
      ready_percent = percents[s % 3];
      if (case_segment_words[s] > 0) begin
        marks++;
        wait_last_marks(marks, 30000);
      end
    end
    finish_segments(first + case_segments, first + case_total_passes(), case_clamps, "cand_ready, workload");
    check_list_counts(reference_from, seen_from, "cand_ready, workload");
  endtask

  task automatic wait_input_stalled(int low_cycles, longint limit_cycles, string what);
    longint start;
    int low;
    start = cycle;
    low = 0;
    while (low < low_cycles) begin
      if (cycle - start > limit_cycles) begin
        fail_now($sformatf("%s: ts_ready never stayed low for %0d cycles (word %0d)", what, low_cycles, ts_index));
      end
      @(negedge clk);
      low = (ts_ready === 1'b0) ? low + 1 : 0;
    end
  endtask

  // While lists leave, SEGMENTS_DONE never goes back, and it counts at
  // least the lists whose last word was taken 16 hclk cycles before the read.
  task automatic drain_reading_status(int seen_from, longint limit_cycles, string what);
    ahb_xfer_t x;
    int index;
    int previous;
    int finished;
    int reads;
    longint start;
    start = cycle;
    previous = 0;
    reads = 0;
    while (cand_expect.size() != 0) begin
      if (cycle - start > limit_cycles) begin
        fail_now($sformatf("%s: %0d expected candidate words never came", what, cand_expect.size()));
      end
      index = ahb_queue(1'b0, REG_STATUS, '0);
      ahb_wait(index);
      x = ahb_log[index];
      finished = 0;
      for (int i = seen_from; i < cand_seen.size(); i++) begin
        if (cand_seen[i][63] && cand_seen_cycle[i] + STATUS_AGE_CYCLES < x.start_cycle) begin
          finished++;
        end
      end
      check(!x.aborted && x.resp === 1'b0, {what, ": STATUS read gets OKAY"});
      check(int'(x.rdata[31:16]) >= previous,
            $sformatf("%s: SEGMENTS_DONE never goes back, %0d after %0d", what, x.rdata[31:16], previous));
      check(int'(x.rdata[31:16]) >= finished,
            $sformatf("%s: SEGMENTS_DONE %0d at clk cycle %0d, while %0d lists had left 16 hclk cycles before",
                      what, x.rdata[31:16], x.start_cycle, finished));
      previous = int'(x.rdata[31:16]);
      reads++;
    end
    $display("%s: %0d STATUS reads while the lists left", what, reads);
  endtask

  // With cand_ready held low from the start the first word waits, u_sum, the
  // spectrum buffers and the lanes fill, the halves are not released and
  // ts_ready falls for good. After the release the words held in the top
  // leave back to back and every list follows in order.
  // Then, twice, a core reset hits the backed-up engine with a word on offer,
  // and cand_ready is high and then low in the first cycle after it.
  task automatic test_cand_stall();
    logic [31:0] status;
    int stored;
    int next_segment;

    watchdog_cycles = 300000;
    bring_up("thresh_zero");

    ready_mode = READY_HOLD;
    expect_segments(0, STALL_SEGMENTS, 1'b1);
    start_stream(STALL_SEGMENTS, 100);
    wait_input_stalled(6000, 100000, "cand_stall");
    stored = ts_index;
    $display("cand_stall: with cand_ready low from the start the input stops after %0d words", stored);
    check(stored < STALL_SEGMENTS * SEGMENT_WORDS,
          $sformatf("cand_stall: the input stops before all %0d segments are in, seen %0d words", STALL_SEGMENTS, stored));
    check(cand_valid === 1'b1 && cand_seen.size() == 0, "cand_stall: the first word waits on cand_data");
    read_status(status);
    check(status[31:16] == 16'd0 && status[STATUS_ENGINE_IDLE] == 1'b0,
          $sformatf("cand_stall: STATUS shows no segment done and the engine busy while the first list waits, seen %08h",
                    status));
    wait_clk(2000);
    check(ts_index == stored, "cand_stall: no time-series word is taken while the output is backed up");

    arm_backlog();
    ready_mode = READY_ALWAYS;
    drain_reading_status(0, 100000, "cand_stall, release");
    finish_segments(STALL_SEGMENTS, STALL_SEGMENTS, 0, "cand_stall, release");
    check_backlog("cand_stall, release", 1'b1);
    check_list_counts(0, 0, "cand_stall, release");

    first_cycle_ready = 2'b00;
    next_segment = STALL_SEGMENTS;
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_HOLD;
      ts_limit = (next_segment + 2) * SEGMENT_WORDS;
      while (cand_valid !== 1'b1) begin
        @(negedge clk);
      end
      wait_clk(200 + 37 * round);
      core_reset_left = CORE_RESET_CYCLES;
      wait_core_in_reset();

      // the waiting word and the rest of its list are lost
      cand_expect.delete();
      expect_segments(0, 2, 1'b1);
      ts_limit = 2 * SEGMENT_WORDS;
      ready_mode = (round == 0) ? READY_ALWAYS : READY_HOLD;
      wait_core_reset_over();
      wait_not_busy(1'b1);
      ready_mode = READY_TOGGLE;
      finish_segments(2, 2, 0, $sformatf("cand_stall, lists after a core reset with cand_ready %0d in the first cycle",
                                         1 - round));
      next_segment = 2;
    end
    check(first_cycle_ready == 2'b11,
          $sformatf("cand_stall: cand_ready high and low in the first cycle after a core reset, seen %02b", first_cycle_ready));
  endtask

  // ---------------------------------------------------------------------
  // one bank: every lane asks for the same word

  logic [63:0] lane_spectrum [SEGMENT_WORDS];

  function automatic logic [23:0] lane_norm(int h, int k, logic [15:0] scale);
    logic [19:0] sum;
    logic [35:0] scaled;
    sum = 20'(lane_spectrum[k / 4][16 * (k % 4) +: 16]);
    if (h >= 1) begin
      sum += 20'(lane_spectrum[2 * k / 4][16 * ((2 * k) % 4) +: 16]);
    end
    if (h == 2) begin
      sum += 20'(lane_spectrum[3 * k / 4][16 * ((3 * k) % 4) +: 16]);
      sum += 20'(lane_spectrum[4 * k / 4][16 * ((4 * k) % 4) +: 16]);
    end
    scaled = (36'(sum) * 36'(scale)) >> 8;
    return (scaled > 36'hff_ffff) ? 24'hff_ffff : scaled[23:0];
  endfunction

  // The expected list when every trial of a segment gives the same spectrum,
  // by the rules of the candidate list, with bin 0 left out.
  function automatic void expect_identical_lanes(int segment, logic [23:0] thresh [3], logic [15:0] scale [3],
                                                 int trials = 4);
    logic [47:0] keys [$];
    logic [23:0] norm;
    int limit;
    int count;
    logic [63:0] word;

    for (int h = 0; h < 3; h++) begin
      limit = (h == 0) ? 1023 : (h == 1) ? 511 : 255;
      for (int k = 1; k <= limit; k++) begin
        norm = lane_norm(h, k, scale[h]);
        if (norm >= thresh[h]) begin
          for (int trial = 0; trial < trials; trial++) begin
            keys.push_back({norm, ~10'(k), ~12'(trial), ~2'(h)});
          end
        end
      end
    end
    keys.rsort();
    count = (keys.size() < 32) ? keys.size() : 32;
    for (int i = 0; i < count; i++) begin
      word = '0;
      word[23:0] = keys[i][47:24];
      word[33:24] = ~keys[i][23:14];
      word[45:34] = ~keys[i][13:2];
      word[47:46] = ~keys[i][1:0];
      word[62:48] = 15'(segment);
      word[63] = (i == count - 1);
      expect_word(word);
    end
  endfunction

  // every sum of an all-zero segment under the thresholds-0 case settings
  function automatic void expect_zero_segment(int segment);
    logic [23:0] thresh [3];
    logic [15:0] scale [3];
    for (int w = 0; w < SEGMENT_WORDS; w++) begin
      lane_spectrum[w] = '0;
    end
    thresh = '{24'h0, 24'h0, 24'h0};
    scale = '{16'h100, 16'h80, 16'h40};
    expect_identical_lanes(segment, thresh, scale);
  endfunction

  function automatic logic [15:0] scale_below_saturation(int h);
    logic [23:0] largest;
    longint scale;
    largest = 24'd1;
    for (int k = 1; k <= ((h == 0) ? 1023 : (h == 1) ? 511 : 255); k++) begin
      if (lane_norm(h, k, 16'h100) > largest) begin
        largest = lane_norm(h, k, 16'h100);
      end
    end
    scale = (longint'(24'hff_ffff) * 256) / longint'(largest) - longint'($urandom_range(2));
    return (scale > 16'hffff) ? 16'hffff : 16'(scale);
  endfunction

  task automatic load_lane_case(string name);
    string path;
    path = {"tests/cases/lane_", name, "/segment.hex"};
    need_file(path);
    $readmemh(path, case_ts);
    path = {"tests/cases/lane_", name, "/spectrum.hex"};
    need_file(path);
    $readmemh(path, lane_spectrum);
    case_segments = 1;
    case_cand_count = 0;
  endtask

  // Part one puts all four lanes on a = 0 over the tone case's segment, so
  // they ask for the same word of one bank in the same cycle and each must
  // give the lane case's spectrum. Part two runs the workload's first
  // segment, whose lanes are 2^-17 apart and ask for the same or
  // neighbouring words, as segment 1.
  task automatic test_one_bank();
    logic [23:0] thresh [3];
    logic [15:0] scale [3];
    int index;
    int first;

    load_twiddles();
    load_lane_case("tone");
    cand_enable = 1'b1;
    reset_both();
    write_twiddle_table(1'b0);

    thresh = '{24'h0, 24'h0, 24'h0};
    scale = '{16'h100, 16'h80, 16'h40};
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_PASSES, 32'd1);
    for (int h = 0; h < 3; h++) begin
      index = ahb_queue(1'b1, REG_THRESH1 + 12'(4 * h), 32'(thresh[h]));
      index = ahb_queue(1'b1, REG_SCALE1 + 12'(4 * h), 32'(scale[h]));
    end
    for (int i = 0; i < 16; i++) begin
      index = ahb_queue(1'b1, REG_LANE + 12'(4 * i), 32'd0);
    end
    index = ahb_queue(1'b1, REG_CTRL, 32'd1);
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_okay_write(ahb_log[i], "one_bank settings");
    end
    wait_not_busy(1'b1);

    expect_identical_lanes(0, thresh, scale);
    check(cand_expect.size() == 32, "one_bank: the tone segment fills the list");
    start_stream(1, 100);
    finish_segments(1, 1, 0, "one_bank, four lanes on one word");

    load_case("workload");
    write_case_regs();
    expect_case_segment(0, 1);
    ts_offset = SEGMENT_WORDS;
    ts_source_words = SEGMENT_WORDS;
    ts_limit = 2 * SEGMENT_WORDS;
    finish_segments(2, 1 + case_segment_passes[0], 0, "one_bank, lanes on neighbouring words");

    // Part three, as segment 2: lanes outside the coefficient range sweep
    // the segment at up to one new word a cycle, two at its start and two
    // at its end, so their heads meet on one bank with different words and
    // the lanes run out of credits and return space.
    load_case("contention");
    write_case_regs();
    expect_case_segment(0, 2);
    ts_offset = 2 * SEGMENT_WORDS;
    ts_limit = 3 * SEGMENT_WORDS;
    finish_segments(3, 2 + case_segment_passes[0], case_clamps, "one_bank, lanes on different words of one bank");
  endtask

  // Picks one strong sum S of the loaded lane spectrum, at a bin position
  // (bin mod 4) not yet in positions, and a scale for its harmonic count
  // that puts S * SCALE at most 7 above a multiple of 256. Its threshold is
  // its own normalized value, so a product that comes out a few units low
  // drops it from the list. S and SCALE both end in binary 11, which makes
  // the most carries in the low bits. The other harmonic counts keep nothing.
  function automatic bit threshold_on_sum(inout logic [3:0] positions, output logic [15:0] scale [3],
                                          output logic [23:0] thresh [3]);
    logic [23:0] target;
    logic [23:0] norm;
    logic [15:0] low;
    int limit;
    int above;
    for (int position = 0; position < 4; position++) begin
      if (positions[position]) begin
        continue;
      end
      for (int h = 0; h < 3; h++) begin
        limit = (h == 0) ? 1023 : (h == 1) ? 511 : 255;
        for (int k = (position == 0) ? 4 : position; k <= limit; k += 4) begin
          target = lane_norm(h, k, 16'h100);
          if (target[1:0] != 2'b11) begin
            continue;
          end
          low = 16'hffff;
          for (int candidate = 0; candidate < 256; candidate++) begin
            if (candidate[1:0] == 2'b11 && candidate[2] == target[2] && ((target * candidate) & 24'hff) < 24'd8) begin
              low = 16'(candidate);
            end
          end
          for (int high = 255; high >= 0 && low != 16'hffff; high--) begin
            scale = '{16'h0, 16'h0, 16'h0};
            scale[h] = {8'(high), low[7:0]};
            norm = lane_norm(h, k, scale[h]);
            if (norm == 24'hff_ffff) begin
              continue;
            end
            above = 0;
            for (int other = 1; other <= limit; other++) begin
              if (lane_norm(h, other, scale[h]) >= norm) begin
                above++;
              end
            end
            if (above > 8) begin
              break;
            end
            thresh = '{24'hff_ffff, 24'hff_ffff, 24'hff_ffff};
            thresh[h] = norm;
            positions[position] = 1'b1;
            $display("sum %0d of harmonic count %0d at bin %0d on its threshold %06h with scale %04h",
                     target, 1 << h, k, norm, scale[h]);
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Every lane runs one lane case's coefficient over that case's segment
  // for the given passes, so all trials give the lane case's spectrum and
  // clamp count. Each threshold is one of its own sums, picked from the
  // strongest few, so that it cuts the list.
  task automatic run_lane_segment(string name, int segment, int passes, logic [15:0] scale [3],
                                  inout int clamps_total);
    logic [23:0] thresh [3];
    logic [23:0] levels [$];
    load_lane_case(name);
    for (int h = 0; h < 3; h++) begin
      levels.delete();
      for (int k = 1; k <= ((h == 0) ? 1023 : (h == 1) ? 511 : 255); k++) begin
        levels.push_back(lane_norm(h, k, scale[h]));
      end
      levels.rsort();
      thresh[h] = levels[$urandom_range(12)];
    end
    run_lane_settings(name, segment, passes, scale, thresh, clamps_total);
  endtask

  task automatic run_lane_settings(string name, int segment, int passes, logic [15:0] scale [3],
                                   logic [23:0] thresh [3], inout int clamps_total);
    logic [39:0] coef [1];
    logic [31:0] clamps [1];
    int index;
    int first;

    load_lane_case(name);
    need_file({"tests/cases/lane_", name, "/coef.hex"});
    need_file({"tests/cases/lane_", name, "/clamps.hex"});
    $readmemh({"tests/cases/lane_", name, "/coef.hex"}, coef);
    $readmemh({"tests/cases/lane_", name, "/clamps.hex"}, clamps);
    $display("segment %0d from lane case %s: scales %04h %04h %04h, thresholds %06h %06h %06h",
             segment, name, scale[0], scale[1], scale[2], thresh[0], thresh[1], thresh[2]);

    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_PASSES, 32'(passes));
    for (int h = 0; h < 3; h++) begin
      index = ahb_queue(1'b1, REG_THRESH1 + 12'(4 * h), 32'(thresh[h]));
      index = ahb_queue(1'b1, REG_SCALE1 + 12'(4 * h), 32'(scale[h]));
    end
    for (int l = 0; l < 4; l++) begin
      index = ahb_queue(1'b1, REG_LANE + 12'(16 * l), coef[0][31:0]);
      index = ahb_queue(1'b1, REG_LANE + 12'(16 * l + 4), 32'(coef[0][39:32]));
      index = ahb_queue(1'b1, REG_LANE + 12'(16 * l + 8), 32'd0);
      index = ahb_queue(1'b1, REG_LANE + 12'(16 * l + 12), 32'd0);
    end
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_okay_write(ahb_log[i], $sformatf("settings of segment %0d", segment));
    end
    wait_not_busy(1'b1);

    expect_identical_lanes(segment, thresh, scale, 4 * passes);
    clamps_total += 4 * passes * int'(clamps[0]);
    ts_offset = segment * SEGMENT_WORDS;
    ts_source_words = SEGMENT_WORDS;
    ts_limit = (segment + 1) * SEGMENT_WORDS;
    finish_segments(segment + 1, passes, clamps_total,
                    $sformatf("accel_limits, segment %0d from lane case %s", segment, name));
  endtask

  // After the case, every lane runs the clamp case's coefficient, outside
  // the supported range, for two passes over that case's segment. The
  // segments after it bring the lane cases under large scales, so that
  // normalized sums near and at saturation reach the list.
  task automatic test_accel_limits();
    logic [15:0] scale [3];
    logic [23:0] thresh [3];
    logic [3:0] positions;
    string names [$];
    int clamps_total;
    int segment;

    watchdog_cycles = 400000;
    run_case("accel_limits", 100);
    clamps_total = case_clamps;

    for (int h = 0; h < 3; h++) begin
      scale[h] = 16'($urandom_range(16'hffff, 1));
    end
    run_lane_segment("clamp", 1, 2, scale, clamps_total);

    // In round 1 each scale puts the largest sum at most a few steps below
    // saturation. Round 2 puts one sum of each bin position in the word
    // exactly on its threshold.
    names = '{"tone", "noise", "accel_pos", "accel_neg", "clamp"};
    segment = 2;
    positions = 4'b0000;
    for (int round = 0; round < 3; round++) begin
      foreach (names[i]) begin
        load_lane_case(names[i]);
        if (round == 2 && threshold_on_sum(positions, scale, thresh)) begin
          run_lane_settings(names[i], segment, 1, scale, thresh, clamps_total);
        end else begin
          for (int h = 0; h < 3; h++) begin
            case (round)
              0: scale[h] = 16'hffff - 16'($urandom_range(3));
              1: scale[h] = scale_below_saturation(h);
              default: scale[h] = 16'($urandom_range(16'hffff, 16'h8000));
            endcase
          end
          run_lane_segment(names[i], segment, 1, scale, clamps_total);
        end
        segment++;
      end
    end
    check(positions == 4'b1111, $sformatf("accel_limits: a sum on its threshold at every bin position, seen %04b",
                                          positions));
  endtask

  // ---------------------------------------------------------------------
  // settings written while segments are searched

  // Updates for segment s are written once the segment is stored and STATUS
  // shows SEGMENTS_DONE = s with ENGINE_IDLE = 0, and the last word of
  // segment s+1 waits until they are applied. With rewrite set, every APPLY
  // group is a pass apart, PASSES is written as 0 before each, and PASSES
  // is sent again in every later pass of the segment.
  task automatic run_updates_case(string name, bit rewrite);
    ahb_xfer_t x;
    logic [31:0] passes_value;
    logic [11:0] offset;
    logic [31:0] data;
    int total;
    longint start;

    bring_up(name);
    expect_segments(0, case_segments, 1'b0);
    start_stream(1, 100);
    ts_limit = (case_segments > 1) ? 2 * SEGMENT_WORDS - 1 : SEGMENT_WORDS;

    for (int s = 0; s < case_segments; s++) begin
      total = 0;
      for (int i = 0; i < case_update_count; i++) begin
        if (int'(case_updates[i][59:44]) == s) begin
          total++;
        end
      end
      if (total > 0) begin
        wait_stored(s + 1);
        wait_status({16'hffff, 13'd0, 1'b1, 2'd0}, {16'(s), 16'd0}, 40000,
                    $sformatf("segment %0d searched", s));
        for (int i = 0; i < case_update_count; i++) begin
          if (int'(case_updates[i][59:44]) != s) begin
            continue;
          end
          offset = case_updates[i][43:32];
          data = case_updates[i][31:0];
          if (rewrite && offset == REG_PASSES) begin
            reg_read(REG_PASSES, passes_value, x);
            reg_write(REG_PASSES, 32'd0, x);
            expect_error(x, $sformatf("PASSES written as 0 in segment %0d", s));
            check_register(REG_PASSES, passes_value, "PASSES keeps its value after a write of 0");
          end
          reg_write(offset, data, x);
          expect_okay_write(x, $sformatf("update in segment %0d", s));
          if (rewrite && offset == REG_APPLY) begin
            wait_clk(3000);
          end
        end
        wait_status(32'h1 << STATUS_BUSY, 32'h0, 2000, "updates applied");

        // the segment's later passes see PASSES sent again
        if (rewrite) begin
          reg_read(REG_PASSES, passes_value, x);
          start = cycle;
          forever begin
            read_status(data);
            if (int'(data[31:16]) > s) begin
              break;
            end
            if (cycle - start > 40000) begin
              fail_now($sformatf("segment %0d never ended", s));
            end
            reg_write(REG_PASSES, 32'd0, x);
            expect_error(x, $sformatf("PASSES written as 0 in segment %0d", s));
            write_okay(REG_PASSES, passes_value, "PASSES sent again");
            write_okay(REG_APPLY, 32'd1, "APPLY of PASSES again");
            wait_clk(2000);
          end
        end
      end
      ts_limit = (s + 2 < case_segments) ? (s + 3) * SEGMENT_WORDS - 1 : case_segments * SEGMENT_WORDS;
    end
    finish_segments(case_segments, case_total_passes(), case_clamps, name);
  endtask

  // ---------------------------------------------------------------------
  // twiddle writes and the engine state

  // A zero table is written first and the real one just before the start,
  // so the first list shows that the start saw the new table. A zero table
  // written after stop and idle must change the second list, and the real
  // one restores the third.
  task automatic test_twiddle_guard();
    ahb_xfer_t x;
    int index;
    int first;
    int seen_before;
    int differences;
    logic [63:0] expected [$];
    logic [63:0] got [$];

    load_case("thresh_zero");
    cand_enable = 1'b1;
    reset_both();
    write_twiddle_table(1'b1);
    write_twiddle_table(1'b0);
    write_case_regs();

    reg_write(REG_TWIDDLE + 12'h8, 32'h0, x);
    expect_error(x, "TWD_LO while enabled and idle", 1);
    reg_write(REG_TWIDDLE + 12'hc, 32'h0, x);
    expect_error(x, "TWD_HI while enabled and idle", 1);

    expect_segments(0, 1, 1'b1);
    start_stream(1, 100);
    wait_stored(1);
    wait_clk(200);
    first = ahb_log.size();
    index = first;
    for (int t = 0; t < TWIDDLE_WORDS; t++) begin
      index = ahb_queue(1'b1, REG_TWIDDLE + 12'(8 * t), 32'h0);
      index = ahb_queue(1'b1, REG_TWIDDLE + 12'(8 * t + 4), 32'h0);
    end
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_error(ahb_log[i], "twiddle write during a pass");
    end
    finish_segments(1, 1, 0, "twiddle_guard, table written before the start");

    // accepted when stopped and idle
    set_enable(1'b0);
    wait_engine_settled();
    write_twiddle_table(1'b1);
    set_enable(1'b1);
    cand_compare = 1'b0;
    seen_before = cand_seen.size();
    ts_limit = 2 * SEGMENT_WORDS;
    wait_stored(2);
    wait_clk(300);

    // refused when stopped with a pass in flight
    set_enable(1'b0);
    reg_write(REG_TWIDDLE + 12'h8, 32'h0, x);
    expect_error(x, "twiddle write while stopped with a pass in flight", 1);
    wait_segments_done(2, 20000);
    wait_clk(300);
    for (int i = seen_before; i < cand_seen.size(); i++) begin
      got.push_back(cand_seen[i]);
    end
    expect_case_segment(0, 1);
    expected = cand_expect;
    cand_expect.delete();
    differences = (got.size() != expected.size()) ? 1 : 0;
    for (int i = 0; i < got.size() && i < expected.size(); i++) begin
      if (got[i] !== expected[i]) begin
        differences++;
      end
    end
    check(differences > 0, "a zero table written while stopped and idle changes the next list");

    write_twiddle_table(1'b0);
    cand_compare = 1'b1;
    expect_segments(2, 1, 1'b1);
    set_enable(1'b1);
    ts_limit = 3 * SEGMENT_WORDS;
    finish_segments(3, 1, 0, "twiddle_guard, table restored while stopped");
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic random_traffic(int cycles);
    int index;
    logic [11:0] offset;
    longint stop;
    cand_compare = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    ts_source_words = SEGMENT_WORDS;
    ts_offset = 0;
    ts_valid_percent = 70;
    ts_limit = 1 << 20;
    ts_enable = 1'b1;
    stop = cycle + cycles;
    while (cycle < stop) begin
      case ($urandom_range(7))
        0: offset = REG_CTRL;
        1: offset = REG_APPLY;
        2: offset = REG_PASSES;
        3: offset = REG_SCALE1 + 12'(4 * $urandom_range(5));
        4: offset = REG_LANE + 12'(4 * $urandom_range(15));
        5: offset = REG_TWIDDLE + 12'(4 * $urandom_range(511));
        6: offset = REG_STATUS;
        default: offset = 12'(4 * $urandom_range(1023));
      endcase
      index = ahb_queue($urandom_range(1), offset, (offset == REG_PASSES) ? 32'($urandom_range(3, 1)) : $urandom);
      ahb_wait(index);
      wait_clk($urandom_range(20));
    end
    ahb_flush();
    ts_enable = 1'b0;
    ts_limit = 0;
  endtask

  task automatic test_resets();
    ahb_xfer_t x;
    int index;
    int first;

    load_case("thresh_zero");
    cand_enable = 1'b1;
    reset_both();

    // both together from a random state
    random_traffic($urandom_range(3000, 500));
    reset_both();
    cand_expect.delete();
    cand_compare = 1'b1;
    check_register(REG_CTRL, 32'h0, "CTRL after both resets");
    check_register(REG_PASSES, 32'h1, "PASSES after both resets");
    check_register(REG_CLAMPS, 32'h0, "CLAMPS after both resets");
    write_twiddle_table(1'b0);
    write_case_regs();

    // core reset alone while lists leave and words come in
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    expect_segments(0, 3, 1'b1);
    start_stream(3, 90);
    wait_compared(10, 30000, "resets, first list");
    core_reset_left = CORE_RESET_CYCLES;
    wait_core_in_reset();
    cand_expect.delete();
    expect_segments(0, 2, 1'b1);
    ts_limit = 2 * SEGMENT_WORDS;
    wait_core_reset_over();
    reg_write(REG_APPLY, 32'd1, x);
    expect_error(x, "APPLY in the first cycle after the core reset", 0);
    wait_not_busy(1'b1);
    wait_list_drained(30000, "resets, lists after the core reset");
    wait_segments_done(2, 20000);
    check_register(REG_CLAMPS, 32'h0, "CLAMPS after the core reset");

    // fabric reset alone while a pass runs and an APPLY crosses
    expect_segments(2, 2, 1'b1);
    ts_limit = 4 * SEGMENT_WORDS;
    wait_stored(3);
    wait_clk(1000);
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    index = ahb_queue(1'b0, REG_STATUS, '0);
    while (ahb_log[index].start_hcycle == 0) begin
      @(negedge hclk);
    end
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_fabric_pin_low();
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_CTRL, 32'd1);
    index = ahb_queue(1'b0, REG_CTRL, '0);
    index = ahb_queue(1'b0, REG_PASSES, '0);
    ahb_wait(index);
    check(ahb_log[first].start_hcycle == hcycle_at_fabric_release,
          "the write is in its address phase in the first cycle after hresetn rises");
    expect_okay_write(ahb_log[first], "CTRL in the first cycle after the fabric reset");
    expect_read(ahb_log[first + 1], 32'h1, "CTRL written in the first cycle after the fabric reset");
    expect_read(ahb_log[first + 2], 32'h1, "PASSES after the fabric reset");
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_ENABLE_APPLIED), 1 << STATUS_ENABLE_APPLIED, 200,
                "the engine keeps ENABLE over the fabric reset");
    write_case_regs();
    wait_list_drained(30000, "resets, lists over the fabric reset");
    wait_segments_done(4, 20000);

    // both together while a pass runs
    expect_segments(4, 1, 1'b1);
    ts_limit = 5 * SEGMENT_WORDS;
    wait_stored(5);
    wait_clk(1500);
    core_reset_left = CORE_RESET_CYCLES;
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_fabric_pin_low();
    first = ahb_log.size();
    index = ahb_queue(1'b1, REG_THRESH1, 32'd0);
    index = ahb_queue(1'b0, REG_CTRL, '0);
    wait_core_in_reset();
    cand_expect.delete();
    expect_segments(0, 1, 1'b1);
    ts_limit = SEGMENT_WORDS;
    ahb_wait(index);
    check(ahb_log[first].start_hcycle == hcycle_at_fabric_release,
          "the write is in its address phase in the first cycle after hresetn rises");
    expect_okay_write(ahb_log[first], "THRESH1 in the first cycle after both resets");
    expect_read(ahb_log[first + 1], 32'h0, "CTRL after both resets");
    wait_core_reset_over();
    wait_engine_settled();
    write_case_regs();
    finish_segments(1, 1, 0, "resets, list after both resets");
  endtask

  // A reset of either side starts in each cycle of a message between the
  // clocks: a settings set and a twiddle word, each under a core and under a
  // fabric reset. Afterwards APPLY must work, and a final run checks the
  // results with the twiddle words sent again one at a time.
  task automatic reset_during_message(bit core, bit twiddle, int offset, logic enable);
    ahb_xfer_t x;
    int index;
    int word;
    word = (offset * 37 + (core ? 11 : 0)) % TWIDDLE_WORDS;
    if (twiddle) begin
      write_okay(REG_TWIDDLE + 12'(8 * word), twiddle_table[word][31:0], "TWD_LO before the message");
      index = ahb_queue(1'b1, REG_TWIDDLE + 12'(8 * word + 4), twiddle_table[word][63:32]);
    end else begin
      write_okay(REG_CTRL, 32'(enable), "CTRL before the message");
      index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    end
    if (core) begin
      while (ahb_log[index].start_cycle == 0) begin
        @(negedge clk);
      end
      wait_clk(offset);
      core_reset_left = CORE_RESET_CYCLES;
      wait_core_in_reset();
      wait_core_reset_over();
    end else begin
      while (ahb_log[index].start_hcycle == 0) begin
        @(negedge hclk);
      end
      repeat (offset) @(negedge hclk);
      fabric_reset_left = FABRIC_RESET_CYCLES;
      wait_fabric_pin_low();
      wait_fabric_reset_over();
    end
    ahb_wait(index);
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_CORE_RESET), 32'h0, 1000, "the crossing recovers");
    if (core && !twiddle) begin
      wait_not_busy(enable);
    end
    if (twiddle) begin
      write_okay(REG_TWIDDLE + 12'(8 * word), twiddle_table[word][31:0], "TWD_LO again");
      write_okay(REG_TWIDDLE + 12'(8 * word + 4), twiddle_table[word][63:32], "TWD_HI again");
      wait_not_busy(1'b0);
    end else begin
      set_enable(enable);
    end
  endtask

  task automatic test_reset_cycles();
    int index;
    longint start;
    logic [31:0] status;
    int handshake;

    load_case("thresh_zero");
    cand_enable = 1'b1;
    reset_both();
    write_twiddle_table(1'b0);

    // length of one settings message, to the read that shows BUSY low
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    ahb_wait(index);
    do begin
      read_status(status);
    end while (status[STATUS_BUSY]);
    handshake = int'(hcycle - ahb_log[index].start_hcycle);
    $display("a settings message takes %0d hclk cycles from APPLY to STATUS", handshake);

    for (int offset = 0; offset < 2 * handshake + 6; offset++) begin
      reset_during_message(1'b1, 1'b0, offset, offset[0]);
    end
    for (int offset = 0; offset < handshake + 3; offset++) begin
      reset_during_message(1'b0, 1'b0, offset, offset[0]);
    end
    set_enable(1'b0);
    for (int offset = 0; offset < 2 * handshake + 6; offset++) begin
      reset_during_message(1'b1, 1'b1, offset, 1'b0);
    end
    for (int offset = 0; offset < handshake + 3; offset++) begin
      reset_during_message(1'b0, 1'b1, offset, 1'b0);
    end

    write_case_regs();
    expect_segments(0, 1, 1'b0);
    start_stream(1, 100);
    finish_segments(1, 1, 0, "reset_cycles, run after the sweep");
  endtask

  // ---------------------------------------------------------------------
  // reference lists of the reset tests, all of the thresholds-0 segment

  logic [63:0] list_first [$];
  logic [63:0] list_second [$];
  logic [63:0] list_twiddle [$];

  function automatic void copy_case_list(output logic [63:0] list [$]);
    list.delete();
    for (int i = 0; i < case_cand_count; i++) begin
      list.push_back(case_cand[i]);
    end
  endfunction

  function automatic bit same_list(logic [63:0] seen [$], logic [63:0] reference [$], int segment);
    logic [63:0] word;
    if (seen.size() != reference.size()) begin
      return 1'b0;
    end
    foreach (reference[i]) begin
      word = reference[i];
      word[62:48] = 15'(segment);
      if (seen[i] !== word) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------
  // TWD_LO staging register over a fabric reset

  // top_twiddle_staging starts with TWD_HI of one word alone, so its list is
  // the one of that word with the staging register's reset value 0 as its low
  // half. The TWD_LO written before the reset is the low half of that word in
  // top_twiddle_word, whose list differs, so a staging register kept over the
  // reset shows in the list.
  task automatic test_twiddle_staging();
    logic [11:0] high_offset;
    logic [31:0] staged;
    logic [63:0] seen [$];
    int seen_from;
    int word;

    load_case("twiddle_word");
    copy_case_list(list_twiddle);
    staged = case_regs[0][31:0];
    high_offset = case_regs[1][43:32];
    load_case("twiddle_staging");
    if (case_regs[0][43:32] != high_offset || high_offset[11] != 1'b1 || high_offset[2:0] != 3'd4) begin
      fail_now("top_twiddle_staging does not start with the TWD_HI write of top_twiddle_word");
    end
    word = int'(high_offset[10:3]);

    cand_enable = 1'b1;
    reset_both();
    write_twiddle_table(1'b0);
    wait_not_busy(1'b0);
    wait_engine_settled();
    write_okay(REG_TWIDDLE + 12'(8 * ((word + 37) % TWIDDLE_WORDS)), staged, "TWD_LO before the fabric reset");

    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_fabric_pin_low();
    wait_fabric_reset_over();
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_CORE_RESET), 32'h0, 200, "twiddle_staging, fabric side out of reset");
    $display("twiddle_staging: TWD_LO %08h before the fabric reset, then TWD_HI of word %0d alone", staged, word);

    seen_from = cand_seen.size();
    write_case_regs();
    expect_segments(0, 1, 1'b0);
    start_stream(1, 100);
    finish_segments(1, 1, 0, "twiddle_staging, TWD_HI alone after a fabric reset");
    seen.delete();
    for (int i = seen_from; i < cand_seen.size(); i++) begin
      seen.push_back(cand_seen[i]);
    end
    if (same_list(seen, list_twiddle, 0)) begin
      $display("twiddle_staging: the list is top_twiddle_word's, so word %0d took TWD_LO %08h from before the reset",
               word, staged);
    end
  endtask

  // ---------------------------------------------------------------------
  // ts_ready over a cycle without a word

  // With the engine stopped, words 0 to 510 come back to back, so half 0
  // holds segment 0 and word 511 goes to half 1. A cycle without a word
  // follows, and then a source that offers word 511 only in a cycle after one
  // with ts_ready high. ts_ready must stay high over the empty cycle, take
  // word 511 at its first offer and fall right after it, because word 512
  // goes to the held half 0. Once enabled, the workload's lists follow.
  task automatic test_ts_ready_idle();
    int first_offer;
    int taken_at;
    string ready_trace;
    string valid_trace;
    longint start;

    bring_up("workload");
    set_enable(1'b0);
    wait_engine_settled();

    ts_taken_cycles.delete();
    ts_trace_ready.delete();
    ts_trace_valid.delete();
    ts_follow_idle = 1'b0;
    ts_follow_idle_cycle = -1;
    ts_follow_word = 2 * SEGMENT_WORDS - 1;
    ts_ready_drops = 0;
    ts_ready_first_drop = -1;
    ts_ready_watch = 1'b1;
    expect_segments(0, case_segments, 1'b0);
    start_stream(case_segments, 100);

    start = cycle;
    while (ts_trace_ready.size() < 16) begin
      if (cycle - start > 5000) begin
        fail_now($sformatf("ts_ready_idle: the cycle without a word never came (word %0d)", ts_index));
      end
      @(negedge clk);
    end
    check(ts_taken_cycles.size() >= 2 * SEGMENT_WORDS - 1 &&
          ts_taken_cycles[2 * SEGMENT_WORDS - 2] - ts_taken_cycles[0] == 2 * SEGMENT_WORDS - 2,
          $sformatf("ts_ready_idle: words 0 to 510 are taken back to back, seen %0d words", ts_taken_cycles.size()));

    ready_trace = "";
    valid_trace = "";
    first_offer = -1;
    taken_at = -1;
    foreach (ts_trace_ready[i]) begin
      ready_trace = {ready_trace, $sformatf(" %0b", ts_trace_ready[i])};
      valid_trace = {valid_trace, $sformatf(" %0b", ts_trace_valid[i])};
      if (first_offer < 0 && ts_trace_valid[i] === 1'b1) begin
        first_offer = i;
      end
      if (taken_at < 0 && ts_trace_valid[i] === 1'b1 && ts_trace_ready[i] === 1'b1) begin
        taken_at = i;
      end
    end
    $display("ts_ready_idle: from the cycle without a word (clk cycle %0d), ts_ready%s", ts_follow_idle_cycle, ready_trace);
    $display("ts_ready_idle: from the cycle without a word (clk cycle %0d), ts_valid%s", ts_follow_idle_cycle, valid_trace);
    check(ts_trace_valid[0] === 1'b0 && ts_trace_ready[0] === 1'b1,
          "ts_ready_idle: ts_ready is high in the cycle without a word");
    check(ts_trace_ready[1] === 1'b1, "ts_ready_idle: ts_ready stays high in the cycle after the one without a word");
    check(first_offer == 1, $sformatf("ts_ready_idle: word 511 is offered right after the cycle without a word, seen in cycle %0d",
                                      first_offer));
    check(taken_at == first_offer && first_offer > 0,
          $sformatf("ts_ready_idle: word 511 is taken in the first cycle it is offered (cycle %0d after the empty one), seen in cycle %0d",
                    first_offer, taken_at));
    if (taken_at > 0) begin
      for (int i = taken_at + 1; i < ts_trace_ready.size(); i++) begin
        check(ts_trace_ready[i] === 1'b0,
              $sformatf("ts_ready_idle: ts_ready is low in cycle %0d after the empty one, since word 512 goes to the held half 0",
                        i));
      end
    end

    wait_clk(500);
    check(ts_index == 2 * SEGMENT_WORDS, $sformatf("ts_ready_idle: with the engine stopped 512 words are taken, seen %0d",
                                                   ts_index));
    check(ts_ready === 1'b0, "ts_ready_idle: ts_ready stays low while both halves hold a segment");
    ts_follow_word = -1;
    set_enable(1'b1);
    finish_segments(case_segments, case_total_passes(), case_clamps, "ts_ready_idle");
    ts_ready_watch = 1'b0;
    check(ts_ready_drops == 0, $sformatf("ts_ready_idle: ts_ready never falls after a cycle with ts_ready high and no word, seen %0d times from clk cycle %0d",
                                         ts_ready_drops, ts_ready_first_drop));
  endtask

  // ---------------------------------------------------------------------
  // settings crossing under a fabric reset

  // The sweep is meant for make crossing-sim, which builds the bench with
  // tb/models/sync_2ff.sv, whose +late_sync instances take every change of
  // their input one edge late. A fabric reset falls 0 to 11 hclk cycles after
  // the address phase of an APPLY or a TWD_HI write, at four phases of hclk
  // against clk. The list of the next segment must then be the one of the new
  // message or of the state before it.
  localparam int CROSSING_OFFSETS = 12;
  localparam int CROSSING_PHASES = 4;

  // outcomes
  localparam int OUTCOME_NEW = 0;
  localparam int OUTCOME_LAST = 1;
  localparam int OUTCOME_OTHER = 2;
  localparam int OUTCOME_STOPPED = 3;

  logic [43:0] regs_first [$];
  logic [43:0] regs_second [$];
  logic [11:0] staged_offset = '0;
  logic [31:0] staged_low = '0;
  logic [31:0] staged_high = '0;
  logic [31:0] standard_low = '0;
  int crossing_segment = 0;
  int settings_outcomes [CROSSING_OFFSETS][4];
  int twiddle_outcomes [CROSSING_OFFSETS][4];
  real clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // Time from the next rising hclk edge to the first rising clk edge after
  // it, from just above 0 to one clk period. Called on a falling hclk edge.
  function automatic real hclk_phase_ns();
    real edge_time;
    real since_rise;
    edge_time = $realtime + hclk_period_ns / 2.0;
    since_rise = edge_time - clk_rise_time;
    since_rise = since_rise - period_ns * $floor(since_rise / period_ns);
    return period_ns - since_rise;
  endfunction

  task automatic wait_hclk_phase(int bin);
    int waited;
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
      if (waited > 2000) begin
        fail_now($sformatf("crossing: hclk never reached phase bin %0d", bin));
      end
    end while (int'($floor(hclk_phase_ns() / period_ns * CROSSING_PHASES)) % CROSSING_PHASES != bin);
  endtask

  function automatic void copy_case_regs(output logic [43:0] regs [$]);
    regs.delete();
    for (int i = 0; i < case_reg_count; i++) begin
      regs.push_back(case_regs[i]);
    end
  endfunction

  task automatic write_set(logic [43:0] regs [$], bit with_apply, string what);
    int index;
    int first;
    first = ahb_log.size();
    index = first;
    foreach (regs[i]) begin
      if (with_apply || i + 1 < regs.size()) begin
        index = ahb_queue(1'b1, regs[i][43:32], regs[i][31:0]);
      end
    end
    ahb_wait(index);
    for (int i = first; i <= index; i++) begin
      expect_okay_write(ahb_log[i], what);
    end
  endtask

  // One more copy of the thresholds-0 segment, and the list it sends
  task automatic crossing_list(output logic [63:0] seen [$], output int segment, output bit complete);
    int from;
    int marks;
    longint start;
    from = cand_seen.size();
    marks = cand_last_marks;
    segment = crossing_segment;
    crossing_segment++;
    ts_limit = crossing_segment * SEGMENT_WORDS;
    start = cycle;
    while (cand_last_marks == marks && cycle - start < 30000) begin
      @(negedge clk);
    end
    complete = (cand_last_marks > marks);
    if (complete) begin
      wait_segments_done(crossing_segment, 20000);
    end
    seen.delete();
    for (int i = from; i < cand_seen.size(); i++) begin
      seen.push_back(cand_seen[i]);
    end
  endtask

  // The fabric reset falls offset hclk cycles after the address phase of
  // transfer index. Returns the phase of the hclk edge that first samples it.
  task automatic fabric_reset_after(int index, int offset, output real phase);
    while (ahb_log[index].start_hcycle == 0) begin
      @(negedge hclk);
    end
    repeat (offset) @(negedge hclk);
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_fabric_pin_low();
    phase = hclk_phase_ns();
    wait_fabric_reset_over();
    ahb_wait(index);
  endtask

  // After the reset STATUS reads 0 until its first update, so ENABLE_APPLIED
  // is judged on the reads of the next 40 hclk cycles.
  task automatic enable_after_reset(string what, output bit enabled);
    logic [31:0] status;
    longint start;
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_CORE_RESET), 32'h0, 1000, what);
    start = hcycle;
    do begin
      read_status(status);
    end while (!status[STATUS_ENABLE_APPLIED] && hcycle - start < 40);
    enabled = status[STATUS_ENABLE_APPLIED];
    check(enabled, $sformatf("%s: ENABLE_APPLIED is 1 after the reset, as in the set before and the one sent, seen STATUS %08h",
                             what, status));
  endtask

  function automatic int judge_list(logic [63:0] seen [$], int segment, bit complete, logic [63:0] new_list [$],
                                    logic [63:0] last_list [$], string what);
    if (complete && same_list(seen, new_list, segment)) begin
      return OUTCOME_NEW;
    end
    if (complete && same_list(seen, last_list, segment)) begin
      return OUTCOME_LAST;
    end
    check(1'b0, $sformatf("%s: segment %0d sends the list of the message or of the state before it, seen %0d words%s",
                          what, segment, seen.size(), (seen.size() > 0) ? {", first ", describe(seen[0])} : ""));
    return OUTCOME_OTHER;
  endfunction

  // Sends the set not applied, with the fabric reset against its APPLY
  task automatic crossing_settings_trial(int offset, int bin, inout int applied);
    logic [43:0] regs [$];
    logic [63:0] seen [$];
    int index;
    int segment;
    int outcome;
    bit enabled;
    bit complete;
    real phase;
    string what;

    regs = (applied == 0) ? regs_second : regs_first;
    write_set(regs, 1'b0, "crossing, settings before the APPLY");
    wait_hclk_phase(bin);
    index = ahb_queue(1'b1, REG_APPLY, 32'd1);
    fabric_reset_after(index, offset, phase);
    what = $sformatf("crossing, settings, fabric reset %0d hclk cycles after the APPLY, phase %.3f ns", offset, phase);

    enable_after_reset(what, enabled);
    if (!enabled) begin
      settings_outcomes[offset][OUTCOME_STOPPED]++;
      write_set(regs_first, 1'b1, "crossing, first set again");
      wait_not_busy(1'b1);
      applied = 0;
      return;
    end
    crossing_list(seen, segment, complete);
    outcome = judge_list(seen, segment, complete, (applied == 0) ? list_second : list_first,
                         (applied == 0) ? list_first : list_second, what);
    settings_outcomes[offset][outcome]++;
    if (outcome == OUTCOME_NEW) begin
      applied = 1 - applied;
    end else if (outcome == OUTCOME_OTHER) begin
      write_set(regs_first, 1'b1, "crossing, first set again");
      wait_not_busy(1'b1);
      applied = 0;
    end
  endtask

  // Sends the staged word or the standard one, whichever the table does not
  // hold, with the fabric reset against its TWD_HI. The first set then runs
  // a segment over the table as it stands.
  task automatic crossing_twiddle_trial(int offset, int bin, inout bit staged);
    logic [63:0] seen [$];
    int index;
    int segment;
    int outcome;
    bit complete;
    real phase;
    string what;

    write_okay(staged_offset, staged ? standard_low : staged_low, "crossing, TWD_LO before the TWD_HI");
    wait_hclk_phase(bin);
    index = ahb_queue(1'b1, staged_offset + 12'd4, staged_high);
    fabric_reset_after(index, offset, phase);
    what = $sformatf("crossing, twiddle word, fabric reset %0d hclk cycles after the TWD_HI, phase %.3f ns", offset, phase);
    wait_status((1 << STATUS_BUSY) | (1 << STATUS_CORE_RESET), 32'h0, 1000, what);

    write_set(regs_first, 1'b1, "crossing, first set after the twiddle word");
    wait_not_busy(1'b1);
    crossing_list(seen, segment, complete);
    outcome = judge_list(seen, segment, complete, staged ? list_first : list_twiddle,
                         staged ? list_twiddle : list_first, what);
    twiddle_outcomes[offset][outcome]++;
    if (outcome == OUTCOME_NEW) begin
      staged = !staged;
    end
    if (outcome == OUTCOME_OTHER) begin
      write_okay(staged_offset, standard_low, "crossing, standard TWD_LO again");
      write_okay(staged_offset + 12'd4, staged_high, "crossing, standard TWD_HI again");
      staged = 1'b0;
    end
    set_enable(1'b0);
    wait_engine_settled();
  endtask

  task automatic report_outcomes(string kind, int outcomes [CROSSING_OFFSETS][4]);
    for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin
      $display("crossing: %s, fabric reset %2d hclk cycles after: new %0d, last %0d, other %0d, engine stopped %0d",
               kind, offset, outcomes[offset][OUTCOME_NEW], outcomes[offset][OUTCOME_LAST],
               outcomes[offset][OUTCOME_OTHER], outcomes[offset][OUTCOME_STOPPED]);
    end
  endtask

  task automatic test_crossing();
    logic [63:0] seen [$];
    string late;
    int applied;
    int segment;
    bit complete;
    bit staged;

    watchdog_cycles = 4000000;
    if ($value$plusargs("late_sync=%s", late)) begin
      $display("crossing: +late_sync=%s", late);
    end else begin
      $display("crossing: no +late_sync");
    end

    load_case("second_set");
    copy_case_list(list_second);
    copy_case_regs(regs_second);
    load_case("twiddle_word");
    copy_case_list(list_twiddle);
    staged_offset = case_regs[0][43:32];
    staged_low = case_regs[0][31:0];
    staged_high = case_regs[1][31:0];
    load_case("thresh_zero");
    copy_case_list(list_first);
    copy_case_regs(regs_first);
    standard_low = twiddle_table[staged_offset[10:3]][31:0];
    if (staged_offset[11] != 1'b1 || staged_offset[2:0] != 3'd0 || twiddle_table[staged_offset[10:3]][63:32] != staged_high ||
        regs_first[regs_first.size() - 1][43:32] != REG_APPLY || regs_second[regs_second.size() - 1][43:32] != REG_APPLY) begin
      fail_now("crossing: the cases do not have the expected layout");
    end

    cand_enable = 1'b1;
    cand_compare = 1'b0;
    reset_both();
    write_twiddle_table(1'b0);
    ts_source_words = SEGMENT_WORDS;
    ts_offset = 0;
    ts_valid_percent = 100;
    ts_limit = 0;
    ts_enable = 1'b1;
    crossing_segment = 0;

    // both sets once without a reset
    write_set(regs_first, 1'b1, "crossing, first set");
    wait_not_busy(1'b1);
    crossing_list(seen, segment, complete);
    check(complete && same_list(seen, list_first, segment), "crossing: the first set sends its list");
    write_set(regs_second, 1'b1, "crossing, second set");
    wait_not_busy(1'b1);
    crossing_list(seen, segment, complete);
    check(complete && same_list(seen, list_second, segment), "crossing: the second set sends its list");
    applied = 1;

    for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin
      for (int bin = 0; bin < CROSSING_PHASES; bin++) begin
        crossing_settings_trial(offset, bin, applied);
      end
    end

    set_enable(1'b0);
    wait_engine_settled();
    staged = 1'b0;
    for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin
      for (int bin = 0; bin < CROSSING_PHASES; bin++) begin
        crossing_twiddle_trial(offset, bin, staged);
      end
    end

    report_outcomes("settings", settings_outcomes);
    report_outcomes("twiddle word", twiddle_outcomes);
  endtask

  // ---------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    // hclk runs 0.15% fast so that its phase against clk drifts through every value
    hclk_period_ns = 2.0 * period_ns * 0.9985;
    void'($value$plusargs("test=%s", test_name));

    // Assertions stay off until both resets have acted. Gate-level runs start
    // every register at random, and the partitions' reset register starts high.
    $assertoff;
    fork
      forever #(period_ns * 1ns / 2.0) clk = ~clk;
      begin
        #(0.37ns);
        forever #(hclk_period_ns * 1ns / 2.0) hclk = ~hclk;
      end
    join_none

    core_reset_left = CORE_RESET_CYCLES;
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_core_reset_over();
    wait_fabric_reset_over();
    $asserton;

    case (test_name)
      "workload": test_workload();
      "ahb": test_ahb();
      "cand_backpressure": test_cand_backpressure();
      "ts_gaps": begin
        test_ts_gaps();
        quiet_ports();
        test_ts_ready_idle();
      end
      "ts_ready_idle": test_ts_ready_idle();
      "one_bank": test_one_bank();
      "resets": begin
        test_resets();
        quiet_ports();
        test_reset_cycles();
      end
      "reset_cycles": test_reset_cycles();
      "thresh_zero": test_thresh_zero();
      "accel_limits": test_accel_limits();
      "settings_updates": begin
        run_updates_case("passes_rewrite", 1'b1);
        quiet_ports();
        run_updates_case("settings_segment", 1'b0);
      end
      "passes_rewrite": run_updates_case("passes_rewrite", 1'b1);
      "settings_segment": run_updates_case("settings_segment", 1'b0);
      "twiddle_guard": begin
        test_twiddle_guard();
        quiet_ports();
        test_twiddle_staging();
      end
      "twiddle_staging": test_twiddle_staging();
      "cand_ready": test_cand_ready();
      "cand_stall": test_cand_stall();
      "crossing": test_crossing();
      default: fail_now({"unknown test '", test_name, "'"});
    endcase
    report_end();
  end

endmodule
