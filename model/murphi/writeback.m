-- SIZES
const
  BANKS: 12;
  ROWS: 2;
  WORDS: BANKS * ROWS;
  BURST: 2;             -- words cancelled per burst
  WINDOW: 2;            -- words per stream read
  SPACING: 8;           -- fewest cycles between two captured words
  QUEUE: 2;             -- capture words waiting for their slot
  MARGIN: 2;            -- words between capture and a new cancellation
  WB_DEPTH: 4;          -- canceller reads awaiting write-back

-- SLOT OFFSETS
  SLOT_CAPTURE: 0;
  SLOT_ACQ: 4;
  SLOT_WB: 5;
  SLOT_TRACK: 6;
  SLOT_CANCEL: 8;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  client_t: enum { CANCEL_READ, STREAM_READ };

  stage_t: record
    valid: boolean;
    client: client_t;
    word: word_t;
  end;

  hold_t: record
    valid: boolean;
    word: word_t;
  end;

  wdata_t: record
    valid: boolean;
    word: word_t;
  end;

-- Words are numbered from the next word that capture will write, so the
-- whole state turns by one word whenever capture writes. This keeps one copy
-- of each situation instead of one per ring position.
var
  phase: bank_t;

  -- BANK PIPELINE
  macro_out: array [bank_t] of stage_t;   -- read on the pins last cycle
  read_reg: array [bank_t] of stage_t;    -- registered read data
  hold: array [bank_t] of hold_t;         -- subtrahend held at the bank
  wdata: array [bank_t] of wdata_t;       -- pending write-back

  -- CAPTURE
  capture_queue: 0..QUEUE;
  capture_wait: 0..SPACING-1;

  -- CANCELLER
  cancel_left: 0..BURST;
  cancel_next: word_t;
  wb_count: 0..WB_DEPTH;
  wb_word: array [0..WB_DEPTH-1] of word_t;

  -- STREAM READER
  reader_slot: bank_t;
  reader_left: 0..WINDOW;
  reader_next: word_t;
  reader_due: 0..WINDOW;
  reader_expect: word_t;

-- FUNCTIONS
function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function owned(slot: bank_t): bank_t;
begin
  return (phase + slot) % BANKS;
end;

function earlier(w: word_t): word_t;
begin
  return (w + WORDS - 1) % WORDS;
end;

-- A run of words is contiguous in time when it does not straddle the
-- capture pointer.
function complete(start: word_t; length: count_t): boolean;
begin
  return start + length <= WORDS;
end;

function pending_write_back(w: word_t): boolean;
begin
  for i := 0 to WB_DEPTH - 1 do
    if i < wb_count then
      if wb_word[i] = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function reader_issues(): boolean;
