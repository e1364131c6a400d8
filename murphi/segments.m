-- Ownership of the two segment halves and of the summing settings copies, one rule per clock

const
  LANES: 2;
  SEGMENT_WORDS: 2;
  SEGMENT_IDS: 4;
  MAX_PASSES: 2;
  SPECTRUM_BUFFERS: 2;

  -- Cycles in which the start decision ignores lane_ready, starting with the
  -- cycle that has pass_start in the top's output register.
  READY_BLANK: 3;

  -- choice bits
  TS_VALID_BIT: 0;
  SUM_GO_BIT: 1;
  START_BIT: 2;
  PASSES_BIT: 3;
  LANE_GO_BIT: 4;

type
  lane_t: 0..LANES-1;
  half_t: 0..1;
  segment_t: 0..SEGMENT_IDS-1;
  word_t: 0..SEGMENT_WORDS-1;
  pass_t: 0..MAX_PASSES-1;
  passes_t: 1..MAX_PASSES;
  blank_t: 0..READY_BLANK;
  credit_t: 0..SPECTRUM_BUFFERS+1;
  buffer_count_t: 0..SPECTRUM_BUFFERS;
  buffer_slot_t: 0..SPECTRUM_BUFFERS-1;
  choice_t: 0..(1 << (LANE_GO_BIT + LANES)) - 1;

  half_state_t: enum { FREE, FILLING, STORED, SEARCHING };

  tag_t: record
    segment: segment_t;
    pass: pass_t;
    last: boolean;
  end;

  tag_register_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- the segment travels with the copy as a ghost
  copy_register_t: record
    valid: boolean;
    copy: half_t;
    segment: segment_t;
  end;

  ingest_t: record
    ready: boolean;
    word_in: boolean;
    segment: segment_t;
    word: word_t;
  end;

  engine_t: record
    segment: segment_t;
    pass: pass_t;
    passes: passes_t;
    half: array [half_t] of half_state_t;
    last_started: array [half_t] of boolean;
    load_outstanding: array [lane_t] of boolean;
    load_half: array [lane_t] of half_t;
    blank: blank_t;
    copy_free: array [half_t] of boolean;
    pass_start: tag_register_t;
    set_out: copy_register_t;
    ready_in: array [lane_t] of boolean;
    loaded_in: array [lane_t] of boolean;
    seg_done_in: copy_register_t;
  end;

  lane_unit_t: record
    start_in: tag_register_t;
    load: tag_register_t;
    load_word: word_t;
    transform: tag_register_t;
    post: tag_register_t;
    spectrum_credits: credit_t;
    credit_in: boolean;
    ready_out: boolean;
    loaded_out: boolean;
    spectrum_out: tag_register_t;
  end;

  hub_t: record
    spectrum: tag_register_t;
    credit: boolean;
  end;

  spectrum_queue_t: record
    count: buffer_count_t;
    entry: array [buffer_slot_t] of tag_t;
  end;

  sum_unit_t: record
    set_in: copy_register_t;
    spectrum_in: array [lane_t] of tag_register_t;
    spectra: array [lane_t] of spectrum_queue_t;
    copy_in_use: array [half_t] of boolean;
    copy_segment: array [half_t] of segment_t;
    next_lane: lane_t;
    emit: copy_register_t;
    credit_out: array [lane_t] of boolean;
    seg_done_out: copy_register_t;
    expected_segment: segment_t;
    expected_pass: pass_t;
  end;

var
  ingest: ingest_t;
  engine: engine_t;
  lane: array [lane_t] of lane_unit_t;
  hub: array [lane_t] of hub_t;
  sum: sum_unit_t;

  -- ghost: the segment each stored word belongs to
  memory: array [half_t] of array [word_t] of segment_t;

function bit(choice: choice_t; position: 0..LANE_GO_BIT + LANES): boolean;
begin
  return ((choice >> position) & 1) = 1;
end;

function half_of(segment: segment_t): half_t;
begin
  return segment % 2;
end;

-- true while some lane has or will get a pass on this half
function lanes_may_read(h: half_t): boolean;
begin
  return (engine.pass_start.valid & half_of(engine.pass_start.tag.segment) = h) |
         exists l: lane_t do
           (lane[l].start_in.valid & half_of(lane[l].start_in.tag.segment) = h) |
           (lane[l].load.valid & half_of(lane[l].load.tag.segment) = h)
         endexists;
end;

-- Choices that would change nothing are left out, because they only repeat states.
-- A pass that may start can also be held back in any cycle, which covers
-- every timing of ENABLE.
function may_start(): boolean;
var
  h: half_t;
