Interface of the BDU
====================

The BDU decodes the 406 MHz distress-beacon bursts of one satellite downlink. It takes four
samples a beat from the channelizer on its west edge, keeps the newest 2.56 s of samples, and sends
one report for each burst that it decodes or fails to decode to the message processor on its east
edge. A configuration ring on its own clock sets the search and reads the status. This note states
what is seen at the ports and in the ring's registers, fully enough to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 90 MHz. Every port except the ring's and the scan ports is timed on it.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asserted asynchronously and released through a
       two-flop synchronizer. The first cycle after release is the second rising edge of ``clk``
       after ``rst_n`` rises.
   * - ``ring_clk``
     - in
     - Ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Reset of the ``ring_clk`` domain, active low, asserted asynchronously and released through a
       two-flop synchronizer in that domain.

Each reset acts on its own domain alone, apart from the ring's update and capture.

- While ``rst_n`` is low, no beat is accepted, ``epoch`` and ``mbist_start`` are ignored,
  ``rpt_valid``, ``mbist_done`` and ``mbist_fail`` are low, and every ``clk`` register returns to its
  reset value. The configuration that the ``clk`` domain uses returns to the reset values in the
  register map, so software repeats ``cfg_update`` after a ``clk`` reset. Captured samples, epochs,
  burst entries, counters and a report in progress are lost. The first beat after the reset is
  sample count 0.
- While ``ring_rst_n`` is low, ``cfg_shift``, ``cfg_update`` and ``cfg_capture`` are ignored, the
  chain holds zeros and ``cfg_out`` is zero. The ``clk`` domain keeps its configuration and goes on
  searching. An update whose request a ``clk`` edge has already sampled (the first ``clk`` edge
  after the ``ring_clk`` edge that takes ``cfg_update``) is carried out, and one that the ring reset
  overtakes before that edge has no effect. The ``clk`` domain never takes a mixture of old and new
  fields. A capture is abandoned unless the chain has already loaded.
- ``cfg_update`` and ``cfg_capture`` are refused while ``rst_n`` is low and on the first two rising
  edges of ``ring_clk`` after it rises. On the third edge they may be refused or taken, and from
  the fourth edge on they are taken. A refused control has no effect and leaves the ring idle, but
  still wins over ``cfg_shift`` in its cycle. Shifts are taken as usual.
- When ``rst_n`` falls, an update or capture in progress is abandoned and the ring is idle at once.
  An update that the ``clk`` domain had already applied is undone by the reset with the rest of
  the configuration. A capture leaves the chain unchanged unless the chain had already loaded, and
  if ``rst_n`` falls at the ``ring_clk`` edge on which the chain loads, the chain's bytes are
  unknown until it is shifted or captured again.
- After ``ring_rst_n`` rises, shifts are taken from the third rising edge of ``ring_clk``, and
  updates and captures from the fifth.

Samples and epochs
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``smp_valid``
     - in
     - A beat is accepted in every cycle with ``smp_valid`` high, outside reset and self-test.
   * - ``smp_data[31:0]``
     - in
     - Four samples. Sample ``j`` (0 to 3, 0 earliest) has I in bits ``8j+3:8j`` and Q in bits
       ``8j+7:8j+4``, each a 4-bit two's-complement value.
   * - ``epoch``
     - in
     - Every cycle with ``epoch`` high is one epoch.

Beats may come in consecutive cycles only if they are at least four cycles apart; a beat in any
cycle closer than four to the previous one is a protocol violation with an undefined outcome.
Capture never drops a beat that follows this rule.

Every accepted sample gets a 32-bit *sample count*, starting at 0 after reset or self-test. Sample
``j`` of a beat accepted when ``n`` samples have been accepted has count ``n + j``. An epoch in
cycle ``t`` is stamped with the number of samples accepted before cycle ``t``, so a beat in the
same cycle is the first one after the epoch. Epochs get sequence numbers 0, 1, 2 and so on after
reset, modulo 2^16. Two epochs with no beat between them get the same stamp, and a burst is then
referred to the later one.

Samples are written to the buffer in words of eight. The ``m``-th sample accepted since reset or
self-test (from ``m`` = 0), whose count is ``m mod 2^32``, lives in ring word ``(m div 8) mod
24,576``, which is in bank ``word mod 12`` at row ``word div 12``. Until the count first wraps,
sample count ``n`` is therefore in ring word ``(n div 8) mod 24,576``; the buffer finds every
sample that it holds by its distance behind the committed count, at every count. The *committed
count* is the number of samples written so far, modulo 2^32, a multiple of eight.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rpt_valid``
     - out
     - A beat of a report is offered.
   * - ``rpt_data[63:0]``
     - out
     - The beat.
   * - ``rpt_ready``
     - in
     - The beat is taken in a cycle with both ``rpt_valid`` and ``rpt_ready`` high.