begin
  return reader_left > 0 & bank_of(reader_next) = owned(reader_slot);
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_hold(var h: hold_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_wdata(var d: wdata_t);
begin
  undefine d;
  d.valid := false;
end;

procedure reset_all();
begin
  phase := 0;
  for b: bank_t do
    clear_stage(macro_out[b]);
    clear_stage(read_reg[b]);
    clear_hold(hold[b]);
    clear_wdata(wdata[b]);
  endfor;
  capture_queue := 0;
  capture_wait := 0;
  cancel_left := 0;
  undefine cancel_next;
  wb_count := 0;
  undefine wb_word;
  reader_left := 0;
  reader_due := 0;
  undefine reader_slot;
  undefine reader_next;
  undefine reader_expect;
end;

-- renumber every word one lower after capture has written word 0
procedure turn();
var
  out_copy: array [bank_t] of stage_t;
  reg_copy: array [bank_t] of stage_t;
  hold_copy: array [bank_t] of hold_t;
  wdata_copy: array [bank_t] of wdata_t;
begin
  phase := (phase + BANKS - 1) % BANKS;
  for b: bank_t do
    out_copy[b] := macro_out[(b + 1) % BANKS];
    reg_copy[b] := read_reg[(b + 1) % BANKS];
    hold_copy[b] := hold[(b + 1) % BANKS];
    wdata_copy[b] := wdata[(b + 1) % BANKS];
  endfor;
  for b: bank_t do
    macro_out[b] := out_copy[b];
    if macro_out[b].valid then
      macro_out[b].word := earlier(macro_out[b].word);
    endif;
    read_reg[b] := reg_copy[b];
    if read_reg[b].valid then
      read_reg[b].word := earlier(read_reg[b].word);
    endif;
    hold[b] := hold_copy[b];
    if hold[b].valid then
      hold[b].word := earlier(hold[b].word);
    endif;
    wdata[b] := wdata_copy[b];
    if wdata[b].valid then
      wdata[b].word := earlier(wdata[b].word);
    endif;
  endfor;
  if cancel_left > 0 then
    cancel_next := earlier(cancel_next);
  endif;
  for i := 0 to WB_DEPTH - 1 do
    if i < wb_count then
      wb_word[i] := earlier(wb_word[i]);
    endif;
  endfor;
  if reader_left > 0 then
    reader_next := earlier(reader_next);
  endif;
  if reader_due > 0 then
    reader_expect := earlier(reader_expect);
  endif;
end;

startstate
begin
  reset_all();
end;

-- SEQUENCER
-- A cancellation starts once the previous one has issued its last read. Its
-- burst is complete, and its first word is at least MARGIN words ahead of
-- the next word that capture will write (word 0).
ruleset s: word_t do
rule "start cancellation"
  cancel_left = 0 & complete(s, BURST) & s >= MARGIN
==>
begin
  cancel_left := BURST;
  cancel_next := s;
end;
endruleset;

ruleset s: word_t; slot: bank_t do
rule "start stream read"
  reader_left = 0 & reader_due = 0 & (slot = SLOT_ACQ | slot = SLOT_TRACK) & complete(s, WINDOW)
==>
begin
  reader_slot := slot;
  reader_left := WINDOW;
  reader_due := WINDOW;
  reader_next := s;
  reader_expect := s;
end;
endruleset;

rule "reset"
  true
==>
begin
  reset_all();
end;

-- ONE CYCLE
ruleset arrive: boolean do
rule "cycle"
  arrive -> capture_wait = 0
==>
var
  access: array [bank_t] of 0..4;
  next_out: array [bank_t] of stage_t;
  next_wdata: array [bank_t] of wdata_t;
  capture_writes: boolean;
  b: bank_t;
  w: word_t;
begin
  for i: bank_t do
    access[i] := 0;
    clear_stage(next_out[i]);
    next_wdata[i] := wdata[i];
  endfor;

  -- capture write of word 0
  capture_writes := capture_queue > 0 & bank_of(0) = owned(SLOT_CAPTURE);
  if capture_writes then
    access[0] := access[0] + 1;
    assert !(cancel_left > 0 & cancel_next = 0)
      "capture overwrites a burst word before its cancellation";
    assert !pending_write_back(0) "word written between read and write-back";
    cover "capture overwrites a word that a stream still needs"
      reader_left > 0 & reader_next = 0;
    capture_queue := capture_queue - 1;
  endif;

  -- canceller read, subtrahend sent with it
  if cancel_left > 0 & bank_of(cancel_next) = owned(SLOT_CANCEL) then
    w := cancel_next;
    b := bank_of(w);
    access[b] := access[b] + 1;
    assert !pending_write_back(w) "word read again before its write-back";
    assert !hold[b].valid "subtrahend overwritten before use";
    hold[b].valid := true;
    hold[b].word := w;
    next_out[b].valid := true;
    next_out[b].client := CANCEL_READ;
    next_out[b].word := w;
    assert wb_count < WB_DEPTH "write-back table overflow";
    wb_word[wb_count] := w;
    wb_count := wb_count + 1;
    cancel_left := cancel_left - 1;
    if cancel_left = 0 then
      undefine cancel_next;
    else
      cancel_next := (w + 1) % WORDS;
    endif;
  endif;

  -- canceller write-back of the oldest word read
  if wb_count > 0 & bank_of(wb_word[0]) = owned(SLOT_WB) then
    w := wb_word[0];
    b := bank_of(w);
    access[b] := access[b] + 1;
    assert wdata[b].valid "write-back without data";
    assert wdata[b].word = w "write-back lands on another word";
    clear_wdata(next_wdata[b]);
    for i := 0 to WB_DEPTH - 2 do
      if i + 1 < wb_count then
        wb_word[i] := wb_word[i + 1];
      else
        undefine wb_word[i];
      endif;
    endfor;
    undefine wb_word[WB_DEPTH - 1];
    wb_count := wb_count - 1;
  endif;

  -- stream read
  if reader_issues() then
    w := reader_next;
    b := bank_of(w);
    access[b] := access[b] + 1;
    cover "tracker reads a word whose write-back is pending"
      reader_slot = SLOT_TRACK & pending_write_back(w);
    next_out[b].valid := true;
    next_out[b].client := STREAM_READ;
    next_out[b].word := w;
    reader_left := reader_left - 1;
    if reader_left = 0 then
      undefine reader_next;
    else
      reader_next := (w + 1) % WORDS;
    endif;
  endif;

  -- ownership
  for i: bank_t do
    assert access[i] <= 1 "two accesses to one bank in one cycle";
  endfor;

  -- registered read data: subtract or deliver
  for i: bank_t do
    if read_reg[i].valid then
      if read_reg[i].client = CANCEL_READ then
        assert hold[i].valid & hold[i].word = read_reg[i].word "subtrahend missing";
        assert !wdata[i].valid "write-back register busy";
        next_wdata[i].valid := true;
        next_wdata[i].word := read_reg[i].word;
        clear_hold(hold[i]);
      else
        assert reader_due > 0 "read data that no stream expects";
        assert read_reg[i].word = reader_expect "stream data out of order";
        reader_due := reader_due - 1;
        if reader_due = 0 then
          undefine reader_expect;
          undefine reader_slot;
        else
          reader_expect := (reader_expect + 1) % WORDS;
        endif;
      endif;
    endif;
  endfor;

  -- capture arrival
  if capture_wait > 0 then
    capture_wait := capture_wait - 1;
  endif;
  if arrive then
    assert capture_queue < QUEUE "capture queue overflow";
    capture_queue := capture_queue + 1;
    capture_wait := SPACING - 1;
  endif;

  -- end of cycle
  for i: bank_t do
    read_reg[i] := macro_out[i];
    macro_out[i] := next_out[i];
    wdata[i] := next_wdata[i];
  endfor;
  phase := (phase + 1) % BANKS;
  if capture_writes then
    turn();
  endif;
end;
endruleset;

-- PROPERTIES
invariant "write-back register matches its bank"
  forall i: bank_t do wdata[i].valid -> bank_of(wdata[i].word) = i end;

liveness "cancellation drains"
  cancel_left = 0 & wb_count = 0;