begin
  h := half_of(engine.segment);
  return engine.blank = 0 &
         forall l: lane_t do engine.ready_in[l] endforall &
         (engine.pass = 0 -> engine.half[h] = STORED & engine.copy_free[h]);
end;

function lane_has_work(l: lane_t): boolean;
var
  credit: boolean;
begin
  credit := lane[l].spectrum_credits > 0 | lane[l].credit_in;
  return lane[l].load.valid |
         (lane[l].post.valid & credit) |
         (lane[l].transform.valid & (!lane[l].post.valid | credit));
end;

function sum_has_work(): boolean;
begin
  return sum.emit.valid |
         sum.spectra[sum.next_lane].count > 0 |
         sum.spectrum_in[sum.next_lane].valid;
end;

procedure clear_tag_register(var register: tag_register_t);
begin
  register.valid := false;
  undefine register.tag;
end;

procedure clear_copy_register(var register: copy_register_t);
begin
  register.valid := false;
  undefine register.copy;
  undefine register.segment;
end;

startstate "reset"
begin
  ingest.ready := false;
  ingest.word_in := false;
  ingest.segment := 0;
  ingest.word := 0;

  engine.segment := 0;
  engine.pass := 0;
  undefine engine.passes;
  for h: half_t do
    engine.half[h] := FREE;
    engine.last_started[h] := false;
    engine.copy_free[h] := true;
  endfor;
  for l: lane_t do
    engine.load_outstanding[l] := false;
    undefine engine.load_half[l];
    engine.ready_in[l] := false;
    engine.loaded_in[l] := false;
  endfor;
  engine.blank := 0;
  clear_tag_register(engine.pass_start);
  clear_copy_register(engine.set_out);
  clear_copy_register(engine.seg_done_in);

  for l: lane_t do
    clear_tag_register(lane[l].start_in);
    clear_tag_register(lane[l].load);
    undefine lane[l].load_word;
    clear_tag_register(lane[l].transform);
    clear_tag_register(lane[l].post);
    lane[l].spectrum_credits := SPECTRUM_BUFFERS;
    lane[l].credit_in := false;
    lane[l].ready_out := false;
    lane[l].loaded_out := false;
    clear_tag_register(lane[l].spectrum_out);
    clear_tag_register(hub[l].spectrum);
    hub[l].credit := false;
  endfor;

  clear_copy_register(sum.set_in);
  for l: lane_t do
    clear_tag_register(sum.spectrum_in[l]);
    sum.spectra[l].count := 0;
    undefine sum.spectra[l].entry;
    sum.credit_out[l] := false;
  endfor;
  for h: half_t do
    sum.copy_in_use[h] := false;
    undefine sum.copy_segment[h];
  endfor;
  sum.next_lane := 0;
  clear_copy_register(sum.emit);
  clear_copy_register(sum.seg_done_out);
  sum.expected_segment := 0;
  sum.expected_pass := 0;

  undefine memory;
end;

-- Segment numbers matter to the design only through bit 0 and equality, so
-- renumbering every segment by the same amount, and swapping the halves and
-- copies when that amount is odd, gives a state that behaves the same. The
-- rule keeps the state renumbered so that the summing stage expects segment 0.
function renumbered(segment: segment_t; amount: segment_t): segment_t;
begin
  return (segment + SEGMENT_IDS - amount) % SEGMENT_IDS;
end;

function moved(h: half_t; amount: segment_t): half_t;
begin
  return (h + amount) % 2;
end;

procedure renumber_tag(var register: tag_register_t; amount: segment_t);
begin
  if register.valid then
    register.tag.segment := renumbered(register.tag.segment, amount);
  endif;
end;

procedure renumber_copy(var register: copy_register_t; amount: segment_t);
begin
  if register.valid then
    register.copy := moved(register.copy, amount);
    register.segment := renumbered(register.segment, amount);
  endif;
end;

procedure renumber(amount: segment_t);
var
  half_copy: array [half_t] of half_state_t;
  flag_copy: array [half_t] of boolean;
  free_copy: array [half_t] of boolean;
  use_copy: array [half_t] of boolean;
  segment_copy: array [half_t] of segment_t;
  memory_copy: array [half_t] of array [word_t] of segment_t;
