Model check of the sample buffer
================================

The sample buffer is shared by capture, the acquisition and tracker streams,
the canceller's read and in-place write-back, and the SRAM self-test. Their
order is fixed by the bank schedule and by a few sequencer rules. We checked
that order with two Murphi models in ``model/murphi``, before the buffer RTL.
``model/murphi/run`` builds each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` on two threads, and prints one line per model. It fails on
any assertion, invariant, liveness property or deadlock, and on a run longer
than five minutes. ``make model`` calls it.

Both models use the real schedule. There are twelve banks, word ``w`` is in
bank ``w mod 12``, and in cycle ``t`` slot ``k`` owns bank ``(t + k) mod 12``.
The slot offsets are capture 0, self-test 2, acquisition 4, write-back 5,
tracker 6 and canceller read 8. A read on the macro pins in cycle ``t`` is
registered at the end of ``t + 1``, the bank subtracts the held subtrahend in
``t + 2``, and the write-back is on the pins in ``t + 3``.

Size
----

We kept the twelve banks and the slot offsets, and made the ring small. A
scaled map with fewer banks does not keep the schedule's properties. With three
banks, for example, a write-back delay of three cycles puts the write-back slot
on the read slot. Seven banks are the fewest that keep the six offsets apart
and the order in which they visit a bank, but they change the turn length, and
with it the capture queue and the subtrahend lifetime. A small ring changes
none of these, so the schedule is modelled exactly.

- The write-back model has two rows per bank (24 words). Two rows are the
  fewest at which two words share a bank, so a write-back to the wrong row can
  be seen. Bursts and stream windows are two words, the fewest at which a
  stream runs across banks in consecutive cycles and two bursts can overlap.
- The messages model has one row per bank (12 words) and two-word bursts. The
  ring still wraps, so capture meets a burst, a table entry and the self-test.

Requests collide at this size in every way the full buffer allows. Every slot
visits every bank once per turn, the canceller's reads and write-backs of one
burst overlap the next burst, and capture reaches a burst within one turn.

Write-back model
----------------

``writeback.m`` steps the buffer one cycle at a time. It holds, for every bank,
the macro output, the registered read data, the subtrahend holding register
and the pending write-back register, and it holds capture's queue of two
words, the canceller's list of reads awaiting write-back and one stream
reader. Capture receives at most one word per eight cycles and writes it when
slot 0 reaches its bank. The reader uses the tracker or the acquisition slot,
chosen at each start. The canceller sends each subtrahend word to its bank in
the cycle of the read. Reset may come in any cycle.

Words are numbered from capture's next write address. The whole state turns by
one word whenever capture writes, so each situation is stored once rather than
once for each ring position.

The model checks the following:

- At most one access per bank per cycle.
- Every write-back has data and lands on the word that was read.
- No write reaches a word between the canceller's read and its write-back.
- Capture overwrites no burst word before the canceller has read it, so no
  sample outside the cancelled burst changes.
- No word is read again by the canceller before its write-back, so overlapping
  bursts keep both subtractions.
- The subtrahend is held until it is used and never overwritten.
- Capture's queue of two never overflows.
- Each stream receives its words in address order.
- Every cancellation drains (liveness).

Messages model
--------------

``buffer_msgs.m`` models the clients and the sequencer at the level of their
messages. Capture, the tracker, the canceller (read and write-back) and the
self-test request the banks through the schedule, and read data returns two
cycles later. The sequencer keeps one table entry, and sends start commands to
the tracker and canceller, which reply when they finish. The tracker may leave
a request for later, so it then waits whole turns. A self-test request holds
every functional client, and the test writes every word and reads it back.
Reset may come in any cycle. An assertion fails on every message that the
receiving state does not expect: read data that no client waits for, a second
reply, a reply to an entry in the wrong state, or a start to a busy client.

The model checks that only the owner of the slot accesses a bank, at most once
a cycle, that the tracker receives its words in address order, that the
tracker and canceller read only captured samples and the self-test reads back
its pattern, that the self-test runs alone, and that capture never overwrites a
word that the canceller has still to read or write back. Liveness properties
check that the self-test ends and that every table entry is retired, and rumur
checks for deadlock.

Results
-------

Both models pass with the rules listed below. The run took the following on
two threads.

============= ========= ======= =======
Model         States    Time    Result
============= ========= ======= =======
writeback     1,567,889 83 s    pass
buffer_msgs   2,394,104 21 s    pass
============= ========= ======= =======

We planted a bug in a scratch copy of each model and saw it fail.

- Write-back slot offset 6 instead of 5 in ``writeback.m``. The write-back then
  reaches the bank two cycles after the read, before the write-data register
  is loaded. The counterexample starts a cancellation at word 8 from reset
  and fails "write-back without data" two cycles after the first read
  (7,387 states).
- The self-test start in ``buffer_msgs.m`` waiting only for the canceller's
  last read instead of its last write-back. A self-test request during a
  cancellation then starts the test with write-backs on their way, and the
  invariant "self-test alone on the buffer" fails (2,643 states).

The models found the following.

- A cancellation must not start closer to capture than two words. With one
  word, capture has word 0 queued, the sequencer starts a cancellation at
  word 1 in the cycle after the canceller's slot has passed bank 1, capture
  writes word 0 and then a new word 1 before the canceller's slot returns, and
  the canceller subtracts the burst from new samples. Two words pass in both
  models.
- A burst can expire while it is tracked. Capture may overwrite its first word
  while the tracker is still reading it, and the first messages model failed
  "entry expires while in use". The entry is now kept as expired until the
  tracker replies, and is then dropped without cancellation.
- The write-back is never dropped. In the cycles between the canceller's read
  of a bank (``t``) and its write-back (``t + 3``) the bank belongs to idle
  slot 7 and to the tracker's read slot. Capture reaches that bank four cycles
  before the read, and the self-test six cycles after it. A write could only
  fall between read and write-back for a write-back delay above six cycles
  (self-test) or above eight (capture), which the limit of five excludes. The
  danger is capture overwriting a burst word before it is read, which the
  start rule prevents.
- The tracker can read a word whose write-back is pending. This happens
  exactly when it reads the word two cycles after the canceller (rumur's cover
  statement hit it). It receives the value before the subtraction. The
  acquisition slot reaches a bank one cycle after the write-back and always
  sees the new value.
- A stream can read a word that capture has just overwritten, when its window
  is older than the ring (covered, no error). The acquisition's skip rule and
  the tracker's expiry handle it.

Rules for the specification
---------------------------

The models assume the following, and the specification must state them.

- A sequential stream reads consecutive words in consecutive cycles through
  its slot. A stream that pauses resumes with the same word one turn later.
- The canceller reads one word per cycle from its first read to the end of
  the burst and never pauses.
- The subtrahend for a word reaches its bank in the cycle of the read, and one
  holding register per bank is enough, because the canceller returns to a
  bank only after twelve cycles. An earlier arrival, up to nine cycles before
  the read, follows from the same turn but was not checked.
- The bank has one pending write-back register and writes it through slot 5
  in the third cycle after the read. No write-back is dropped.
- A stream read of a word with a pending write-back returns the word before
  the subtraction. An acquisition read that follows the write-back returns the
  word after it.
- The sequencer starts a cancellation only if the burst is complete and its
  first word is at least two words ahead of capture's next write address. A
  word waiting in capture's queue counts as not written.
- A cancellation may start in the cycle after the previous one's last read,
  even on an overlapping burst. Only one cancellation runs at a time.
- A table entry expires when capture writes its first word. An entry that
  expires while it is tracked is dropped when the tracker finishes, and is
  never cancelled. An entry that is being cancelled stays until its last
  write-back.
- On a self-test request, capture accepts no new word, the sequencer starts
  nothing, and running streams and cancellations finish. The test starts when
  the last write-back has landed. The table is cleared at the start, and after
  the test the buffer holds no captured samples.
- Reset clears every client, the table, and the valid bits of every bank
  register. It sets the schedule counter and capture's write address to 0,
  and the buffer holds no captured samples afterwards.

What the models leave out
-------------------------

- The sample values and the saturating subtraction. Words are tracked by
  address and by the capture pass that wrote them.
- The write-back model has one stream reader, which takes either the tracker
  or the acquisition slot, not both at once. Its reader does not pause, and its
  ring starts full, so the first pass after reset is in the messages model
  only. We cut these to keep the run under five minutes. A model with them
  passed 14 million states without finishing.
- The messages model has no holding registers, and its tracker is the only
  stream reader. The acquisition slot appears only in the write-back model.
- Subtrahend leads other than zero, the link registers of strip N (every bank
  has the same latency), the configuration ring and its reset, and the
  self-test's own march order.

Bench cases
-----------

================================ ============================================ ============================================
Case                             Stimulus                                     Expected outcome
================================ ============================================ ============================================
``cancel_near_write_pointer``    Feed at one beat in four cycles and let a    The cancellation starts only while its first
                                 decoded burst's first word come within two   word is at least two words ahead of capture.
                                 words of capture's write address.            Otherwise it is not started and the entry
                                                                              expires. No sample captured after the burst
                                                                              changes.
``track_expired_burst``          Feed at the highest rate while a burst is    The entry is dropped when the tracker
                                 tracked, so that capture overwrites the      finishes. It is never cancelled, and no other
                                 burst's first word during tracking.          entry changes.
``read_pending_write_back``      Let the tracker read a word two cycles       The tracker receives the word before the
                                 after the canceller reads it, and the        subtraction. The acquisition receives the
                                 acquisition four cycles after.               word after it.
``overlapping_cancellations``    Cancel two decoded bursts that share words,  Each shared word holds both subtractions.
                                 the second starting in the cycle after the
                                 first one's last read.
``self_test_during_cancel``      Request the self-test while a cancellation   The test starts after the last write-back.
                                 and a tracker read are running.              No functional access happens during the
                                                                              test, and no burst is found afterwards in
                                                                              samples captured before it.
``reset_mid_cancellation``       Assert reset between a canceller read and    No write-back lands after reset. The first
                                 its write-back, then send a beat in the      word after reset is written to word 0, and
                                 first cycle after reset.                     no burst is found in samples from before
                                                                              reset.
================================ ============================================ ============================================
