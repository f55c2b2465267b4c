-- SIZES
const
  BANKS: 12;
  WORDS: 12;            -- one row per bank
  BURST: 2;
  MARGIN: 2;            -- words between capture and a new cancellation
  WB_DELAY: 3;          -- cycles from canceller read to write-back
  SPACING: 8;           -- fewest cycles between two captured words

-- SLOT OFFSETS
  SLOT_CAPTURE: 0;
  SLOT_TEST: 2;
  SLOT_WB: 5;
  SLOT_TRACK: 6;
  SLOT_CANCEL: 8;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  content_t: enum { STALE, SAMPLES, PATTERN };
  mode_t: enum { RUN, HOLD, TEST };
  entry_t: enum { FREE, FOUND, TRACKING, EXPIRED, DECODED, CANCELLING, DONE };
  command_t: enum { NO_COMMAND, START };
  reply_t: enum { NO_REPLY, FINISHED, IDLE };
  client_t: enum { CAPTURE, TRACK, CANCEL_READ, CANCEL_WB, TESTER };

  request_t: record
    valid: boolean;
    word: word_t;
  end;

  data_t: record
    valid: boolean;
    word: word_t;
    content: content_t;
  end;

var
  phase: bank_t;
  mode: mode_t;
  mem: array [word_t] of content_t;
  captured: count_t;            -- words written by capture since the buffer was emptied

  -- CAPTURE
  capture_next: word_t;
  capture_request: request_t;
  capture_wait: 0..SPACING-1;

  -- SEQUENCER TABLE (one entry)
  entry: entry_t;
  entry_start: word_t;

  -- TRACKER
  track_command: command_t;
  track_reply: reply_t;
  track_request: request_t;
  track_left: 0..BURST;
  track_next: word_t;
  track_expect: word_t;
  track_due: 0..BURST;
  track_data: array [1..2] of data_t;   -- read data one and two cycles old

  -- CANCELLER
  cancel_command: command_t;
  cancel_reply: reply_t;
  cancel_busy: boolean;
  cancel_left: 0..BURST;
  cancel_next: word_t;
  cancel_data: array [1..2] of data_t;
  write_back: array [1..WB_DELAY] of request_t;

  -- SELF-TEST
  test_next: count_t;
  test_reading: boolean;
  test_data: array [1..2] of data_t;

-- FUNCTIONS
function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function owned(slot: bank_t): bank_t;
begin
  return (phase + slot) % BANKS;
end;

function distance(w: word_t): count_t;
begin
  return (w + WORDS - capture_next) % WORDS;
end;

-- a burst is complete when every word is captured and it does not straddle
-- the capture pointer
function complete(start: word_t): boolean;
begin
  return distance(start) + BURST <= WORDS & distance(start) + captured >= WORDS;
end;

function write_back_pending(): boolean;
begin
  for i := 1 to WB_DELAY do
    if write_back[i].valid then
      return true;
    endif;
  endfor;
  return false;
end;