begin
  ingest.segment := renumbered(ingest.segment, amount);
  engine.segment := renumbered(engine.segment, amount);
  renumber_tag(engine.pass_start, amount);
  renumber_copy(engine.set_out, amount);
  renumber_copy(engine.seg_done_in, amount);
  for l: lane_t do
    if engine.load_outstanding[l] then
      engine.load_half[l] := moved(engine.load_half[l], amount);
    endif;
    renumber_tag(lane[l].start_in, amount);
    renumber_tag(lane[l].load, amount);
    renumber_tag(lane[l].transform, amount);
    renumber_tag(lane[l].post, amount);
    renumber_tag(lane[l].spectrum_out, amount);
    renumber_tag(hub[l].spectrum, amount);
    renumber_tag(sum.spectrum_in[l], amount);
    for i: buffer_slot_t do
      if i < sum.spectra[l].count then
        sum.spectra[l].entry[i].segment := renumbered(sum.spectra[l].entry[i].segment, amount);
      endif;
    endfor;
  endfor;
  renumber_copy(sum.set_in, amount);
  renumber_copy(sum.emit, amount);
  renumber_copy(sum.seg_done_out, amount);
  sum.expected_segment := renumbered(sum.expected_segment, amount);

  half_copy := engine.half;
  flag_copy := engine.last_started;
  free_copy := engine.copy_free;
  use_copy := sum.copy_in_use;
  segment_copy := sum.copy_segment;
  memory_copy := memory;
  for h: half_t do
    engine.half[moved(h, amount)] := half_copy[h];
    engine.last_started[moved(h, amount)] := flag_copy[h];
    engine.copy_free[moved(h, amount)] := free_copy[h];
    sum.copy_in_use[moved(h, amount)] := use_copy[h];
    if use_copy[h] then
      sum.copy_segment[moved(h, amount)] := renumbered(segment_copy[h], amount);
    else
      undefine sum.copy_segment[moved(h, amount)];
    endif;
    for w: word_t do
      if isundefined(memory_copy[h][w]) then
        undefine memory[moved(h, amount)][w];
      else
        memory[moved(h, amount)][w] := renumbered(memory_copy[h][w], amount);
      endif;
    endfor;
  endfor;
end;

