// Testbench of accel_lane, with the bench in the place of the top.
module accel_lane_tb;

  localparam int SEGMENT_WORDS = 256;
  localparam int SPECTRUM_WORDS = 256;
  localparam int TWIDDLE_WORDS = 256;
  localparam int MAX_REQUESTS = 512;
  localparam int CASES = 5;
  localparam int MAX_PASSES = 16;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_RESETS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic pass_start = 1'b0;
  logic [39:0] pass_coef = '0;
  logic [27:0] pass_tag = '0;
  logic lane_ready;
  logic lane_loaded;
  logic lane_busy;
  logic clamp_pulse;
  logic req_valid;
  logic [7:0] req_word;
  logic req_credit = 1'b0;
  logic rsp_valid = 1'b0;
  logic [63:0] rsp_data = '0;
  logic twd_valid = 1'b0;
  logic [7:0] twd_addr = '0;
  logic [63:0] twd_data = '0;
  logic spec_valid;
  logic [63:0] spec_data;
  logic [27:0] spec_tag;
  logic spec_credit = 1'b0;

  accel_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pass_start  (pass_start),
    .pass_coef   (pass_coef),
    .pass_tag    (pass_tag),
    .lane_ready  (lane_ready),
    .lane_loaded (lane_loaded),
    .lane_busy   (lane_busy),
    .clamp_pulse (clamp_pulse),
    .req_valid   (req_valid),
    .req_word    (req_word),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .twd_valid   (twd_valid),
    .twd_addr    (twd_addr),
    .twd_data    (twd_data),
    .spec_valid  (spec_valid),
    .spec_data   (spec_data),
    .spec_tag    (spec_tag),
    .spec_credit (spec_credit)
  );

  string test_name = "";
  real period_ns = 1.0;
  longint cycle = 0;
  longint watchdog_cycles = 150000;
  int checks = 0;
  int failures = 0;
  bit ended = 1'b0;
  bit stress = 1'b0;

  // The simulator completes the current time step after $finish, so
  // later checks and messages of that step are dropped.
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

  // ---------------------------------------------------------------------
  // vectors

  string case_names [CASES] = '{"noise", "tone", "accel_pos", "accel_neg", "clamp"};
  logic [63:0] segment_words [CASES * SEGMENT_WORDS];
  logic [63:0] spectrum_words [CASES * SPECTRUM_WORDS];
  logic [7:0] request_words [CASES * MAX_REQUESTS];
  int request_count [CASES];
  logic [39:0] case_coef [CASES];
  logic [27:0] case_tag [CASES];
  int case_clamps [CASES];
  logic [63:0] twiddle_table [TWIDDLE_WORDS];

  function automatic void need_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now({"vector file missing: ", path});
    end else begin
      $fclose(fd);
    end
  endfunction

  function automatic void load_vectors();
    string dir;
    logic [39:0] value [1];
    logic [31:0] meta [1];
    need_file("tests/cases/twiddle.hex");
    $readmemh("tests/cases/twiddle.hex", twiddle_table);
    for (int c = 0; c < CASES; c++) begin
      dir = {"tests/cases/lane_", case_names[c]};
      need_file({dir, "/meta.hex"});
      need_file({dir, "/segment.hex"});
      need_file({dir, "/spectrum.hex"});
      need_file({dir, "/requests.hex"});
      need_file({dir, "/coef.hex"});
      need_file({dir, "/tag.hex"});
      need_file({dir, "/clamps.hex"});
      $readmemh({dir, "/meta.hex"}, meta);
      request_count[c] = int'(meta[0]);
      if (request_count[c] < 1 || request_count[c] > MAX_REQUESTS) begin
        fail_now($sformatf("%s/meta.hex gives %0d requests", dir, request_count[c]));
      end
      $readmemh({dir, "/segment.hex"}, segment_words, c * SEGMENT_WORDS, c * SEGMENT_WORDS + SEGMENT_WORDS - 1);
      $readmemh({dir, "/spectrum.hex"}, spectrum_words, c * SPECTRUM_WORDS, c * SPECTRUM_WORDS + SPECTRUM_WORDS - 1);
      $readmemh({dir, "/requests.hex"}, request_words, c * MAX_REQUESTS, c * MAX_REQUESTS + request_count[c] - 1);
      $readmemh({dir, "/coef.hex"}, value);
      case_coef[c] = value[0];
      $readmemh({dir, "/tag.hex"}, value);
      case_tag[c] = value[0][27:0];
      $readmemh({dir, "/clamps.hex"}, meta);
      case_clamps[c] = int'(meta[0]);
    end
  endfunction

  // ---------------------------------------------------------------------
  // the top's side of the lane, all driven on the falling edge

  // run plan
  int pass_case [MAX_PASSES];
  int pass_total = 0;
  int pass_limit = 0;
  bit passes_allowed = 1'b0;
  int take_percent = 100;
  int credit_delay_max = 2;
  int start_delay_max = 0;
  bit hold_spectra = 1'b0;

  // pass bookkeeping
  int passes_started = 0;
  int passes_loaded = 0;
  longint last_start_cycle = -10;
  int start_delay_left = 0;
  int requests_seen [MAX_PASSES];
  int returns_sent [MAX_PASSES];
  longint last_return_cycle = 0;
  int clamps_seen = 0;
  bit loaded_last = 1'b0;
  longint loaded_cycle [MAX_PASSES];

  // gather path
  typedef struct {
    int          pass;
    logic [7:0]  word;
    longint      ready_cycle;
  } request_t;

  typedef struct {
    longint      due;
    int          pass;
    logic [63:0] data;
  } return_t;

  request_t buffer [$];
  return_t returns_due [$];
  longint credits_due [$];
  int stall_left = 0;
  int requests_total = 0;
  int credits_sent = 0;

  // spectra
  int lane_spec_credits = 2;
  int spectra_seen = 0;
  int spec_index = 0;
  longint spec_credits_due [$];
  longint last_spec_cycle = 0;
  longint spectrum_end_cycle [MAX_PASSES];
  int spec_credits_held = 0;

  // Lane resets in mid-traffic. Each one is started by an event of a pass:
  // its start, its lane_loaded pulse, or a word of its spectrum.
  typedef enum int {
    AT_START,
    AT_LOADED,
    AT_WORD
  } reset_event_t;

  int reset_pass [MAX_RESETS];
  reset_event_t reset_event [MAX_RESETS];
  int reset_word [MAX_RESETS];
  int reset_delay [MAX_RESETS];
  int reset_length [MAX_RESETS];
  int resets_planned = 0;
  int resets_done = 0;
  longint reset_at = -1;
  int reset_length_next = 0;
  int reset_left = 0;
  longint reset_start_cycle = -100;
  longint reset_end_cycle = -100;
  int first_live_pass = 0;
  bit quiet = 1'b0;
  bit twiddle_after_reset = 1'b0;
  logic [7:0] twiddle_repair_address = '0;
  bit reset_inputs_driven = 1'b0;

  function automatic int current_pass();
    return passes_started - 1;
  endfunction

  function automatic void schedule_reset(int pass, reset_event_t event_kind);
    if (resets_done >= resets_planned || reset_at >= 0) begin
      return;
    end
    if (reset_pass[resets_done] != pass || reset_event[resets_done] != event_kind) begin
      return;
    end
    reset_at = cycle + 1 + reset_delay[resets_done];
    reset_length_next = reset_length[resets_done];
    resets_done++;
  endfunction

  // The top is reset with the lane and serves nothing from the first cycle.
  // The lane's outputs belong to the passes in flight until its units have
  // taken the reset two edges later, when every pass in flight is dropped.
  function automatic void drive_reset();
    if (cycle == reset_at) begin
      $display("clk cycle %0d: lane reset for %0d cycles", cycle, reset_length_next);
      reset_left = reset_length_next;
      reset_start_cycle = cycle;
      reset_at = -1;
    end
    rst_n = (cycle > RESET_CYCLES) && (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        reset_end_cycle = cycle + 1;
      end
    end
    if (cycle == reset_start_cycle + 2) begin
      buffer.delete();
      returns_due.delete();
      credits_due.delete();
      stall_left = 0;
      spec_credits_due.delete();
      passes_loaded = passes_started;
      spectra_seen = passes_started;
      spec_index = 0;
      requests_total = 0;
      credits_sent = 0;
      lane_spec_credits = 2;
      spec_credits_held = passes_started;
      clamps_seen = 0;
      first_live_pass = passes_started;
      loaded_last = 1'b0;
      quiet = 1'b1;
    end
  endfunction

  function automatic bit top_in_reset();
    return !rst_n || (cycle <= reset_start_cycle + 1);
  endfunction

  // From the second edge of a lane reset until the next pass start the lane
  // is idle at its ports.
  function automatic void watch_quiet();
    if (!quiet) begin
      return;
    end
    check(req_valid === 1'b0 && spec_valid === 1'b0 && lane_loaded === 1'b0 && lane_busy === 1'b0
          && clamp_pulse === 1'b0,
          $sformatf("lane idle at its ports after reset (req_valid %b, spec_valid %b, lane_loaded %b, lane_busy %b, clamp_pulse %b)",
                    req_valid, spec_valid, lane_loaded, lane_busy, clamp_pulse));
    if (cycle <= reset_end_cycle + 1) begin
      check(lane_ready === 1'b0, "lane_ready is low while the lane is in reset");
    end
  endfunction

  // Inputs are ignored in reset, so they carry random values there. A
  // twiddle write can follow in the first cycle after the reset.
  function automatic void drive_reset_inputs();
    if (!rst_n && reset_start_cycle >= 0) begin
      pass_start = $urandom_range(1);
      pass_coef = {$urandom, $urandom};
      pass_tag = $urandom;
      req_credit = $urandom_range(1);
      rsp_valid = $urandom_range(1);
      rsp_data = {$urandom, $urandom};
      twd_valid = $urandom_range(1);
      twd_addr = $urandom;
      twd_data = {$urandom, $urandom};
      spec_credit = $urandom_range(1);
      reset_inputs_driven = 1'b1;
    end else if (reset_inputs_driven) begin
      reset_inputs_driven = 1'b0;
      twd_valid = 1'b0;
      if (twiddle_after_reset) begin
        twiddle_after_reset = 1'b0;
        twd_valid = 1'b1;
        twd_addr = twiddle_repair_address;
        twd_data = twiddle_table[twiddle_repair_address];
        reset_inputs_driven = 1'b1;
      end
    end
  endfunction

  function automatic void watch_requests();
    request_t r;
    int pass;
    int n;
    if (req_valid !== 1'b1) begin
      return;
    end
    pass = current_pass();
    requests_total++;
    // credits_sent counts the pulses of earlier cycles here
    check(requests_total <= 4 + credits_sent,
          $sformatf("request %0d issued with no credit left (%0d credits returned)", requests_total, credits_sent));
    if (pass < 0 || passes_loaded > pass) begin
      check(1'b0, $sformatf("request for word %0d with no pass loading", req_word));
      return;
    end
    n = requests_seen[pass];
    if (n >= request_count[pass_case[pass]]) begin
      check(1'b0, $sformatf("pass %0d: request %0d beyond the %0d expected", pass, n, request_count[pass_case[pass]]));
    end else begin
      check(req_word === request_words[pass_case[pass] * MAX_REQUESTS + n],
            $sformatf("pass %0d (%s): request %0d is word %0d, seen %0d", pass, case_names[pass_case[pass]], n,
                      request_words[pass_case[pass] * MAX_REQUESTS + n], req_word));
    end
    requests_seen[pass]++;
    r.pass = pass;
    r.word = req_word;
    r.ready_cycle = cycle + 1;
    buffer.push_back(r);
    check(buffer.size() <= 4, "the top's four-entry request buffer never overflows");
  endfunction

  // A request at the pin in cycle t is taken in t+1 at the earliest, which
  // gives its credit in t+2 and its return in t+3. Stress runs delay takes.
  function automatic void serve_requests();
    request_t r;
    return_t ret;

    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = {$urandom, $urandom};
    if (top_in_reset()) begin
      return;
    end
    if (credits_due.size() > 0 && credits_due[0] == cycle) begin
      void'(credits_due.pop_front());
      req_credit = 1'b1;
      credits_sent++;
    end

    if (returns_due.size() > 0 && returns_due[0].due == cycle) begin
      ret = returns_due.pop_front();
      rsp_valid = 1'b1;
      rsp_data = ret.data;
      returns_sent[ret.pass]++;
      last_return_cycle = cycle;
    end

    if (stall_left > 0) begin
      stall_left--;
    end else if (buffer.size() > 0 && buffer[0].ready_cycle <= cycle) begin
      if ($urandom_range(99) < take_percent) begin
        r = buffer.pop_front();
        credits_due.push_back(cycle + 1);
        ret.due = cycle + 2;
        ret.pass = r.pass;
        ret.data = segment_words[pass_case[r.pass] * SEGMENT_WORDS + int'(r.word)];
        returns_due.push_back(ret);
      end
      if (stress && $urandom_range(999) < 5) begin
        stall_left = $urandom_range(40, 5);
      end
    end
  endfunction

  function automatic void watch_spectra();
    int pass;
    int index;
    if (spec_valid !== 1'b1) begin
      return;
    end
    if (spec_index == 0) begin
      check(lane_spec_credits > 0, "a spectrum starts only with a spectrum credit");
      lane_spec_credits--;
    end
    pass = spectra_seen;
    if (pass >= passes_started) begin
      check(1'b0, "spectrum word with no pass started for it");
      return;
    end
    index = pass_case[pass] * SPECTRUM_WORDS + spec_index;
    check(spec_tag === case_tag[pass_case[pass]],
          $sformatf("pass %0d word %0d: spec_tag %07h, seen %07h", pass, spec_index, case_tag[pass_case[pass]], spec_tag));
    check(spec_data === spectrum_words[index],
          $sformatf("pass %0d (%s): spectrum word %0d is %016h, seen %016h",
                    pass, case_names[pass_case[pass]], spec_index, spectrum_words[index], spec_data));
    if (spec_index < SPECTRUM_WORDS - 1) begin
      check(lane_busy === 1'b1, "lane_busy is high while a spectrum leaves");
    end
    spec_index++;
    last_spec_cycle = cycle;
    if (resets_done < resets_planned && spec_index == reset_word[resets_done]) begin
      schedule_reset(pass, AT_WORD);
    end
    if (spec_index == SPECTRUM_WORDS) begin
      spec_index = 0;
      spectra_seen++;
      spectrum_end_cycle[pass] = cycle;
      if (!hold_spectra) begin
        spec_credits_due.push_back(cycle + $urandom_range(credit_delay_max, 1));
      end
    end
  endfunction

  // Held spectra: the credit of spectrum n comes back only once pass n+3 has
  // loaded, so from the third spectrum on the lane holds each finished
  // spectrum back with a full output FIFO and the next FFT waiting.
  function automatic bit held_credit_due();
    int n;
    n = spec_credits_held;
    if (n >= spectra_seen) begin
      return 1'b0;
    end
    if (n + 3 < pass_total) begin
      return passes_loaded > n + 3 && cycle >= loaded_cycle[n + 3] + 100;
    end
    return cycle >= spectrum_end_cycle[n] + 3000;
  endfunction

  function automatic void drive_spectrum_credits();
    bit due;
    spec_credit = 1'b0;
    if (top_in_reset()) begin
      return;
    end
    if (hold_spectra) begin
      due = held_credit_due();
      if (due) begin
        spec_credits_held++;
      end
    end else begin
      due = spec_credits_due.size() > 0 && spec_credits_due[0] <= cycle;
      if (due) begin
        void'(spec_credits_due.pop_front());
      end
    end
    if (due) begin
      spec_credit = 1'b1;
      lane_spec_credits++;
      check(lane_spec_credits <= 2, "the lane never holds more than two spectrum credits");
    end
  endfunction

  function automatic void watch_status();
    int pass;
    if (clamp_pulse === 1'b1) begin
      clamps_seen++;
    end

    if (lane_loaded === 1'b1) begin
      check(!loaded_last, "lane_loaded is a one-cycle pulse");
      pass = passes_loaded;
      if (pass >= passes_started) begin
        check(1'b0, "lane_loaded with no pass loading");
      end else begin
        check(requests_seen[pass] == request_count[pass_case[pass]],
              $sformatf("pass %0d: %0d requests before lane_loaded, seen %0d",
                        pass, request_count[pass_case[pass]], requests_seen[pass]));
        check(returns_sent[pass] == requests_seen[pass] && last_return_cycle < cycle,
              $sformatf("pass %0d: lane_loaded only after every return (%0d of %0d)",
                        pass, returns_sent[pass], requests_seen[pass]));
        loaded_cycle[pass] = cycle;
        schedule_reset(pass, AT_LOADED);
      end
      passes_loaded++;
    end
    loaded_last = (lane_loaded === 1'b1);

    if (passes_started > 0 && cycle == last_start_cycle + 2) begin
      check(lane_ready === 1'b0, "lane_ready is low in the second cycle after pass_start");
      check(lane_busy === 1'b1, "lane_busy is high in the second cycle after pass_start");
    end
  endfunction

  function automatic void drive_pass_start();
    pass_start = 1'b0;
    pass_coef = {$urandom, $urandom};
    pass_tag = $urandom;
    if (!passes_allowed || passes_started >= pass_limit || cycle < last_start_cycle + 3 || lane_ready !== 1'b1
        || top_in_reset() || cycle < reset_end_cycle + 2) begin
      return;
    end
    if (start_delay_left > 0) begin
      start_delay_left--;
      return;
    end
    pass_start = 1'b1;
    pass_coef = case_coef[pass_case[passes_started]];
    pass_tag = case_tag[pass_case[passes_started]];
    passes_started++;
    last_start_cycle = cycle;
    start_delay_left = $urandom_range(start_delay_max);
    quiet = 1'b0;
    schedule_reset(passes_started - 1, AT_START);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: the run has not ended within %0d clk cycles", watchdog_cycles));
    end
    drive_reset();
    if (cycle > RESET_CYCLES + 3) begin
      watch_quiet();
      watch_requests();
      watch_spectra();
      watch_status();
    end
    serve_requests();
    drive_spectrum_credits();
    drive_pass_start();
    drive_reset_inputs();
  end

  // ---------------------------------------------------------------------
  // sequences

  task automatic write_twiddles(bit zeros, bit shuffled);
    int order [TWIDDLE_WORDS];
    int pick;
    int temp;
    for (int t = 0; t < TWIDDLE_WORDS; t++) begin
      order[t] = t;
    end
    if (shuffled) begin
      for (int t = TWIDDLE_WORDS - 1; t > 0; t--) begin
        pick = $urandom_range(t);
        temp = order[t];
        order[t] = order[pick];
        order[pick] = temp;
      end
    end
    for (int i = 0; i < TWIDDLE_WORDS; i++) begin
      @(negedge clk);
      twd_valid = 1'b1;
      twd_addr = 8'(order[i]);
      twd_data = zeros ? 64'd0 : twiddle_table[order[i]];
      if (shuffled && $urandom_range(3) == 0) begin
        @(negedge clk);
        twd_valid = 1'b0;
        twd_addr = $urandom;
        twd_data = {$urandom, $urandom};
      end
    end
    @(negedge clk);
    twd_valid = 1'b0;
  endtask

  task automatic wait_lane_ready();
    longint start;
    start = cycle;
    while (lane_ready !== 1'b1) begin
      if (cycle - start > 100) begin
        fail_now("lane_ready never rose after reset");
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_spectra(int count);
    longint start;
    start = cycle;
    while (spectra_seen < count) begin
      if (cycle - start > longint'(count) * 20000) begin
        fail_now($sformatf("only %0d of %0d spectra came", spectra_seen, count));
      end
      @(negedge clk);
    end
  endtask

  // A twiddle word is spoilt while the lane is idle and written again in the
  // first cycle after a lane reset. The passes after it show that the table
  // kept its other words through the resets and took that write.
  task automatic repair_twiddle_across_reset(logic [7:0] address);
    repeat (20) @(negedge clk);
    check(lane_busy === 1'b0 && lane_ready === 1'b1, "the lane is idle before the twiddle word is spoilt");
    @(negedge clk);
    twd_valid = 1'b1;
    twd_addr = address;
    twd_data = '0;
    @(negedge clk);
    twd_valid = 1'b0;
    repeat (4) @(negedge clk);
    twiddle_repair_address = address;
    twiddle_after_reset = 1'b1;
    reset_length_next = RESET_CYCLES;
    reset_at = cycle + 2;
    while (reset_at >= 0 || !rst_n || cycle < reset_end_cycle + 2) begin
      @(negedge clk);
    end
    check(!twiddle_after_reset, "the twiddle write followed the reset");
    wait_lane_ready();
  endtask

  task automatic run_passes(int repair_after);
    int expected_clamps;

    load_vectors();
    while (cycle <= RESET_CYCLES + 4) begin
      @(negedge clk);
    end
    check(lane_busy === 1'b0 && req_valid === 1'b0 && spec_valid === 1'b0,
          "after reset the lane is idle and sends nothing");

    // a zero table first, so that the passes show the second one was taken
    write_twiddles(1'b1, stress);
    write_twiddles(1'b0, stress);
    repeat (4) @(negedge clk);
    wait_lane_ready();
    passes_allowed = 1'b1;

    if (repair_after > 0) begin
      pass_limit = repair_after;
      wait_spectra(repair_after);
      repair_twiddle_across_reset(8'd37);
    end
    pass_limit = pass_total;
    wait_spectra(pass_total);
    repeat (200) @(negedge clk);

    expected_clamps = 0;
    for (int p = first_live_pass; p < pass_total; p++) begin
      expected_clamps += case_clamps[pass_case[p]];
    end
    check(clamps_seen == expected_clamps, $sformatf("%0d clamp pulses, seen %0d", expected_clamps, clamps_seen));
    check(passes_loaded == pass_total, $sformatf("%0d lane_loaded pulses, seen %0d", pass_total, passes_loaded));
    check(spectra_seen == pass_total && spec_index == 0, "no spectrum word beyond the last spectrum");
    check(lane_busy === 1'b0, "lane_busy falls after the last spectrum");
    check(lane_ready === 1'b1, "lane_ready is high once every pass has left");
    check(buffer.size() == 0 && returns_due.size() == 0, "every request was served");
    check(credits_sent == requests_total, "every request got its credit");
    check(resets_done == resets_planned, $sformatf("%0d lane resets planned, %0d made", resets_planned, resets_done));
  endtask

  function automatic void plan_reset(int pass, reset_event_t event_kind, int word, int delay, int length);
    reset_pass[resets_planned] = pass;
    reset_event[resets_planned] = event_kind;
    reset_word[resets_planned] = word;
    reset_delay[resets_planned] = delay;
    reset_length[resets_planned] = length;
    resets_planned++;
  endfunction

  int repair_after = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($value$plusargs("test=%s", test_name));
    fork
      forever #(period_ns * 1ns / 2.0) clk = ~clk;
    join_none

    for (int p = 0; p < MAX_PASSES; p++) begin
      requests_seen[p] = 0;
      returns_sent[p] = 0;
    end

    // One call of run_passes, so that the coverage build emits its
    // coroutines once.
    case (test_name)
      "steady": begin
        pass_case = '{0, 1, 2, 3, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
        pass_total = 5;
        take_percent = 100;
        credit_delay_max = 2;
        start_delay_max = 0;
      end
      "stress": begin
        stress = 1'b1;
        pass_case = '{4, 3, 1, 2, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
        pass_total = 6;
        take_percent = 45;
        credit_delay_max = 6000;
        start_delay_max = 300;
      end
      "backpressure": begin
        pass_case = '{1, 0, 2, 4, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
        pass_total = 6;
        hold_spectra = 1'b1;
      end
      // Resets of the minimum length and of one cycle, since one edge clears
      // the logic inside the clock domain: in the load, in FFT issue and in
      // the spectrum output, while the next pass is loading. The split
      // finishes one bin a cycle, so the four one-cycle resets in the
      // spectrum output, a cycle apart in phase, meet its pipeline with each
      // of the four bins of a word in each stage.
      "reset": begin
        pass_case = '{0, 4, 1, 2, 3, 0, 2, 4, 0, 3, 3, 1, 1, 4, 0, 0};
        pass_total = 14;
        plan_reset(0, AT_START, 0, 700, RESET_CYCLES);
        plan_reset(1, AT_LOADED, 0, 300, 1);
        plan_reset(2, AT_WORD, 100, 0, 1);
        plan_reset(4, AT_WORD, 100, 1, 1);
        plan_reset(6, AT_WORD, 100, 2, 1);
        plan_reset(8, AT_WORD, 100, 3, 1);
        plan_reset(10, AT_WORD, 200, 0, RESET_CYCLES);
        repair_after = 12;
      end
      default: fail_now({"unknown test '", test_name, "'"});
    endcase
    run_passes(repair_after);
    report_end();
  end

endmodule
