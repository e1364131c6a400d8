// Testbench of accel_sum, with the bench in the place of the hub.
module accel_sum_tb;

  localparam int SPECTRUM_WORDS = 256;
  localparam int LANES = 4;
  localparam int CASES = 3;
  localparam int MAX_SPECTRA = 128;
  localparam int MAX_SEGMENTS = 32;
  localparam int REPLAYS = 12;
  localparam int MAX_CAND_WORDS = 1024;
  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [3:0] spec_valid = '0;
  logic [255:0] spec_data = '0;
  logic [111:0] spec_tag = '0;
  logic [3:0] spec_credit;
  logic set_valid = 1'b0;
  logic set_copy = 1'b0;
  logic [71:0] set_thresh = '0;
  logic [47:0] set_scale = '0;
  logic seg_done;
  logic seg_done_copy;
  logic cand_valid;
  logic [63:0] cand_data;
  logic cand_credit = 1'b0;
  logic sum_busy;

  accel_sum dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .spec_valid    (spec_valid),
    .spec_data     (spec_data),
    .spec_tag      (spec_tag),
    .spec_credit   (spec_credit),
    .set_valid     (set_valid),
    .set_copy      (set_copy),
    .set_thresh    (set_thresh),
    .set_scale     (set_scale),
    .seg_done      (seg_done),
    .seg_done_copy (seg_done_copy),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .cand_credit   (cand_credit),
    .sum_busy      (sum_busy)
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

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (segment %0d, N %0d, bin %0d, trial %0d, harmonics %0d, last %0b)",
                     word, word[62:48], word[23:0], word[33:24], word[45:34], word[47:46], word[63]);
  endfunction

  // ---------------------------------------------------------------------
  // vectors, all cases one after the other

  string case_names [CASES] = '{"noise", "rising", "two_segments"};
  logic [63:0] spectrum_words [MAX_SPECTRA * SPECTRUM_WORDS];
  logic [27:0] spectrum_tag [MAX_SPECTRA];
  int spectra_total = 0;
  int passes_total = 0;

  int segment_number [MAX_SEGMENTS];
  logic [23:0] segment_thresh [MAX_SEGMENTS][3];
  logic [15:0] segment_scale [MAX_SEGMENTS][3];
  int segment_words [MAX_SEGMENTS];
  int segments_total = 0;
  int pass_segment [MAX_SPECTRA];
  bit pass_first [MAX_SPECTRA];

  logic [63:0] expected_words [MAX_CAND_WORDS];
  int expected_total = 0;

  function automatic void need_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now({"vector file missing: ", path});
    end else begin
      $fclose(fd);
    end
  endfunction

  // meta.hex gives spectra, candidate words and segments, then the words of
  // each segment
  function automatic void load_vectors();
    string dir;
    logic [31:0] meta [4 + MAX_SEGMENTS];
    logic [23:0] settings [6 * MAX_SEGMENTS];
    logic [27:0] tags [MAX_SPECTRA];
    int spectra;
    int words;
    int segments;
    int first_segment;
    int passes;
    int number;

    for (int c = 0; c < CASES; c++) begin
      dir = {"tests/cases/sum_", case_names[c]};
      need_file({dir, "/meta.hex"});
      need_file({dir, "/spectra.hex"});
      need_file({dir, "/tags.hex"});
      need_file({dir, "/settings.hex"});
      need_file({dir, "/cand.hex"});
      $readmemh({dir, "/meta.hex"}, meta);
      spectra = int'(meta[0]);
      words = int'(meta[1]);
      segments = int'(meta[2]);
      if (spectra < LANES || spectra % LANES != 0 || spectra_total + spectra > MAX_SPECTRA
          || segments < 1 || segments_total + segments > MAX_SEGMENTS || expected_total + words > MAX_CAND_WORDS) begin
        fail_now({dir, "/meta.hex does not fit the bench"});
      end
      $readmemh({dir, "/spectra.hex"}, spectrum_words, spectra_total * SPECTRUM_WORDS,
                (spectra_total + spectra) * SPECTRUM_WORDS - 1);
      $readmemh({dir, "/tags.hex"}, tags, 0, spectra - 1);
      $readmemh({dir, "/settings.hex"}, settings, 0, 6 * segments - 1);
      if (words > 0) begin
        $readmemh({dir, "/cand.hex"}, expected_words, expected_total, expected_total + words - 1);
      end

      // segments in the order their tags first name them
      first_segment = segments_total;
      passes = spectra / LANES;
      for (int p = 0; p < passes; p++) begin
        for (int l = 0; l < LANES; l++) begin
          spectrum_tag[spectra_total + LANES * p + l] = tags[LANES * p + l];
        end
        number = int'(tags[LANES * p][26:12]);
        pass_first[passes_total + p] = (p == 0) || (int'(tags[LANES * (p - 1)][26:12]) != number);
        if (pass_first[passes_total + p]) begin
          if (segments_total - first_segment >= segments) begin
            fail_now({dir, ": the tags name more segments than meta.hex"});
          end
          segment_number[segments_total] = number;
          segment_words[segments_total] = int'(meta[3 + segments_total - first_segment]);
          for (int h = 0; h < 3; h++) begin
            segment_thresh[segments_total][h] = settings[6 * (segments_total - first_segment) + h];
            segment_scale[segments_total][h] = settings[6 * (segments_total - first_segment) + 3 + h][15:0];
          end
          segments_total++;
        end
        pass_segment[passes_total + p] = segments_total - 1;
      end
      if (segments_total - first_segment != segments) begin
        fail_now({dir, ": the tags name fewer segments than meta.hex"});
      end
      spectra_total += spectra;
      passes_total += passes;
      expected_total += words;
    end
  endfunction

  // The list rule of the specification, used to check the bench against the
  // model's lists and to give the lists of the runs with their own spectra or
  // settings.
  logic [63:0] reference_words [$];
  int reference_kept = 0;

  function automatic logic [15:0] power_of(int spectrum, int k);
    return spectrum_words[spectrum * SPECTRUM_WORDS + k / 4][16 * (k % 4) +: 16];
  endfunction

  function automatic int harmonic_bins(int h);
    return (h == 0) ? 1023 : (h == 1) ? 511 : 255;
  endfunction

  function automatic logic [23:0] norm_of(int spectrum, int h, int k, logic [15:0] scale);
    logic [19:0] sum;
    logic [35:0] scaled;
    sum = 20'(power_of(spectrum, k));
    if (h >= 1) begin
      sum += 20'(power_of(spectrum, 2 * k));
    end
    if (h == 2) begin
      sum += 20'(power_of(spectrum, 3 * k)) + 20'(power_of(spectrum, 4 * k));
    end
    scaled = (36'(sum) * 36'(scale)) >> 8;
    return (scaled > 36'hff_ffff) ? 24'hff_ffff : scaled[23:0];
  endfunction

  function automatic void reference_list(int segment);
    logic [47:0] keys [$];
    logic [23:0] norm;
    logic [63:0] word;
    int spectrum;
    int count;

    reference_words.delete();
    for (int p = 0; p < passes_total; p++) begin
      if (pass_segment[p] != segment) begin
        continue;
      end
      for (int l = 0; l < LANES; l++) begin
        spectrum = LANES * p + l;
        for (int h = 0; h < 3; h++) begin
          for (int k = 1; k <= harmonic_bins(h); k++) begin
            norm = norm_of(spectrum, h, k, segment_scale[segment][h]);
            if (norm >= segment_thresh[segment][h]) begin
              keys.push_back({norm, ~10'(k), ~spectrum_tag[spectrum][11:0], ~2'(h)});
            end
          end
        end
      end
    end
    keys.rsort();
    reference_kept = keys.size();
    count = (keys.size() < 32) ? keys.size() : 32;
    for (int i = 0; i < count; i++) begin
      word[23:0] = keys[i][47:24];
      word[33:24] = ~keys[i][23:14];
      word[45:34] = ~keys[i][13:2];
      word[47:46] = ~keys[i][1:0];
      word[62:48] = 15'(segment_number[segment]);
      word[63] = (i == count - 1);
      reference_words.push_back(word);
    end
  endfunction

  function automatic void check_reference();
    int first;
    first = 0;
    for (int g = 0; g < segments_total; g++) begin
      reference_list(g);
      check(reference_words.size() == segment_words[g],
            $sformatf("bench list rule: segment %0d has %0d words in the vectors, %0d by the rule",
                      segment_number[g], segment_words[g], reference_words.size()));
      for (int i = 0; i < reference_words.size() && i < segment_words[g]; i++) begin
        check(reference_words[i] === expected_words[first + i],
              $sformatf("bench list rule: segment %0d word %0d is %016h in the vectors, %016h by the rule",
                        segment_number[g], i, expected_words[first + i], reference_words[i]));
      end
      first += segment_words[g];
    end
  endfunction

  // Each pass of the cases is sent again as a segment of its own, with
  // random scales and with thresholds taken from its own sums, so that they
  // cut through the list. The first two segments saturate every sum or
  // scale every sum down to almost nothing.
  function automatic void use_random_settings();
    logic [23:0] levels [$];
    int source;
    int rank;

    for (int r = 0; r < REPLAYS; r++) begin
      source = (r + 2) % passes_total;
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < SPECTRUM_WORDS; w++) begin
          spectrum_words[(LANES * (passes_total + r) + l) * SPECTRUM_WORDS + w] =
            spectrum_words[(LANES * source + l) * SPECTRUM_WORDS + w];
        end
        spectrum_tag[LANES * (passes_total + r) + l] =
          {1'b1, 15'(16'h200 + r), spectrum_tag[LANES * source + l][11:0]};
      end
    end
    for (int r = 0; r < REPLAYS; r++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < SPECTRUM_WORDS; w++) begin
          spectrum_words[(LANES * r + l) * SPECTRUM_WORDS + w] =
            spectrum_words[(LANES * (passes_total + r) + l) * SPECTRUM_WORDS + w];
        end
        spectrum_tag[LANES * r + l] = spectrum_tag[LANES * (passes_total + r) + l];
      end
      pass_segment[r] = r;
      pass_first[r] = 1'b1;
      segment_number[r] = 16'h200 + r;
    end
    passes_total = REPLAYS;
    spectra_total = LANES * REPLAYS;
    segments_total = REPLAYS;

    expected_total = 0;
    for (int g = 0; g < REPLAYS; g++) begin
      for (int h = 0; h < 3; h++) begin
        if (g == 0) begin
          segment_scale[g][h] = 16'hffff;
          segment_thresh[g][h] = 24'hff_ffff;
        end else if (g == 1) begin
          segment_scale[g][h] = 16'h0001;
          segment_thresh[g][h] = 24'h0;
        end else begin
          segment_scale[g][h] = 16'($urandom_range(16'hffff, 1));
          levels.delete();
          for (int l = 0; l < LANES; l++) begin
            for (int k = 1; k <= harmonic_bins(h); k++) begin
              levels.push_back(norm_of(LANES * g + l, h, k, segment_scale[g][h]));
            end
          end
          levels.rsort();
          rank = $urandom_range(48);
          segment_thresh[g][h] = levels[rank] + 24'($urandom_range(1));
        end
      end
      reference_list(g);
      segment_words[g] = reference_words.size();
      for (int i = 0; i < reference_words.size(); i++) begin
        expected_words[expected_total + i] = reference_words[i];
      end
      expected_total += reference_words.size();
      $display("segment %0d: scales %04h %04h %04h, thresholds %06h %06h %06h, %0d candidate words",
               segment_number[g], segment_scale[g][0], segment_scale[g][1], segment_scale[g][2],
               segment_thresh[g][0], segment_thresh[g][1], segment_thresh[g][2], segment_words[g]);
    end
  endfunction

  // Generated segments of one pass each, with their lists from the rule above
  function automatic void start_generated(int segments);
    passes_total = segments;
    spectra_total = LANES * segments;
    segments_total = segments;
    expected_total = 0;
    for (int g = 0; g < segments; g++) begin
      pass_segment[g] = g;
      pass_first[g] = 1'b1;
      segment_number[g] = 16'h300 + g;
      for (int l = 0; l < LANES; l++) begin
        spectrum_tag[LANES * g + l] = {1'b1, 15'(segment_number[g]), 12'(LANES * g + l)};
        for (int w = 0; w < SPECTRUM_WORDS; w++) begin
          spectrum_words[(LANES * g + l) * SPECTRUM_WORDS + w] = '0;
        end
      end
    end
  endfunction

  function automatic void finish_generated();
    for (int g = 0; g < segments_total; g++) begin
      reference_list(g);
      segment_words[g] = reference_words.size();
      for (int i = 0; i < reference_words.size(); i++) begin
        expected_words[expected_total + i] = reference_words[i];
      end
      expected_total += reference_words.size();
      $display("segment %0d: scales %04h %04h %04h, thresholds %06h %06h %06h, %0d sums kept, %0d candidate words",
               segment_number[g], segment_scale[g][0], segment_scale[g][1], segment_scale[g][2],
               segment_thresh[g][0], segment_thresh[g][1], segment_thresh[g][2], reference_kept, segment_words[g]);
    end
  endfunction

  function automatic void set_power(int spectrum, int k, logic [15:0] value);
    spectrum_words[spectrum * SPECTRUM_WORDS + k / 4][16 * (k % 4) +: 16] = value;
  endfunction

  // The worst case of the specification: thresholds at 0 and spectra that
  // rise with bin. Each lane's spectrum lies above the one before it and S1
  // outweighs S2 and S4, so every S1 beats the 32nd entry, the queue stays
  // full and harm_sum stalls to the last read of every spectrum.
  function automatic void make_rising();
    start_generated(4);
    for (int g = 0; g < segments_total; g++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 4 * SPECTRUM_WORDS; k++) begin
          set_power(LANES * g + l, k, 16'(16384 * l + 16 * k + $urandom_range(15)));
        end
      end
      segment_scale[g] = '{16'h0100, 16'h0001, 16'h0001};
      segment_thresh[g] = '{24'd0, 24'd0, 24'd0};
    end
    finish_generated();
  endfunction

  function automatic logic [15:0] random_power();
    case ($urandom_range(3))
      0: return 16'hffff;
      1: return 16'hf000 | 16'($urandom);
      default: return 16'($urandom_range(16'hffff, 1));
    endcase
  endfunction

  function automatic logic [15:0] random_scale();
    case ($urandom_range(5))
      0: return 16'hffff;
      1: return 16'h0001 << $urandom_range(15);
      2: return ~(16'h0001 << $urandom_range(15));
      default: return 16'($urandom_range(16'hffff, 1));
    endcase
  endfunction

  // Sparse spectra with full-range powers and scales. One lane holds the
  // four harmonics of a bin and every lane a few single bins, few enough that
  // every sum with N of 1 or more is in the list, so each product of a sum and
  // its scale is seen at the port.
  function automatic void make_sparse();
    int spectrum;
    int base;
    int singles;
    start_generated(20);
    for (int g = 0; g < segments_total; g++) begin
      for (int h = 0; h < 3; h++) begin
        segment_scale[g][h] = random_scale();
        segment_thresh[g][h] = 24'd1;
      end
      for (int attempt = 0; attempt < 20; attempt++) begin
        singles = (attempt < 10) ? 3 : 1;
        for (int l = 0; l < LANES; l++) begin
          spectrum = LANES * g + l;
          for (int w = 0; w < SPECTRUM_WORDS; w++) begin
            spectrum_words[spectrum * SPECTRUM_WORDS + w] = '0;
          end
          if (l == g % LANES) begin
            base = $urandom_range(255, 1);
            for (int m = 1; m <= 4; m++) begin
              set_power(spectrum, m * base, random_power());
            end
          end
          for (int i = 0; i < singles; i++) begin
            set_power(spectrum, $urandom_range(1023, 1), random_power());
          end
        end
        reference_list(g);
        if (reference_kept <= 32) begin
          break;
        end
      end
    end
    finish_generated();
  endfunction

  // ---------------------------------------------------------------------
  // the hub and pass control, all driven on the falling edge

  int lane_start_delay_max = 0;
  int gap_percent = 0;
  int drain_percent = 100;
  bit sending = 1'b0;
  bit serial_lanes = 1'b0;
  int word_gap_min = 0;
  int word_gap_max = 0;

  // pass control
  int passes_started = 0;
  bit copy_busy [2];
  longint pass_start_cycle [MAX_SPECTRA];

  // lanes
  int lane_credits [LANES];
  int lane_pass [LANES];
  int lane_word [LANES];
  int lane_wait [LANES];
  int lane_sent [LANES];
  int lane_freed [LANES];
  int lane_gap [LANES];
  int spectra_sent = 0;
  int spectra_freed = 0;

  // candidates
  int cand_outstanding = 0;
  int fifo_count = 0;
  int hold_left = 0;
  int cand_compared = 0;
  int segment_done_count = 0;
  int words_of_segment = 0;
  logic [63:0] last_word = '0;
  bit cand_seen_last_cycle = 1'b0;

  function automatic void drive_reset();
    rst_n = (cycle > RESET_CYCLES);
  endfunction

  function automatic void start_passes();
    int segment;
    set_valid = 1'b0;
    set_copy = $urandom_range(1);
    set_thresh = {$urandom, $urandom, $urandom};
    set_scale = {$urandom, $urandom};
    if (!sending || passes_started >= passes_total) begin
      return;
    end
    segment = pass_segment[passes_started];
    if (pass_first[passes_started]) begin
      if (copy_busy[segment_number[segment] & 1]) begin
        return;
      end
      copy_busy[segment_number[segment] & 1] = 1'b1;
      set_valid = 1'b1;
      set_copy = segment_number[segment] & 1;
      set_thresh = {segment_thresh[segment][2], segment_thresh[segment][1], segment_thresh[segment][0]};
      set_scale = {segment_scale[segment][2], segment_scale[segment][1], segment_scale[segment][0]};
    end
    pass_start_cycle[passes_started] = cycle;
    passes_started++;
  endfunction

  // Each lane sends its spectra in pass order, each only with a credit and
  // never within two cycles of its pass start. With serial lanes a spectrum
  // starts only once u_sum has freed every spectrum before it in (pass, lane)
  // order, so harm_sum waits for it, and its words come with gaps like those
  // of the lane's split, which finishes one bin a cycle.
  function automatic void drive_lanes();
    int index;
    for (int l = 0; l < LANES; l++) begin
      spec_valid[l] = 1'b0;
      spec_data[64 * l +: 64] = {$urandom, $urandom};
      spec_tag[28 * l +: 28] = $urandom;
      if (lane_pass[l] >= passes_started || cycle < pass_start_cycle[lane_pass[l]] + 2) begin
        continue;
      end
      if (lane_word[l] == 0) begin
        if (lane_credits[l] == 0 || (serial_lanes && spectra_freed < LANES * lane_pass[l] + l)) begin
          continue;
        end
        if (lane_wait[l] < 0) begin
          lane_wait[l] = $urandom_range(lane_start_delay_max);
        end
        if (lane_wait[l] > 0) begin
          lane_wait[l]--;
          continue;
        end
        lane_credits[l]--;
      end else if (lane_gap[l] > 0) begin
        lane_gap[l]--;
        continue;
      end else if ($urandom_range(99) < gap_percent) begin
        continue;
      end
      if (word_gap_max > 0) begin
        lane_gap[l] = $urandom_range(word_gap_max, word_gap_min);
      end
      index = LANES * lane_pass[l] + l;
      spec_valid[l] = 1'b1;
      spec_data[64 * l +: 64] = spectrum_words[index * SPECTRUM_WORDS + lane_word[l]];
      spec_tag[28 * l +: 28] = spectrum_tag[index];
      lane_word[l]++;
      if (lane_word[l] == SPECTRUM_WORDS) begin
        lane_word[l] = 0;
        lane_wait[l] = -1;
        lane_pass[l]++;
        lane_sent[l]++;
        spectra_sent++;
      end
    end
  endfunction

  function automatic void watch_credits();
    for (int l = 0; l < LANES; l++) begin
      if (spec_credit[l] === 1'b1) begin
        lane_freed[l]++;
        spectra_freed++;
        check(lane_freed[l] <= lane_sent[l],
              $sformatf("lane %0d gets a spectrum credit only for a spectrum it has sent completely", l));
        lane_credits[l]++;
        check(lane_credits[l] <= 2, $sformatf("lane %0d never holds more than two spectrum credits", l));
      end
    end
  endfunction

  function automatic void watch_candidates();
    logic [63:0] expected;
    if (cand_valid === 1'b1) begin
      cand_outstanding++;
      fifo_count++;
      check(cand_outstanding <= 4, "u_sum sends a candidate only with a candidate credit");
      check(sum_busy === 1'b1, "sum_busy is high while a list is sent");
      if (cand_compared >= expected_total) begin
        check(1'b0, {"candidate word beyond the expected list: ", describe(cand_data)});
      end else begin
        expected = expected_words[cand_compared];
        check(cand_data === expected, $sformatf("candidate word %0d: expected %s, seen %s",
                                               cand_compared, describe(expected), describe(cand_data)));
      end
      cand_compared++;
      words_of_segment++;
      last_word = cand_data;
    end

    if (seg_done === 1'b1) begin
      if (segment_done_count >= segments_total) begin
        check(1'b0, "seg_done beyond the last segment");
      end else begin
        check(seg_done_copy === 1'(segment_number[segment_done_count] & 1),
              $sformatf("seg_done of segment %0d names copy %0d", segment_number[segment_done_count],
                        segment_number[segment_done_count] & 1));
        check(words_of_segment == segment_words[segment_done_count],
              $sformatf("segment %0d: seg_done after its %0d words, seen %0d",
                        segment_number[segment_done_count], segment_words[segment_done_count], words_of_segment));
        if (words_of_segment > 0) begin
          check(last_word[63] === 1'b1, "the last word of a list has bit 63 set");
        end
        copy_busy[segment_number[segment_done_count] & 1] = 1'b0;
      end
      segment_done_count++;
      words_of_segment = 0;
    end
  endfunction

  // the top's four-entry candidate FIFO, drained at random in stress runs
  function automatic void drive_cand_credit();
    cand_credit = 1'b0;
    if (hold_left > 0) begin
      hold_left--;
      return;
    end
    if (fifo_count > 0 && $urandom_range(99) < drain_percent) begin
      fifo_count--;
      cand_outstanding--;
      cand_credit = 1'b1;
    end
    if (stress && $urandom_range(9999) < 3) begin
      hold_left = $urandom_range(4000, 500);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: the run has not ended within %0d clk cycles", watchdog_cycles));
    end
    drive_reset();
    if (cycle > RESET_CYCLES + 3) begin
      watch_credits();
      watch_candidates();
    end
    start_passes();
    drive_lanes();
    drive_cand_credit();
  end

  // ---------------------------------------------------------------------

  typedef enum int {
    MODEL_CASES,
    RANDOM_SETTINGS,
    RISING,
    SPARSE
  } stimulus_t;

  task automatic run_cases(stimulus_t stimulus);
    longint start;
    load_vectors();
    check_reference();
    case (stimulus)
      RANDOM_SETTINGS: use_random_settings();
      RISING: make_rising();
      SPARSE: make_sparse();
      default: begin
      end
    endcase
    while (cycle <= RESET_CYCLES + 4) begin
      @(negedge clk);
    end
    check(sum_busy === 1'b0 && cand_valid === 1'b0 && seg_done === 1'b0 && spec_credit === 4'd0,
          "after reset u_sum is idle and sends nothing");
    sending = 1'b1;

    start = cycle;
    while (segment_done_count < segments_total) begin
      if (cycle - start > longint'(passes_total) * 12000 + 20000) begin
        fail_now($sformatf("only %0d of %0d segments ended", segment_done_count, segments_total));
      end
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    check(cand_compared == expected_total, $sformatf("%0d candidate words, seen %0d", expected_total, cand_compared));
    check(spectra_sent == spectra_total, "every spectrum was sent");
    for (int l = 0; l < LANES; l++) begin
      check(lane_credits[l] == 2, $sformatf("lane %0d has both spectrum credits back", l));
    end
    check(sum_busy === 1'b0, "sum_busy falls once every list has left");
  endtask

  stimulus_t stimulus;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($value$plusargs("test=%s", test_name));
    fork
      forever #(period_ns * 1ns / 2.0) clk = ~clk;
    join_none

    copy_busy = '{1'b0, 1'b0};
    for (int l = 0; l < LANES; l++) begin
      lane_credits[l] = 2;
      lane_pass[l] = 0;
      lane_word[l] = 0;
      lane_wait[l] = -1;
      lane_sent[l] = 0;
      lane_freed[l] = 0;
      lane_gap[l] = 0;
    end

    // One call of run_cases: with a call in each branch, Verilator's coverage
    // build emits the task's coroutines three times under one name.
    stimulus = MODEL_CASES;
    case (test_name)
      "prompt": begin
      end
      "stress": begin
        stress = 1'b1;
        lane_start_delay_max = 3000;
        gap_percent = 10;
        drain_percent = 30;
      end
      "settings": begin
        lane_start_delay_max = 200;
        drain_percent = 60;
        stimulus = RANDOM_SETTINGS;
      end
      "backpressure": begin
        stimulus = RISING;
      end
      "serial": begin
        serial_lanes = 1'b1;
        word_gap_min = 3;
        word_gap_max = 6;
      end
      "scales": begin
        lane_start_delay_max = 50;
        stimulus = SPARSE;
      end
      default: fail_now({"unknown test '", test_name, "'"});
    endcase
    run_cases(stimulus);
    report_end();
  end

endmodule