A report is five beats, sent in order. ``rpt_valid`` and ``rpt_data`` hold while ``rpt_ready``
is low, and ``rpt_valid`` may stay high from one report into the next. Beat 0 is the header and
beats 1 to 4 carry the 250 codeword bits ``c[0]`` to ``c[249]``, with ``c[64(k-1)+i]`` in bit ``i``
of beat ``k`` and bits 63 to 58 of beat 4 zero. A decoded report carries the corrected codeword, a
failed one the tracker's hard decisions.

.. list-table:: Report header (beat 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``kind``
     - 01 decoded, 10 failed.
   * - 61:59
     - ``entry``
     - Burst-table entry of the burst.
   * - 58:56
     - ``errors``
     - Bit errors corrected, 0 to 6; 7 in a failed report.
   * - 55:50
     - ``bin``
     - Frequency bin of the peak, 0 to 39.
   * - 49
     - ``no_epoch``
     - No epoch at or before the burst's first sample is known.
   * - 48
     - ``retry``
     - The burst was decoded after an earlier failed report of it.
   * - 47:32
     - ``epoch_seq``
     - Sequence number of the reference epoch (0 with ``no_epoch``).
   * - 31:0
     - ``offset``
     - Burst start minus the reference epoch's stamp, in samples (the burst start's sample count
       with ``no_epoch``).

The reference epoch is the last epoch whose stamp is at or below the burst's start. Capture keeps
eight epochs. The oldest is dropped once the next one's stamp is at or below the oldest sample still
in the buffer (committed count minus 196,608), so the epoch that an old burst needs is kept. If a
ninth epoch arrives while all eight are still needed, the oldest is dropped anyway and the status
flag ``epoch_lost`` is set. A burst older than every kept epoch is reported with ``no_epoch``.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_in[7:0]``
     - in
     - Byte shifted into chain position 0.
   * - ``cfg_out[7:0]``
     - out
     - Chain position 31, registered.
   * - ``cfg_shift``
     - in
     - Shift the chain by one byte on this ``ring_clk`` edge.
   * - ``cfg_update``
     - in
     - Copy the configuration bytes of the chain to the ``clk`` domain.
   * - ``cfg_capture``
     - in
     - Load the chain from the ``clk`` domain's status and configuration.

The chain has 32 byte positions. On a shift, position ``i`` takes position ``i-1`` and position 0
takes ``cfg_in``, so the byte shifted in first ends in position 31 after 32 shifts. If several
controls are high in one ``ring_clk`` cycle, capture wins over update and update over shift.

Update and capture are handshakes with the ``clk`` domain. After a ``cfg_update`` or ``cfg_capture``
cycle, software keeps all three controls low for eight ``ring_clk`` cycles. An update is applied in
the ``clk`` domain as one change of every field. A capture loads every position of the chain from
one snapshot taken in a single ``clk`` cycle. The configuration positions then read back the values
that the ``clk`` domain is using.

.. list-table:: Register map (multi-byte fields have their least significant byte at the lower position)
   :header-rows: 1

   * - Position
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``ctrl``
     - RW
     - 0
     - Bit 0 ``run``: search enable. Bit 1 ``cancel_en``: cancel decoded bursts. Bits 7:2 zero.
   * - 1-2
     - ``threshold``
     - RW
     - 0xFFFF
     - Least correlation magnitude of a peak.
   * - 3
     - ``bin_first``
     - RW
     - 0
     - First bin searched (0 to 39).
   * - 4
     - ``bin_last``
     - RW
     - 39
     - Last bin searched (0 to 39, at least ``bin_first``).
   * - 5-6
     - ``groups``
     - RW
     - 784
     - Lane passes for each window, 1 to 4095, bits 15:12 zero. Values above
       ``12,545 div LANES`` act as that value and 0 acts as 1.
   * - 7-9
     - ``search_start``
     - RW
     - 0
     - Low 24 bits of the sample count of the first burst start searched after ``run`` rises. The
       count meant is the one from ``c - 2^23`` to ``c + 2^23 - 1``, where ``c`` is the committed
       count in the cycle in which ``search_start`` takes effect.
   * - 10-13
     - ``passes``
     - RO
     - 0
     - Lane passes done (each one test in every lane).
   * - 14-15
     - ``skipped``
     - RO
     - 0
     - Windows and peaks given up because capture would overwrite them before their search ends or
       their tracking starts.
   * - 16
     - ``table_full``
     - RO
     - 0
     - Peaks dropped because eight entries were live.
   * - 17
     - ``cancel_skipped``
     - RO
     - 0
     - Decoded bursts left uncancelled because capture would reach them.
   * - 18-19
     - ``decoded``
     - RO
     - 0
     - Decoded reports sent.
   * - 20-21
     - ``failed``
     - RO
     - 0
     - Failed reports sent.
   * - 22-24
     - ``burst_max``
     - RO
     - 0
     - Most cycles from a burst's selection to its last write-back.
   * - 25
     - ``live``
     - RO
     - 0
     - Live burst-table entries, one bit each.
   * - 26
     - ``flags``
     - RO
     - 0
     - Bit 0 ``epoch_seen``, bit 1 ``epoch_lost`` (sticky), bit 2 ``busy`` (a burst is in
       progress), bit 3 ``paused`` (the search waits for the sequencer). Bits 7:4 zero.
   * - 27-30
     - ``committed``
     - RO
     - 0
     - Committed sample count.
   * - 31
     - ``epochs``
     - RO
     - 0
     - Epochs seen, modulo 256.