-- Each unit updates its own registers in place. Every value that crosses to
-- another unit is read from the copy of the old registers taken first.
ruleset choice: choice_t do
  rule "clock"
    (bit(choice, START_BIT) -> may_start()) &
    (bit(choice, PASSES_BIT) -> bit(choice, START_BIT) & engine.pass = 0) &
    (bit(choice, SUM_GO_BIT) -> sum_has_work()) &
    forall l: lane_t do bit(choice, LANE_GO_BIT + l) -> lane_has_work(l) endforall
  ==>
  var
    ts_ready: boolean;
    word_in: boolean;
    ingest_segment: segment_t;
    ingest_word: word_t;
    half_state: array [half_t] of half_state_t;
    pass_start: tag_register_t;
    set_out: copy_register_t;
    ready_out: array [lane_t] of boolean;
    loaded_out: array [lane_t] of boolean;
    spectrum_out: array [lane_t] of tag_register_t;
    hub_spectrum: array [lane_t] of tag_register_t;
    hub_credit: array [lane_t] of boolean;
    sum_credit: array [lane_t] of boolean;
    seg_done: copy_register_t;
    h: half_t;
    next_segment: segment_t;
    next_word: word_t;
    start: boolean;
    tag: tag_t;
    sum_lane: lane_t;
  begin
    ts_ready := ingest.ready;
    word_in := ingest.word_in;
    ingest_segment := ingest.segment;
    ingest_word := ingest.word;
    half_state := engine.half;
    pass_start := engine.pass_start;
    set_out := engine.set_out;
    seg_done := sum.seg_done_out;
    for l: lane_t do
      ready_out[l] := lane[l].ready_out;
      loaded_out[l] := lane[l].loaded_out;
      spectrum_out[l] := lane[l].spectrum_out;
      hub_spectrum[l] := hub[l].spectrum;
      hub_credit[l] := hub[l].credit;
      sum_credit[l] := sum.credit_out[l];
    endfor;

    -- ingest: bank write of the word in the input register
    if ingest.word_in then
      h := half_of(ingest.segment);
      assert engine.half[h] = FREE | engine.half[h] = FILLING "ingest writes a half the engine owns";
      assert engine.half[h] = FILLING | ingest.word = 0 "ingest starts a segment in mid-half";
      assert !lanes_may_read(h) "ingest writes a half that a lane may still read";
      memory[h][ingest.word] := ingest.segment;
      if ingest.word = SEGMENT_WORDS - 1 then
        engine.half[h] := STORED;
        ingest.word := 0;
        ingest.segment := (ingest.segment + 1) % SEGMENT_IDS;
      else
        engine.half[h] := FILLING;
        ingest.word := ingest.word + 1;
      endif;
    endif;
    ingest.word_in := ts_ready & bit(choice, TS_VALID_BIT);

    -- ts_ready looks one word ahead, because the word offered in this cycle is
    -- known only once it is in the input register. The source offers a word or
    -- none in any cycle, and ts_ready counts the word only if it is taken.
    next_segment := ingest_segment;
    next_word := ingest_word;
    for step: 0..1 do
      if (step = 0 & word_in) | (step = 1 & ts_ready & bit(choice, TS_VALID_BIT)) then
        if next_word = SEGMENT_WORDS - 1 then
          next_word := 0;
          next_segment := (next_segment + 1) % SEGMENT_IDS;
        else
          next_word := next_word + 1;
        endif;
      endif;
    endfor;
    ingest.ready := next_word != 0 | half_state[half_of(next_segment)] = FREE;
    assert ingest.ready | !ts_ready | bit(choice, TS_VALID_BIT) "ts_ready falls in a cycle without a word";

    -- engine_ctrl: loaded pulses, release, copies
    for l: lane_t do
      if engine.loaded_in[l] then
        assert engine.load_outstanding[l] "lane_loaded without a pass";
        engine.load_outstanding[l] := false;
        undefine engine.load_half[l];
      endif;
    endfor;
    for r: half_t do
      if engine.half[r] = SEARCHING & engine.last_started[r] &
         forall l: lane_t do !(engine.load_outstanding[l] & engine.load_half[l] = r) endforall then
        engine.half[r] := FREE;
        engine.last_started[r] := false;
      endif;
    endfor;
    if engine.seg_done_in.valid then
      assert !engine.copy_free[engine.seg_done_in.copy] "seg_done for a free copy";
      engine.copy_free[engine.seg_done_in.copy] := true;
    endif;

    -- engine_ctrl: pass start
    h := half_of(engine.segment);
    start := bit(choice, START_BIT);
    clear_tag_register(engine.pass_start);
    clear_copy_register(engine.set_out);
    if start then
      if engine.pass = 0 then
        assert forall w: word_t do !isundefined(memory[h][w]) & memory[h][w] = engine.segment endforall
          "segment searched before it is stored";
        engine.passes := bit(choice, PASSES_BIT) ? MAX_PASSES : 1;
        engine.half[h] := SEARCHING;
        engine.copy_free[h] := false;
        engine.set_out.valid := true;
        engine.set_out.copy := h;
        engine.set_out.segment := engine.segment;
      endif;
      engine.pass_start.valid := true;
      engine.pass_start.tag.segment := engine.segment;
      engine.pass_start.tag.pass := engine.pass;
      engine.pass_start.tag.last := engine.pass = engine.passes - 1;
      for l: lane_t do
        engine.load_outstanding[l] := true;
        engine.load_half[l] := h;
      endfor;
      if engine.pass = engine.passes - 1 then
        engine.last_started[h] := true;
        engine.segment := (engine.segment + 1) % SEGMENT_IDS;
        engine.pass := 0;
        undefine engine.passes;
      else
        engine.pass := engine.pass + 1;
      endif;
      engine.blank := READY_BLANK;
    elsif engine.blank > 0 then
      engine.blank := engine.blank - 1;
    endif;

    -- top input registers and the hub stage
    for l: lane_t do
      engine.ready_in[l] := ready_out[l];
      engine.loaded_in[l] := loaded_out[l];
      hub[l].spectrum := spectrum_out[l];
      hub[l].credit := sum_credit[l];
    endfor;
    engine.seg_done_in := seg_done;

    -- lanes
    for l: lane_t do
      if lane[l].credit_in then
        assert lane[l].spectrum_credits < SPECTRUM_BUFFERS "spectrum credit beyond the buffer count";
        lane[l].spectrum_credits := lane[l].spectrum_credits + 1;
      endif;
      lane[l].loaded_out := false;
      clear_tag_register(lane[l].spectrum_out);

      if bit(choice, LANE_GO_BIT + l) then
        if lane[l].post.valid & lane[l].spectrum_credits > 0 then
          lane[l].spectrum_out := lane[l].post;
          lane[l].spectrum_credits := lane[l].spectrum_credits - 1;
          clear_tag_register(lane[l].post);
        endif;
        if lane[l].transform.valid & !lane[l].post.valid then
          lane[l].post := lane[l].transform;
          clear_tag_register(lane[l].transform);
        endif;
        if lane[l].load.valid then
          h := half_of(lane[l].load.tag.segment);
          assert half_state[h] = SEARCHING "lane reads a half that is not being searched";
          assert !isundefined(memory[h][lane[l].load_word]) &
                 memory[h][lane[l].load_word] = lane[l].load.tag.segment
                 "lane reads a word of another segment";
          if lane[l].load_word = SEGMENT_WORDS - 1 then
            lane[l].loaded_out := true;
            lane[l].transform := lane[l].load;
            clear_tag_register(lane[l].load);
            undefine lane[l].load_word;
          else
            lane[l].load_word := lane[l].load_word + 1;
          endif;
        endif;
      endif;

      if lane[l].start_in.valid then
        assert !lane[l].load.valid & !lane[l].transform.valid "pass_start while the lane is not ready";
        lane[l].load := lane[l].start_in;
        lane[l].load_word := 0;
      endif;
      lane[l].ready_out := !lane[l].load.valid & !lane[l].transform.valid;
      lane[l].start_in := pass_start;
      lane[l].credit_in := hub_credit[l];
    endfor;

    -- summing partition
    if sum.set_in.valid then
      assert !sum.copy_in_use[sum.set_in.copy] "settings loaded into a copy in use";
      sum.copy_in_use[sum.set_in.copy] := true;
      sum.copy_segment[sum.set_in.copy] := sum.set_in.segment;
    endif;
    for l: lane_t do
      if sum.spectrum_in[l].valid then
        assert sum.spectra[l].count < SPECTRUM_BUFFERS "spectrum with no free buffer";
        sum.spectra[l].entry[sum.spectra[l].count] := sum.spectrum_in[l].tag;
        sum.spectra[l].count := sum.spectra[l].count + 1;
      endif;
      sum.credit_out[l] := false;
    endfor;
    clear_copy_register(sum.seg_done_out);

    if bit(choice, SUM_GO_BIT) then
      sum_lane := sum.next_lane;
      if sum.emit.valid then
        sum.seg_done_out := sum.emit;
        sum.copy_in_use[sum.emit.copy] := false;
        clear_copy_register(sum.emit);
      elsif sum.spectra[sum_lane].count > 0 then
        tag := sum.spectra[sum_lane].entry[0];
        assert tag.segment = sum.expected_segment & tag.pass = sum.expected_pass
          "spectrum out of segment and pass order";
        h := half_of(tag.segment);
        assert sum.copy_in_use[h] & sum.copy_segment[h] = tag.segment
          "spectrum summed with settings of another segment";
        for i: buffer_slot_t do
          if i + 1 < sum.spectra[sum_lane].count then
            sum.spectra[sum_lane].entry[i] := sum.spectra[sum_lane].entry[i + 1];
          endif;
        endfor;
        undefine sum.spectra[sum_lane].entry[sum.spectra[sum_lane].count - 1];
        sum.spectra[sum_lane].count := sum.spectra[sum_lane].count - 1;
        sum.credit_out[sum_lane] := true;
        if sum_lane = LANES - 1 then
          sum.next_lane := 0;
          if tag.last then
            sum.emit.valid := true;
            sum.emit.copy := h;
            sum.emit.segment := tag.segment;
            sum.expected_segment := (sum.expected_segment + 1) % SEGMENT_IDS;
            sum.expected_pass := 0;
          else
            sum.expected_pass := sum.expected_pass + 1;
          endif;
        else
          sum.next_lane := sum_lane + 1;
        endif;
      endif;
    endif;

    sum.set_in := set_out;
    for l: lane_t do
      sum.spectrum_in[l] := hub_spectrum[l];
    endfor;

    if sum.expected_segment != 0 then
      renumber(sum.expected_segment);
    endif;
  end;
end;

invariant "spectrum credits conserved"
  forall l: lane_t do
    lane[l].spectrum_credits + (lane[l].credit_in ? 1 : 0) + (hub[l].credit ? 1 : 0) +
    (sum.credit_out[l] ? 1 : 0) + sum.spectra[l].count + (sum.spectrum_in[l].valid ? 1 : 0) +
    (hub[l].spectrum.valid ? 1 : 0) + (lane[l].spectrum_out.valid ? 1 : 0) = SPECTRUM_BUFFERS
  endforall;

invariant "settings copy held until seg_done arrives"
  forall c: half_t do
    engine.copy_free[c] =
      !((engine.set_out.valid & engine.set_out.copy = c) |
        (sum.set_in.valid & sum.set_in.copy = c) |
        sum.copy_in_use[c] |
        (sum.seg_done_out.valid & sum.seg_done_out.copy = c) |
        (engine.seg_done_in.valid & engine.seg_done_in.copy = c))
  endforall;

liveness "segments keep completing"
  sum.seg_done_out.valid;