-- words of the burst that the canceller has yet to read or write back
function cancel_needs(w: word_t): boolean;
begin
  for i := 1 to WB_DELAY do
    if write_back[i].valid then
      if write_back[i].word = w then
        return true;
      endif;
    endif;
  endfor;
  if cancel_command = START then
    return w = entry_start | w = (entry_start + 1) % WORDS;
  endif;
  if cancel_left > 0 then
    return w = cancel_next | (cancel_left = 2 & w = (cancel_next + 1) % WORDS);
  endif;
  return false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_data(var d: data_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_clients();
begin
  clear_request(capture_request);
  entry := FREE;
  undefine entry_start;
  track_command := NO_COMMAND;
  track_reply := NO_REPLY;
  clear_request(track_request);
  track_left := 0;
  track_due := 0;
  undefine track_next;
  undefine track_expect;
  cancel_command := NO_COMMAND;
  cancel_reply := NO_REPLY;
  cancel_busy := false;
  cancel_left := 0;
  undefine cancel_next;
  for i := 1 to 2 do
    clear_data(track_data[i]);
    clear_data(cancel_data[i]);
    clear_data(test_data[i]);
  endfor;
  for i := 1 to WB_DELAY do
    clear_request(write_back[i]);
  endfor;
  test_next := 0;
  test_reading := false;
end;

procedure reset_all();
begin
  phase := 0;
  mode := RUN;
  for w: word_t do
    mem[w] := STALE;
  endfor;
  captured := 0;
  capture_next := 0;
  capture_wait := 0;
  clear_clients();
end;

startstate
begin
  reset_all();
end;

rule "reset"
  true
==>
begin
  reset_all();
end;

-- CAPTURE
rule "word arrives"
  mode = RUN & !capture_request.valid & capture_wait = 0
==>
begin
  capture_wait := SPACING - 1;
  capture_request.valid := true;
  capture_request.word := capture_next;
end;

-- SEQUENCER
ruleset s: word_t do
rule "burst found"
  mode = RUN & entry = FREE & complete(s)
==>
begin
  entry := FOUND;
  entry_start := s;
end;
endruleset;

rule "start tracking"
  mode = RUN & entry = FOUND & track_command = NO_COMMAND
==>
begin
  entry := TRACKING;
  track_command := START;
end;

rule "tracking finished"
  track_reply != NO_REPLY
==>
begin
  assert track_reply = FINISHED & (entry = TRACKING | entry = EXPIRED)
    "tracker reply not expected";
  track_reply := NO_REPLY;
  if entry = TRACKING then
    entry := DECODED;
  else
    entry := FREE;
    undefine entry_start;
  endif;
end;

-- The burst must still be complete, and capture at least MARGIN words away.
rule "start cancellation"
  mode = RUN & entry = DECODED & cancel_command = NO_COMMAND
  & complete(entry_start) & distance(entry_start) >= MARGIN
==>
begin
  entry := CANCELLING;
  cancel_command := START;
end;

rule "cancellation finished"
  cancel_reply != NO_REPLY
==>
begin
  assert cancel_reply = FINISHED & entry = CANCELLING "canceller reply not expected";
  cancel_reply := NO_REPLY;
  entry := DONE;
end;

rule "entry retired"
  entry = DONE
==>
begin
  entry := FREE;
  undefine entry_start;
end;

-- SELF-TEST
rule "self-test requested"
  mode = RUN
==>
begin
  mode := HOLD;
end;

-- Test starts when every functional client is idle. The table is dropped,
-- and a cancellation in progress runs to its end first.
rule "self-test starts"
  mode = HOLD & !capture_request.valid & track_left = 0 & track_due = 0
  & track_command = NO_COMMAND & !cancel_busy & cancel_command = NO_COMMAND
  & !write_back_pending() & track_reply = NO_REPLY & cancel_reply = NO_REPLY
==>
begin
  mode := TEST;
  entry := FREE;
  undefine entry_start;
  test_next := 0;
  test_reading := false;
end;

-- CANCELLER
rule "canceller finishes"
  cancel_busy & cancel_left = 0 & !write_back_pending()
==>
begin
  assert cancel_reply = NO_REPLY "second canceller reply";
  cancel_busy := false;
  cancel_reply := FINISHED;
end;

-- TRACKER
rule "tracker starts"
  track_command = START
==>
begin
  assert track_left = 0 & track_due = 0 & (entry = TRACKING | entry = EXPIRED)
    "start while tracking";
  track_command := NO_COMMAND;
  track_left := BURST;
  track_due := BURST;
  track_next := entry_start;
  track_expect := entry_start;
end;

-- The tracker may leave its next request for later, so it waits whole turns.
rule "tracker requests"
  track_left > 0 & !track_request.valid
==>
begin
  track_request.valid := true;
  track_request.word := track_next;
end;

-- ONE CYCLE
rule "cycle"
  true
==>
var
  access: array [bank_t] of 0..5;
  owner: array [bank_t] of client_t;
  next_track, next_cancel, next_test: data_t;
  w: word_t;
  b: bank_t;
begin
  for i: bank_t do
    access[i] := 0;
    undefine owner[i];
  endfor;
  clear_data(next_track);
  clear_data(next_cancel);
  clear_data(next_test);

  -- capture
  if capture_request.valid & bank_of(capture_request.word) = owned(SLOT_CAPTURE) then
    w := capture_request.word;
    b := bank_of(w);
    access[b] := access[b] + 1;
    owner[b] := CAPTURE;
    assert mode != TEST "capture writes during self-test";
    assert !cancel_needs(w) "capture overwrites a word before its cancellation";
    mem[w] := SAMPLES;
    capture_next := (w + 1) % WORDS;
    if captured < WORDS then
      captured := captured + 1;
    endif;
    clear_request(capture_request);

    -- An entry expires when capture overwrites its first word. A tracked
    -- burst keeps its entry until the tracker reports, and is then dropped.
    if entry != FREE & entry != EXPIRED & entry != CANCELLING & w = entry_start then
      if entry = TRACKING then
        entry := EXPIRED;
      else
        entry := FREE;
        undefine entry_start;
      endif;
    endif;
  endif;

  -- tracker
  if track_request.valid & bank_of(track_request.word) = owned(SLOT_TRACK) then
    w := track_request.word;
    b := bank_of(w);
    access[b] := access[b] + 1;
    owner[b] := TRACK;
    next_track.valid := true;
    next_track.word := w;
    next_track.content := mem[w];
    clear_request(track_request);
    track_left := track_left - 1;
    if track_left = 0 then
      undefine track_next;
    else
      track_next := (w + 1) % WORDS;
    endif;
  endif;

  -- canceller start, then one read per cycle
  if cancel_command = START & cancel_left = 0 & bank_of(entry_start) = owned(SLOT_CANCEL) then
    cancel_command := NO_COMMAND;
    cancel_busy := true;
    cancel_left := BURST;
    cancel_next := entry_start;
  endif;
  if cancel_left > 0 then
    w := cancel_next;
    b := bank_of(w);
    assert b = owned(SLOT_CANCEL) "canceller lost its slot";
    access[b] := access[b] + 1;
    owner[b] := CANCEL_READ;
    next_cancel.valid := true;
    next_cancel.word := w;
    next_cancel.content := mem[w];
    cancel_left := cancel_left - 1;
    if cancel_left = 0 then
      undefine cancel_next;
    else
      cancel_next := (w + 1) % WORDS;
    endif;
  endif;

  -- write-back, three cycles after the read
  if write_back[WB_DELAY].valid then
    w := write_back[WB_DELAY].word;
    b := bank_of(w);
    assert b = owned(SLOT_WB) "write-back outside its slot";
    access[b] := access[b] + 1;
    owner[b] := CANCEL_WB;
    assert mem[w] = SAMPLES "write-back over a word that is not samples";
  endif;

  -- self-test, writing every word and then reading it back
  if mode = TEST then
    if test_next < WORDS then
      w := test_next;
      b := bank_of(w);
      if b = owned(SLOT_TEST) then
        access[b] := access[b] + 1;
        owner[b] := TESTER;
        if test_reading then
          next_test.valid := true;
          next_test.word := w;
          next_test.content := mem[w];
        else
          mem[w] := PATTERN;
        endif;
        test_next := test_next + 1;
      endif;
    elsif !test_reading then
      test_reading := true;
      test_next := 0;
    elsif !test_data[1].valid & !test_data[2].valid then
      -- buffer is empty after the test
      mode := RUN;
      captured := 0;
      test_next := 0;
      test_reading := false;
    endif;
  endif;

  -- ownership
  for i: bank_t do
    assert access[i] <= 1 "two accesses to one bank in one cycle";
    if access[i] = 1 then
      assert (owner[i] = CAPTURE & (phase + SLOT_CAPTURE) % BANKS = i)
           | (owner[i] = TRACK & (phase + SLOT_TRACK) % BANKS = i)
           | (owner[i] = CANCEL_READ & (phase + SLOT_CANCEL) % BANKS = i)
           | (owner[i] = CANCEL_WB & (phase + SLOT_WB) % BANKS = i)
           | (owner[i] = TESTER & (phase + SLOT_TEST) % BANKS = i)
        "access by a client that does not own the slot";
    endif;
  endfor;

  -- read data arrives two cycles after the read
  if track_data[2].valid then
    assert track_due > 0 "read data that the tracker does not expect";
    assert track_data[2].word = track_expect "tracker data out of order";
    assert track_data[2].content = SAMPLES "tracker reads a word that is not samples";
    track_due := track_due - 1;
    if track_due = 0 then
      undefine track_expect;
      assert track_reply = NO_REPLY "second tracker reply";
      track_reply := FINISHED;
    else
      track_expect := (track_expect + 1) % WORDS;
    endif;
  endif;
  if cancel_data[2].valid then
    assert cancel_data[2].content = SAMPLES "cancellation reads a word that is not samples";
  endif;
  if test_data[2].valid then
    assert mode = TEST & test_reading "test data outside the self-test";
    assert test_data[2].content = PATTERN "self-test reads back another value";
  endif;

  -- end of cycle
  if capture_wait > 0 then
    capture_wait := capture_wait - 1;
  endif;
  for i := WB_DELAY to 2 by -1 do
    write_back[i] := write_back[i - 1];
  endfor;
  clear_request(write_back[1]);
  if next_cancel.valid then
    write_back[1].valid := true;
    write_back[1].word := next_cancel.word;
  endif;
  track_data[2] := track_data[1];
  track_data[1] := next_track;
  cancel_data[2] := cancel_data[1];
  cancel_data[1] := next_cancel;
  test_data[2] := test_data[1];
  test_data[1] := next_test;
  phase := (phase + 1) % BANKS;
end;

-- PROPERTIES
invariant "self-test alone on the buffer"
  mode = TEST -> (!capture_request.valid & track_left = 0 & cancel_left = 0 & !write_back_pending());

liveness "self-test ends"
  mode = RUN;

liveness "table entry retires"
  entry = FREE;