Counters saturate at their largest value and clear only on reset and self-test. Windows tile the
starts whatever ``groups`` is, so it sets only the window's length. Writing to a read-only position has no effect.

A change of ``threshold``, ``bin_first``, ``bin_last`` or ``groups`` takes effect at the next
window. ``search_start`` takes effect when ``run`` rises, or at the end of the window in progress
then. When ``run`` falls, the search ends the window it is in, and a burst in progress is
completed. ``cancel_en`` is read when a burst's decoding ends.

Search, bursts and reports
--------------------------

A burst is one second of samples, 76,800 samples from its start. The search looks for bursts that
are complete in the buffer and reports them in the order in which they are selected.

- The search runs in *windows*. Window ``w`` tests the ``N = groups x LANES`` starts from
  ``B = S + w N`` to ``B + N - 1`` in every bin from ``bin_first`` to ``bin_last``, where ``S`` is
  the sample count that ``search_start`` names.
- A window is searched once the committed count has reached ``B + N - 1 + 76,800``. A window whose
  first start ``B`` lies more than 131,072 samples behind the committed count when its turn comes,
  or in any cycle while it is searched or its peak is offered, is given up: its search ends, no
  peak of it is selected, ``skipped`` counts it, and the search moves to the next window.
- The correlation magnitude of each start and bin is defined in the plan. A start is a candidate if
  its magnitude is at least ``threshold`` and no entry that suppresses peaks lies within two
  samples and one bin of it. The window's peak is its candidate of largest magnitude, the first in
  test order on a tie.
- With a peak, the search pauses and the sequencer selects the burst. With none, the search moves
  to the next window.

The burst table has eight entries. A selected burst whose start lies more than 131,072 samples
behind the committed count when it would take an entry is given up instead: it takes no entry and
gets no report, ``skipped`` counts it, and the search moves to the next window. Otherwise it takes
the lowest free entry, unless it lies within two samples and one bin of a failed entry marked for
retry, which it then takes over with its own start and bin. If every entry is live and none is
taken over, the peak is dropped, ``table_full`` counts it, and the search moves to the next window.
Otherwise the burst is tracked and decoded.

- A burst that decodes is reported as decoded. It is then cancelled if ``cancel_en`` is set and
  its last write-back will land before capture reaches its first word, and counted in
  ``cancel_skipped`` otherwise. Its entry suppresses peaks until it expires.
- A burst that fails is reported as failed, keeps its entry marked failed, and is not cancelled.
  The failed entry suppresses peaks until a cancellation ends of a burst that starts within 76,800
  samples of it, which marks it for retry. A retried burst that decodes is reported as decoded
  with ``retry`` set. A retried burst that fails again is not reported again and returns to
  failed.
- After each selected burst the same window is searched again, so that a weaker burst beneath a
  cancelled one is found.
- An entry expires when the committed count passes its start by 196,608, which is when capture
  overwrites its first word. An entry in progress expires only after its burst has ended.

The sequencer hands each report to the report port when the port has sent the previous one. The
search stays paused until the burst is reported and its cancellation, if any, has ended, so
back-pressure on ``rpt_ready`` stalls the search but loses nothing.

Every burst is tracked, decoded and cancelled within 50,000 cycles of its selection, and
``burst_max`` holds the longest such time.

SRAM self-test
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mbist_start``
     - in
     - A cycle with ``mbist_start`` high while no test runs starts a test.
   * - ``mbist_done``
     - out
     - Low from the start of a test until it ends, then high until the next start. Low in reset
       and until a test ends.
   * - ``mbist_fail``
     - out
     - Valid while ``mbist_done`` is high. High if any read of the test differed.

The test runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) with solid
backgrounds over every word of the twelve banks, through their functional ports. It takes
245,779 cycles from ``mbist_start`` to ``mbist_done`` from an idle buffer, and at most 17 more when
accesses are in flight at the start. While it runs, the ``clk`` domain outside the test is held
as in reset, except for the configuration: no beat is accepted, ``rpt_valid`` is low and a report
in progress is abandoned. The first cycle with ``mbist_done`` high is outside the test. Once it
ends, capture starts again at sample count 0 and the search from ``search_start``.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable for every chain and the clock gates' test enable.
   * - ``test_mode``
     - in
     - Bypasses both reset synchronizers and holds the clock gates open.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``ring_clk``.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs.

In functional use ``scan_en`` and ``test_mode`` are low. The scan chains are stitched in the
layout, so in the RTL ``scan_out`` is low.
