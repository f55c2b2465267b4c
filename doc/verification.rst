Verification of the BDU
=======================

The block is verified at its ports by one self-checking testbench, ``tb/bdu_tb.sv`` (top
``bdu_tb``), which replays generated cases and compares every report and every status byte with a
reference model. The model and the case generator are in ``model/``, the cases in ``tests/cases/``.
Both were written from the interface note and the plan, not from the RTL. Three runs, at sample
counts past 2^24 and across the 32-bit wrap, set capture's count from a wrapper of the testbench
(below).

Reference model
---------------

``model/bdu_model.py`` models the block at the level of its ports and registers.

- Signal: the chip generators, burst synthesis with amplitude, carrier phase, frequency offset,
  optional carrier drift and code clock offset (``slip``, in samples over the burst), rounding and
  saturation to 4 bits, and packing into beats.
- BCH(250,202): the systematic encoder and a bounded-distance decoder (syndromes,
  Berlekamp-Massey, Chien search over the 250 positions, failure when the root count differs from
  the locator degree).
- Search: the derotator table, the lane sums and ``|re| + |im|`` for every start and bin of a
  window, bit-exact, with the window sequence, the cursor taken from ``search_start`` within 2^23
  of the committed count, the skip rule at a window's turn and in any cycle of its search or offer,
  the peak given up at the take, suppression by live entries and the tie order of the scanner.
  Passes of a window given up in mid-search are not predicted, and such a case leaves ``passes``
  unchecked.
- Tracker and canceller: the loops, replicas, timing moves, segment records and subtrahend levels
  of the plan, in integers. The model uses them to predict the decisions of a burst and the
  buffer after its cancellation. A timing move decided at bit ``16 s - 2`` takes effect at the
  first sample of segment ``s``, as the plan states.
- Sequencer: the burst table with its states, retry and take-over, expiry, the cancellation
  rule, ``cancel_en``, and the report and status counters.
- Capture: sample counts from 0 or from a count that the case sets, the committed count, epoch
  stamps and sequence numbers, the epoch FIFO with its drop rule and ``epoch_lost``.
- Timing: the latencies that the specification leaves open (capture, ring crossing, window
  overhead, tracking, decoding, hand-over, cancellation, resumption) are parameters. The
  generator runs every case at a fast and a slow setting of all of them and at four mixtures, and
  keeps a case only if every report and every checked status byte is the same in all six.

Cases
-----

``model/gen_cases.py`` builds each case, runs the model and writes ``tests/cases/NAME/``.
A case is rejected, and the next seed or threshold is tried, when any of these holds:

- a selection is not the exact start and bin of a burst that the case placed, or of the probe
  of ``workload`` (below), or the probe lies within two samples of a burst;
- a peak ties with the next magnitude, or a magnitude off every burst reaches the threshold, in
  a window searched before any cancellation (there the model is exact);
- after a cancellation, a peak lies within 3% of the next magnitude or of the threshold, or an
  off-burst magnitude exceeds 97% of the threshold, also with the subtrahend amplitudes 5% low;
- a decision of a burst differs from the bit that was sent, or its weakest bit is below 0.15 of
  the preamble level (a burst that must fail before its interferer is cancelled must instead
  have at least 12 wrong decisions on its first tracking);
- an epoch lookup could give another answer between selection and the end of tracking;
- a peak is given up at the take, a few cycles after its offer, which the model does not time;
- in ``behind``, the first window's peak is not the burst, or an off-burst magnitude of that
  window reaches the threshold;
- in ``wrapped_cancel``, the masked burst is decoded in a run whose canceller subtracts nothing.

A case whose thresholds come from its own magnitudes (``workload`` and ``full``) is built again
with the thresholds of the previous build until they stop changing.

We regenerate the cases with ``python3 model/gen_cases.py --write``, which builds them for
``LANES`` = 12. ``--lanes N`` builds them for another ``LANES``, which changes the windows, the pass
counts and the skip counts, so the cases must be regenerated whenever ``LANES`` changes. ``--lanes-check`` reports whether the reports of
each case stay the same for every lane count.

Each case folder holds five files of hexadecimal words, one a line, after a first line that names
the generator and the ``LANES`` that the case was built for. The testbench skips that line and
fails the run on any other line that is not one hexadecimal word.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``events.hex``
     - 64-bit events ``{kind[7:0], gap[23:0], data[31:0]}``. ``gap`` counts clock cycles from the
       previous event. The first event is the header (``gap`` bit 0 asks for the ``burst_max``
       check, ``data`` is the watchdog in cycles).
   * - ``beats.hex``
     - The 32-bit data of the beats of ``BEATS`` events, in order.
   * - ``config.hex``
     - Configuration sets of ten bytes (chain positions 0 to 9), referred to by ``CONFIG`` events.
   * - ``expect.hex``
     - The number of reports, then for each report five beats and five masks.
   * - ``status.hex``
     - Status sets of 32 lines ``{mask[7:0], value[7:0]}`` for chain positions 0 to 31. Set 0 is
       read at the end, set ``n`` by ``STATUS`` event ``n``.

.. list-table:: Event kinds
   :header-rows: 1

   * - Kind
     - Name
     - Action
   * - 01
     - ``BEAT``
     - One beat with ``data``.
   * - 02
     - ``BEATS``
     - ``data`` beats from ``beats.hex``, one every ``gap`` cycles.
   * - 03
     - ``QUIET``
     - ``data`` zero beats, one every ``gap`` cycles.
   * - 04
     - ``EPOCH``
     - An epoch pulse without a beat.
   * - 05
     - ``BEAT_EPOCH``
     - A beat with ``data`` and an epoch in the same cycle.
   * - 06
     - ``WAIT``
     - Waits until ``data`` reports have arrived, then ``gap`` cycles.
   * - 07
     - ``CONFIG``
     - Shifts configuration set ``data`` into the chain and updates. The ring works on while the
       beats go on.
   * - 08
     - ``RESET``
     - ``rst_n`` low for ``data`` cycles, with beats, an epoch and ``mbist_start`` driven meanwhile.
   * - 09
     - ``RING_RESET``
     - The ring reset sequence below.
   * - 0A
     - ``MBIST``
     - Starts the self-test and waits for ``mbist_done``, driving beats, an epoch and a second
       start meanwhile.
   * - 0B
     - ``STATUS``
     - Captures the chain and checks status set ``data``.
   * - 0C
     - ``MEASURE``
     - With ``data`` above 0, starts capturing the chain back to back and keeps ``passes`` with
       the cycle of each capture, ``data`` being the window length in passes. With ``data`` 0,
       stops after the capture in progress.
   * - 0D
     - ``READY``
     - Holds ``rpt_ready`` low for ``data`` cycles.
   * - 0F
     - ``END``
     - Waits for ``data`` reports, then ``gap`` cycles, then reads the final status.
   * - 10
     - ``OFFERED``
     - Waits until ``data`` reports have been offered on the port (the last one possibly not yet
       taken), then ``gap`` cycles.
   * - 11
     - ``UPDATE_ABORT``
     - Shifts configuration set ``data`` in and updates, and asserts ``ring_rst_n`` 0.2 ns after
       the ``ring_clk`` edge that takes ``cfg_update``, before any ``clk`` edge. The update must
       have no effect.
   * - 12
     - ``UPDATE_KEPT``
     - The same, with ``ring_rst_n`` asserted two ``ring_clk`` cycles after that edge, when the
       ``clk`` domain has taken the update. The update must stay in force.
   * - 13
     - ``RESET_UPDATE``
     - ``rst_n`` low with traffic while the ring shifts in set ``data``, updates, waits eight cycles,
       shifts in set ``data + 1`` and waits ten. After ``rst_n`` rises: an update on the second
       ``ring_clk`` edge, the chain read back in place (all 32 bytes of set ``data + 1``), a
       capture (the reset configuration and a status of zeros), an update and a capture (set
       ``data + 1`` in use).
   * - 14
     - ``RESET_CAPTURE``
     - ``rst_n`` low with traffic while the ring shifts in set ``data``, updates, waits eight
       cycles, captures, waits eight, shifts in set ``data + 1`` and reads it back in place. A
       capture on the fourth ``ring_clk`` edge after ``rst_n`` rises loads the reset configuration.
   * - 15
     - ``RESET_SHIFT``
     - ``rst_n`` low with traffic while the ring shifts in set ``data``. An update on the fourth
       ``ring_clk`` edge after ``rst_n`` rises puts it in use.
   * - 16
     - ``COUNT``
     - Sets the sample count to ``data`` before the first beat after a reset. Only the count
       testbench (below) can, and ``bdu_tb`` alone fails the run.

Testbench
---------

The testbench drives ``clk`` at ``+period_ns``, resets both domains, and plays the events of the
case named by ``+test``. Inputs of the ``clk`` domain change on the falling edge of ``clk`` and are
taken at the next rising edge. In ``resets`` the ring runs at 40 ns from an offset unrelated to
``clk``, so that the handshakes meet every phase of ``clk``. The other runs take ``ring_clk`` from
every second falling edge of ``clk`` (a period of four ``clk`` cycles, 44.4 ns), because in
Verilator a ring edge of its own costs a time step and about a tenth of the run time. The ring
domain of the power workload therefore toggles 10% slower than at 25 MHz. The ring is driven on
the falling edge of ``ring_clk``: 32 shifts (position 31 first), one update cycle and eight idle
cycles for an update, and one capture cycle, eight idle cycles and 31 shifts, reading ``cfg_out``
before each shift, for a capture.

Every run checks the following.

- Each report beat against the model, under its mask, and the number of reports.
- The status bytes of the final capture, and of each ``STATUS`` event.
- ``rpt_valid`` and ``rpt_data`` stay unchanged while a beat is not taken (outside reset and
  self-test).
- No unknown value on ``rpt_valid``, ``mbist_done``, ``mbist_fail`` while ``mbist_done`` is high,
  or ``cfg_out``, outside reset.
- ``rpt_valid``, ``mbist_done`` and ``mbist_fail`` are low while ``rst_n`` is low, ``rpt_valid`` is
  low during the self-test, and ``cfg_out`` is zero while ``ring_rst_n`` is low.
- ``mbist_done`` stays high after a test until the next start.
- ``mbist_fail`` is low in every cycle in which ``mbist_done`` is low. The interface note leaves
  ``mbist_fail`` open then, but the design holds it low from reset and from each start, and the
  testbench holds it to that, so that a wrong value outside a result is seen.
- The self-test takes at least 245,779 cycles, counted from the cycle in which ``mbist_start`` is
  high to the first cycle in which ``mbist_done`` is high, both included. This is the plan's length
  from a quiet start, and words still in flight at the start can only lengthen it. From a quiet
  start the RTL takes exactly 245,779 cycles, and 245,790 in ``resets``.
- A watchdog from the case header.
- In ``workload``, the steady-state pass length against the plan (below).

``rpt_ready`` is always high in most runs, ready in three cycles of four at random in ``table``,
``retry`` and ``wrap``, and in one cycle of three in ``resets``. The random pattern follows
``+seed``.

A run ends with ``BENCH PASS`` only when at least one check was made and none failed. Otherwise
the first mismatches are listed and the run ends with ``BENCH FAIL``.

Sample counts past 2^24 take 16.8 million cycles to reach from the ports. The count testbench,
``tb/bdu_count_tb.sv`` (top ``bdu_count_tb``), wraps ``bdu_tb`` and answers each ``COUNT`` event
by forcing capture's beat count and committed word count by hierarchical name, while capture is
idle after a reset. The write address stays at word 0, so a count must be one that capture reaches
from a reset with that address: a multiple of 8 whose ring word, (count div 8) mod 24,576, is 0. The
wrapper checks the ring word against the write address, and the testbench the multiple of 8. The
sign-off bench may not reach into the design and also runs on netlists, so this testbench plays
only ``recent``, ``wrapped`` and ``wrapped_cancel``, on the RTL, in ``make count-check`` (part of
CI), with registers starting at zero as in the sign-off runs.

Throughput
~~~~~~~~~~

The plan defines ``test_cycles`` within one window: once a window runs, a pass finishes one test in
every lane every 128 cycles. The ports show only ``passes``, which counts the loads of the lane
results, so between the two ``MEASURE`` events of ``workload`` the testbench captures the chain
back to back, with 0 to 6 idle ring cycles between captures so that the snapshots fall at every
phase of a pass. It keeps each snapshot's ``passes`` and the cycle of its capture request. A
snapshot that reads ``k`` comes after load ``k`` and before load ``k + 1``, so two snapshots that
read ``a`` and ``b`` over ``c`` cycles bound the spacing ``P`` of the loads:

- ``P <= (c + 1) / (b - a - 1)`` when loads ``a + 1`` to ``b`` lie in one window;
- ``P >= (c - 1) / (b - a + 1)`` when loads ``a`` to ``b + 1`` lie in one window.

The cycle either way covers the capture synchronizer. The ``MEASURE`` event gives the window
length in passes (48), which places every load in its window. The testbench intersects the bounds
of all pairs and prints the middle of the interval, rounded, as ``FIGURE test_cycles``. The run
fails if no pair gives a bound, if the bounds cross or lie more than one cycle apart, if 128 lies
outside them, or if the passes of the whole interval, window changes included, take more than
131 cycles each.

The last whole sign-off found ``test_cycles`` 129 because the testbench then divided the cycles by
the passes over an interval that spans window changes. Over a like interval the snapshots now
give the figures below, so the pass is 128 cycles.

.. list-table::
   :header-rows: 1

   * - Snapshots
     - Interval
     - Passes
     - Cycles a pass, window changes included
     - Steady-state pass
   * - 177
     - 31,680 cycles
     - 246
     - 128.8
     - 127.79 to 128.18 cycles

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 30 20

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``workload``
     - Fill at one beat in four cycles to 200 samples past the first window, then one beat in 160
       cycles, below the search rate of a range of 16 groups and three bins. A strong burst
       (amplitude 4) collides with a weak one (amplitude 1) in the first window. The strong
       burst's carrier drifts by 2 Hz over its second and its code clock loses 2 samples, and the
       weak burst's code clock gains 2.5 samples, so the tracker moves the strong burst late at
       segments 6 and 15 and the weak one early at segments 5 and 13. The strong burst starts four
       samples into a buffer word, which puts its late moves on the fifth and sixth sample of a
       word, where the canceller's alignment takes the last samples of the word from beyond the
       move. After both cancellations the threshold falls to the largest magnitude that the
       model leaves in the first window (282, at start 2,159 in bin 20). This start, the
       *probe*, is then selected and tracked. After its report the threshold rises to one above
       the largest magnitude left.
     - Both decoded reports, which the weak one reaches only if the drifting strong burst was
       cancelled. The failed report of the probe with its 250 decisions, bit for bit. Its tracker
       reads 76,800 samples across both cancelled bursts and all four moves, and nearly any
       changed sample turns its loops, so the decisions match only if the buffer after both
       cancellations is the model's. No fourth report, which a residue larger than the model's
       would give. ``FIGURE test_cycles`` over about 32,000 cycles from the probe's report, in
       which the search is never idle (at most 128), ``FIGURE burst_cycles`` from ``burst_max``
       (limits 28,802 and 50,000). Its activity is the power workload.
     - R1, the throughput, S2 (the whole drifting burst), the canceller's alignment at timing
       moves of both signs, R9 (capture and cancellation in every bank)
   * - ``table``
     - An uncorrectable burst (seven bit errors, amplitude 1.8) over a weaker decodable one
       (amplitude 1.2, code clock 2.5 samples slow) in one window of 1,104 starts. ``rpt_ready``
       random, then held low for 6,000 cycles. A threshold change by the ring while the window is
       searched again after the cancellation, and ``run`` falling while the search waits for
       samples. One epoch before the bursts, so that every lookup ends in slot 0.
     - The failed report with the decisions as sent, the decoded report beneath, no second report
       when the failed burst is retried and fails again, the configuration read back after the
       update, ``failed``, ``decoded``, ``live`` and ``passes``.
     - R5 (failed burst suppressed, weaker one decoded), back-pressure, ring update during a
       search
   * - ``retry``
     - A weak burst (amplitude 0.25) and a strong one (amplitude 3.5) that starts 13,000 samples
       later, after the weak one's preamble. The weak one is found first and fails on the message
       bits that the strong one overlaps. The ring then moves ``search_start`` to the strong
       burst, which is decoded and cancelled, and back to the weak one. Three epochs before the
       bursts, so that every lookup ends in slot 2.
     - The failed report of the weak burst, the decoded strong one, and the weak burst decoded
       with ``retry`` set in its old entry 0. ``decoded`` 2, ``failed`` 1.
     - S1, R5 (retry after a cancellation)
   * - ``full``
     - Four bursts in one window and five in a window one burst length later, with amplitudes
       from 1.5 down to 0.9 and no cancellation. The search falls back from capture by at most
       about 120,000 samples, and the feed resumes 20,000 cycles after the fourth report, once
       the first window's last search has ended, so no window is skipped or given up. Seven
       epochs before the bursts, so that every lookup ends in slot 6. The fourth burst's code
       clock is 10 samples slow, which takes the tracker's offset to its limit of 7, and it fails.
     - Eight reports in order of magnitude, the fourth failed with the tracker's decisions,
       ``table_full`` = 1 for the ninth burst, ``live`` = FF, ``passes``.
     - R5 (ninth burst)
   * - ``overrun``
     - One beat in four cycles with windows of 128 groups, about ten times the search rate, while
       four windows are searched. The feed stops with the committed count exactly 131,072 past
       the fourth window's first start, so that window is not given up. ``run`` falls in it and
       rises again with ``search_start`` at the first window: three windows lie beyond the limit
       and are skipped, and the fourth, exactly at it, is searched again. ``run`` falls in it.
       Every sample is zero and the threshold is 1, so that any disturbance of the search or of
       the read data gives a peak.
     - ``skipped`` = 3 and ``passes`` = 640, exactly, and no report.
     - R3
   * - ``wrap``
     - A burst at sample 67,592, the first start of its window, with epochs at samples 0 and
       67,656. ``run`` rises when the window trails capture by 122,000 samples. The feed stops
       before the selection, so that the window is searched and the burst selected with the
       committed count exactly 131,072 samples past its start, the largest distance at which
       neither is given up. The epoch at 0 then lies 2,056 samples before the oldest buffered
       sample and is kept only because the next stamp lies after that sample. The feed then
       resumes at the full rate through the cancellation until capture has overwritten the
       burst's first word and passed the second stamp by 196,608, and seven more epochs follow.
       ``rpt_ready`` random.
     - The report with ``epoch_seq`` 0 and ``offset`` 67,592, the cancellation (``burst_max``),
       ``cancel_skipped`` = 0, ``live`` cleared by expiry, ``epoch_lost`` clear, since the seven
       epochs fill the eight slots only if the first was dropped by age.
     - R4
   * - ``epochs``
     - Epochs at samples 0 and 14,000, two epochs with no beat between them followed by an epoch
       with a beat in the same cycle (all three stamped 131,076), and four more three cycles
       apart, the last of them a ninth epoch while all eight are needed. The second epoch lies
       late enough that capture never drops the first by age. Bursts straddle the epoch at
       14,000, start exactly at its stamp, and start 2 and 6 samples after the three equal
       stamps, in the third 65,536-sample turn of the sample count. The four bursts have carrier
       phases of 0, 45, 90 and 180 degrees and no frequency offset, so these phases reach the
       lanes. ``search_start`` moves with ``run``.
     - ``epoch_seq`` and ``offset`` of the four reports, ``epochs``, ``epoch_seen``,
       ``epoch_lost``.
     - R6, S3, R2
   * - ``resets``
     - A burst is found, decoded and offered while ``rpt_ready`` is held low, and ``rst_n`` alone
       falls for 24 cycles 4,000 cycles after the offer, in the middle of the cancellation, with
       beats, an epoch and ``mbist_start`` driven while it is low, and a beat in the first cycle
       after it. Two ring resets during update handshakes (``UPDATE_ABORT``, ``UPDATE_KEPT``).
       ``ring_rst_n`` alone in mid-traffic and in the middle of a shift sequence, with shift,
       update and capture driven while it is low, and a shift in the first ring cycle after it.
       Then the self-test with traffic, a second start during the test, and traffic after it.
       ``rpt_ready`` is high in one cycle of three.
     - No report after the reset, ``committed``, ``epochs`` and every counter after the reset and
       after the test (a lost first beat changes ``committed``), the configuration read back
       after each handshake reset, the 32 bytes shifted in after the ring reset read back in
       order, the configuration kept through the ring reset, ``mbist_done``, ``mbist_fail`` and
       the length of the test against the plan's.
     - Each reset alone, no transfer in reset, R9 (self-test)
   * - ``restart``
     - Three epochs, then a burst (amplitude 1.5) at start 2,001, found in a window of 1,104
       starts. Beats go on at the full rate, and ``rst_n`` alone falls for 24 cycles after sample
       101,000, while the burst is tracked, with beats, an epoch and ``mbist_start`` driven while
       it is low. Then a fresh stream from sample 0 with a beat in the first cycle after the
       reset, a status capture 40 cycles after the reset (the ring refuses captures on its first
       edges), the configuration written again, one epoch at sample 1,000, and another burst at
       start 3,001, which is found, decoded and cancelled.
     - The configuration in use back at its reset values after the reset, no report of the first
       burst, the second burst's report with entry 0, ``epoch_seq`` 0 and offset 2,001,
       ``burst_max`` within its limits, and every final counter (``passes`` 184, ``decoded`` 1,
       ``live`` 01, ``committed`` 81,104, ``epochs`` 1).
     - A ``clk`` reset while the tracker and its buffer stream are in a run, no transfer in reset
   * - ``behind``
     - A clean burst (amplitude 3.5) in bin 10 at start 14,625, in noise of 0.4 LSB, and a window of
       3,120 starts from 12,608 in bins 9 to 11 (99,840 cycles of search) with the threshold at
       0.6 of the burst's magnitude. The feed runs at the full rate to 137,608 samples before
       ``run`` rises and on to 250,000. ``run`` falls in the fourth window searched. Searched to
       its end, the first window's peak is the burst, whose first words capture has by then
       overwritten.
     - No report, ``skipped`` = 4 (the first window given up about 6,000 cycles into its search
       and each later one about 3,000, once the committed count passes its first start by
       131,072), ``failed``, ``live`` and the committed count. ``passes`` is not checked.
     - Windows and peaks given up while capture passes them
   * - ``refused``
     - Three ``clk`` resets with traffic, each with ring sequences while ``rst_n`` is low
       (``RESET_UPDATE``, ``RESET_CAPTURE``, ``RESET_SHIFT``), and a beat in the first cycle after
       the last.
     - The chain read back whole after shifts that follow a refused update and a refused
       capture, the reset configuration and a zero status captured after the reset, an update on
       the second edge after ``rst_n`` rises refused, an update and a capture on the fourth edge
       taken, the configuration and ``committed`` at the end.
     - Ring controls in a ``clk`` reset, an access in the first ring cycle after it
   * - ``recent`` (count testbench)
     - Three runs from sample counts set after a reset: 983,040,000 (past 2^24), 2,147,549,184
       (past 2^31) and 2^31 + 2^24. In each, ``search_start`` first names a start 2^22 ahead of
       the count, which the search waits for, and after the feed of one burst (amplitude 1.5 at
       2,001 samples from the set count) ``run`` falls and rises with the low 24 bits of the
       start before the burst.
     - The three reports (``no_epoch``, so ``offset`` is the burst's 32-bit start), and a whole
       status 80,000 cycles after each restart: ``passes`` 184, ``skipped`` 0, ``decoded`` 1,
       ``live`` 01 and the 32-bit committed count.
     - ``search_start`` within 2^23 of the committed count, 32-bit counts
   * - ``wrapped`` (count testbench)
     - A count set after a reset to 2^32 - 65,536, the largest count in ring word 0, so that the
       count wraps 65,536 samples into the feed. A window of 1,104 starts from 64 samples before
       the wrap, which the search waits for, and a burst (amplitude 1.5) at count 1.
     - The report (``no_epoch``, ``offset`` 1), ``burst_max`` within its limits, and a whole status
       80,000 cycles after the feed: ``passes`` 184, ``decoded`` 1, ``live`` 01 and the committed
       count 78,040.
     - Search and tracking across the wrap of the sample count
   * - ``wrapped_cancel`` (count testbench)
     - The count, window and feed of ``wrapped``, with a strong burst (amplitude 4.0) at count 1
       and a masked burst (amplitude 0.5) under it at count 518. The threshold of 200 lies below
       the strong burst's uncancelled side peaks and above its residue.
     - Both reports (``offset`` 1 and 518), ``burst_max``, and a whole status 60,000 cycles after
       the second: ``passes`` 276, ``decoded`` 2, ``failed`` 0, ``live`` 03 and the committed
       count 78,040.
     - Cancellation read and write-back across the wrap of the sample count

R9's three paths are covered as follows. Capture and the tracker read every bank in every run
with a burst (9,602 words), the canceller writes every bank in ``workload``, ``table``, ``retry``
and ``wrap``, and the search then reads the result, and the self-test writes and reads every word
of every bank. In ``retry`` the weak burst decodes only if the strong one was subtracted in every
bank, strip N's included.

The runs are ``+test=workload``, ``+test=table +seed=3``, ``+test=retry +seed=11``, ``+test=full``,
``+test=overrun``, ``+test=wrap +seed=5``, ``+test=epochs``, ``+test=resets +seed=7``,
``+test=restart``, ``+test=behind`` and ``+test=refused``, and ``+test=recent``,
``+test=wrapped`` and ``+test=wrapped_cancel`` under the count testbench.

A copy of the RTL whose canceller alone turned a count into a ring word as (count div 8) mod
24,576 passed ``recent`` and ``wrapped`` and failed ``wrapped_cancel``. In place of the masked
burst, three off-burst peaks were selected and reported as failed (offsets 758, 506 and 884), and
the status held ``decoded`` 1. Release 1.5's RTL failed it with no report by the watchdog.

In ``restart`` the reset meets the tracker in its run state with its buffer stream in the middle of
a run (4,636 of the burst's 9,602 words issued), as a copy of the testbench that printed these
registers showed, and the model puts it in the middle of the tracking at every corner. Two copies
of the RTL, one with the tracker's ``state`` and one with the tracker stream's ``run_valid`` left
out of the reset, passed the eight other runs and failed ``restart``. The first reported ``watchdog
after 341598 cycles, 0 of 1 reports``, the second a failed report in place of the decoded one, and
``decoded`` 0, ``failed`` 1 and ``burst_max`` 0 in the final status.

``restart`` also passed on the synthesized netlist and on both final netlists of the last sign-off,
from a start of all ones and from three random starts, in 12 to 16 s and 19 to 21 s of CPU time a
run.

Run lengths
~~~~~~~~~~~

Sign-off repeats the runs for every mutant and netlist, so the eleven runs are kept below 40 s of
Verilator time together. The cycle counts are the figures to watch, since the time grows with the
load of the machine. The times below are from the sign-off bench check on the RTL with the rules
for windows given up, ``search_start`` near the committed count and ring controls refused in a
``clk`` reset, which runs four at a time, at a load average of 11 to 15 on the 15 cores, where it
noted 27.5 s in all. A second check at a load of about 7 noted 29.3 s. ``recent``, ``wrapped`` and ``wrapped_cancel`` run in ``make count-check``, which took 13 to 17 s
for the three in the simulator; ``recent`` took 4.7 s of Verilator CPU time alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Checks
     - Verilator CPU time
   * - ``workload``
     - 232,530
     - 46
     - 2.3 s
   * - ``table``
     - 220,778
     - 50
     - 2.6 s
   * - ``retry``
     - 223,246
     - 45
     - 2.5 s
   * - ``full``
     - 402,238
     - 69
     - 4.0 s
   * - ``overrun``
     - 175,814
     - 29
     - 2.1 s
   * - ``wrap``
     - 343,206
     - 35
     - 2.8 s
   * - ``epochs``
     - 273,002
     - 49
     - 2.9 s
   * - ``resets``
     - 393,707
     - 162
     - 3.8 s
   * - ``restart``
     - 242,346
     - 45
     - 2.0 s
   * - ``behind``
     - 290,202
     - 25
     - 2.5 s
   * - ``refused``
     - 13,118
     - 221
     - 0.1 s
   * - All
     - 2,810,187
     - 776
     - 27.5 s
   * - ``recent`` (count testbench)
     - 486,578
     - 135
     - 4.7 s
   * - ``wrapped`` (count testbench)
     - 227,778
     - 65
     - not measured
   * - ``wrapped_cancel`` (count testbench)
     - 280,178
     - 70
     - not measured

The self-test takes about 245,800 of the cycles of ``resets``, and the probe adds 22,600 to
``workload``. Before the ring was taken from ``clk`` the runs took 2,149,556 cycles, all with the
ring at 40 ns, and 49 s in a measurement at a load of about 20. Taking the ring from ``clk`` saves
about a tenth of the time a cycle, and ``workload`` now ends 73,000 cycles sooner, because the
search has fewer windows left to catch up on once the feed stops.

Each check of the testbench was seen to fail once. Wrong expectations in copies of a case gave a
report header, a codeword beat, an unexpected report, a final status byte and a mid-run
configuration byte as mismatches, and for the newer runs the ``retry`` bit of a report header,
``table_full`` in ``full``, and the configuration read back after ``UPDATE_ABORT`` and
``UPDATE_KEPT``. A copy of the testbench that delays the early ring reset by 12 ns reported the
clock edge before it and the update that then took effect. A playback model of the ports with
injected faults gave a beat changed while not taken, ``cfg_out`` not zero in ring reset,
``rpt_valid`` high in reset, a self-test failure, a self-test of 1,001 cycles, ``mbist_done``
falling without a start, a case without checks, and the limits of ``test_cycles`` and
``burst_max`` tightened below the measured values. A copy of the RTL with one idle cycle in every
pass gave 128.77 to 129.07 cycles, ``FIGURE test_cycles 129`` and a failed ``workload``. Unknown
values cannot appear in Verilator, so that check acts only in a four-state simulator.

The newer checks were seen to fail on copies of the RTL made for the purpose. With the late-move
compare of ``bdu_cancel_align.sv`` taking a wrong place bit for the last sample of a word, the
probe's report differed in beat 4 (the decisions of bits 242 to 299, after the strong burst's second
move). With each segment taking the next segment's phase increment, the probe's decisions differed
in beats 1 to 4, and a fourth report followed from a residue above the threshold. With the last
operation of the self-test dropped, ``resets`` reported ``self-test took 245778 cycles, at least
245779 expected``. With the idle state of ``bdu_mbist.sv`` loading ``mbist_fail`` inverted, as
mutant ``bdu_mbist.sv:82`` does (set by a start, toggled in every other idle cycle), every run
reported ``mbist_fail high while mbist_done is low`` from cycle 28 or 30, just after the reset.
With a start setting ``mbist_fail`` instead of clearing it, ``resets`` reported the same from
cycle 136,769, just after its self-test started. The testbench without this check passed both
copies, and with it the RTL passes every run. A case file with a line of letters, an empty line or
two words on one line stopped the run with ``unreadable line``.

``behind``, ``refused`` and ``recent`` fail on the RTL of release 1.4, which lacked these rules.
``behind`` reported ``unexpected report 0, header 872a000000003921`` (failed, bin 10, offset
14,625, decided from overwritten samples) and ``skipped`` 0. ``refused`` read the first set
from the chain after the reset, since the update made in the reset was carried out after it and
the ring ignored the shifts until then. ``recent`` read ``skipped`` 65,535 and no pass from
983,040,000, ``skipped`` 40,052 and no pass from 2,147,549,184, and neither from 2^31 + 2^24, and
ended on its watchdog with no report.

Self-test fault check
---------------------

``bdu_tb`` sees the banks only through the ports, and sign-off lets no bench reach into the
design, so it checks the self-test's final ``r0`` only by the length of the test, which a test
without that operation misses by 12 cycles. ``make mbist-fault-check`` checks the operation by its
effect. It runs the RTL in the simulator with ``scripts/mbist_fault.sv`` as the top and our own
model of the SRAM macro, ``scripts/sram_fault_model.sv``, in place of the kit's. The model has the
macro's name and ports, and writes, reads and writes through as the operation table of the
macro's datasheet gives them. The testbench sets the fault and reads the model's counts by
hierarchical name. Each of the two settings is a run of its own.

- ``+fault=none``: every bank is fault-free.
- ``+fault=coupling``: in bank 5, a write that takes bit 0 of any row below 2047 from 1 to 0 also
  sets bit 0 of row 2047. The descending ``r1 w0`` element reads row 2047 before it writes the rows
  below, so only the final ``r0`` reads that row after the last write of 0 below it.

``mbist_fault`` resets the block, starts the self-test with ``mbist_start``, waits at most 300,000
cycles for ``mbist_done`` and expects ``mbist_fail`` low without the fault and high with it. A run
also fails when bank 5's model saw fewer than 2,048 reads or writes, or when the fault never acted.
It ends with ``mbist fault check passed`` only when every check holds, and the target fails unless
both runs end so. CI and ``make signoff`` run it. Both runs take 4 to 5 s together with four
threads, at a load of 11 to 15.

``MBIST_RTL`` names a copy of the self-test to run in place of ``rtl/bdu_mbist.sv``. A copy that
ends the last element at row 2046, and so drops the final ``r0``, gave the results below.

.. list-table::
   :header-rows: 1

   * - Self-test
     - Fault
     - Cycles
     - Bank 5 reads
     - Coupled writes
     - ``mbist_fail``
     - Result
   * - RTL
     - none
     - 245,779
     - 10,240
     - 0
     - 0
     - pass
   * - RTL
     - coupling
     - 245,779
     - 10,240
     - 4,094
     - 1
     - pass
   * - Last operation dropped
     - none
     - 245,767
     - 10,239
     - 0
     - 0
     - pass
   * - Last operation dropped
     - coupling
     - 245,767
     - 10,239
     - 4,094
     - 0
     - fail

The fault acts 2,047 times in each ``r1 w0`` element. A copy of the self-test that sets
``mbist_fail`` at the end of every test failed the fault-free run. Copies of the model in which the
fault never acts, or which counts no reads, stopped the faulty run with ``the coupling fault never
acted`` and ``the bank 5 model saw too few accesses``.

Decisions on the specification
------------------------------

- The first cycle after a reset is taken as the clock period that begins at the second rising
  edge after the reset input rises, so the first beat is sampled at the third edge. The ring is
  treated the same way.
- A window searched again after a burst is a turn like any other and can be skipped.
- When ``run`` falls during a burst, the burst completes and the window is not searched again.
- ``cancel_skipped`` counts only decoded bursts with ``cancel_en`` set.
- The sequence numbers of epochs restart at 0 after the self-test, as after a reset.
- ``burst_max`` is checked against its limits but not for an exact value, because the
  specification leaves the hand-over latencies open.
- ``test_cycles`` is the spacing of the passes within one window. The cycles between windows are
  not part of it, and are only held below 131 a pass.
- Configuration positions read back the values written, also for ``groups`` above its clipping
  value.
- A ring reset during an update handshake is tested only at times where the outcome does not
  depend on the synchronizers: before any ``clk`` edge has sampled the request, and after the
  ``clk`` domain has taken the update.
- A failed burst is retried only when the search reaches its window again. In ``retry`` software
  moves ``search_start`` back to it, since the search does not return to an earlier window.
- Update and capture after a ``clk`` reset are tested on the second rising edge of ``ring_clk``
  after ``rst_n`` rises, which refuses them, and on the fourth, which takes them. The third may do
  either and is not tested.
- A window given up in mid-search leaves ``passes`` unchecked, because the passes loaded before it
  depend on the buffer's latency.

Not covered by the runs
-----------------------

- ``cancel_skipped`` above zero. A peak is taken at most 131,072 samples behind the committed
  count and decided about 20,000 cycles later, so at most about 152,000 behind, short of the
  cancellation limit of 180,224. ``wrap`` cancels a burst taken at 131,072.
- A peak given up at the take while its window is not. The take comes a few cycles after the
  offer, and the model lets the window's own limit cover it.
- The self-test started during a cancellation, and a burst found in samples captured before a
  reset or a self-test. Both need a second filled buffer, about 80,000 cycles each.
- The ring reset during an update handshake between the first ``clk`` edge after the request and
  the ``clk`` domain taking the update, where the outcome depends on the synchronizers.
- A ``clk`` reset that falls while an update or capture handshake is in flight.
- Sample counts that wrap past 2^32.
- Saturation of the tracker's frequency and amplitude registers, which the 4-bit samples cannot
  reach in a burst that the search finds.
- The canceller's alignment at timing moves other than the four of ``workload``, which fall on
  four of the sixteen pairs of direction and place in a word.
- A ninth epoch that overwrites the hit epoch while a lookup scans, which the plan allows to
  return the dropped epoch. The lookup starts in the cycle after the take, which the ports do not
  show and the model leaves open, so no case can place the epoch in those eight cycles.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and replaces one that a
proof shows to change no output. The draw follows the text of the RTL. On release 1.6's RTL, with
the runs above, it caught 30 of the 30 (at least 26 needed) and 18 of the 20 (at least 14), two of
each draw replaced as proved equal (run 034, both levels), as on release 1.5's RTL (run 031). On
release 1.4's RTL it caught 30 of 30 and 17 of 20, in 13 minutes with four cores. The first whole
sign-off had caught 21 of the 30, the runs before the probe of ``workload`` and the length check of
the self-test 27 and 15, and the runs before the check of ``mbist_fail`` while ``mbist_done`` is low
29 and 17. The newer cases and checks were made for the survivors: the epochs of ``table``,
``retry`` and ``full`` put the reference epoch in slots 0, 2 and 6, ``overrun`` turns any change of
the read data into a peak, the threshold after the cancellations of ``workload`` catches a wrong
subtrahend or write-back, ``epochs`` tracks bursts beyond 131,072 samples, the probe of ``workload``
catches the late-move compare (``bdu_cancel_align.sv:56``) and a segment taking the next segment's
phase increment (``bdu_cancel.sv:280``), the length of the self-test catches its dropped last
operation (``bdu_mbist.sv:103``), and the check of ``mbist_fail`` catches it inverted in the idle
state (``bdu_mbist.sv:82``), in every run from the first cycles after the reset.

The survivors are in control logic: ``bdu_acq.sv:924`` and ``bdu_cancel.sv:216`` in the draws of
runs 031 and 034, and ``bdu_seq.sv:456``, which that draw does not hold, in the draws of release 1.4's RTL
(where the first was ``bdu_acq.sv:890``). By the reasoning below each is equal at the ports in
functional operation, with ``scan_en`` and ``test_mode`` low, so no test can catch it. Sign-off's
proof runs out of time on the whole block, so we also ran the equivalence check of the one unit
against a synthesized copy of the mutated unit where it served. For ``bdu_cancel`` that check was
seen to fail on a copy made for the purpose.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why it is equal
   * - ``bdu_acq.sv:924`` (``:890`` in release 1.4's RTL)
     - ``shift_lane`` never reset
     - ``shifting`` rises only with ``scan_load``, which clears ``shift_lane`` in the same cycle,
       and ``shift_lane`` reaches an output only through ``magnitude_lane`` while
       ``magnitude_valid``, the delayed ``shifting``, is high. With the test enable high, the
       clock gate of ``best_start`` opens in every cycle and ``best_start`` takes ``base -
       magnitude_lane``, so the change shows at ``peak_start``. The equivalence check of
       ``bdu_acq`` reported a difference at ``peak_start`` with the test enable free. With the
       test enable held low it ended without an answer after 663 s, having found neither a
       relation between the registers nor a run in which the two differ. A property-directed
       proof of the two versions with Yosys and ABC, from a start of zeros, was still undecided
       after 900 s.
   * - ``bdu_cancel.sv:216``
     - ``prev_delta`` loaded in every setup cycle but the fourth
     - At the compare ``prev_delta`` still holds the previous segment's offset, except in segment
       0, where it holds the last offset of the burst cancelled before. The flags of that compare
       are never used, because the start of a run clears the move flags of segment 0. The
       equivalence check of ``bdu_cancel`` from a reset proved the mutated unit equal in
       3 minutes, and found a copy that never loads ``prev_delta`` different in 21 s.
   * - ``bdu_seq.sv:456``
     - ``look_valid`` raised in ``TAKE`` also when no entry is free
     - A burst that finds the table full then starts a lookup that nothing waits for.
       ``look_wait`` stays low, so its result is never latched. The lookup has ended and
       ``look_ready`` is high again 11 cycles after the take, and the next take comes 14 cycles
       after it at the earliest (resume, a new peak and the ten select cycles), so the next lookup
       is neither delayed nor changed. We did not run a proof of it. This list used to give the
       change as ``look_valid`` held high in every cycle, which is not what the mutant does.

``bdu_stream.sv:100`` (the tracker stream's ``next_words`` not reset) is equal at the ports.
``next_words`` is read only through ``next_wants``, ``start`` and ``run_left``, and each of them
waits for ``next_valid``, which the reset clears and which is set only together with a write of
``next_words``. In a copy of the RTL with this mutant, ``next_words`` kept the value 9,602 through
the reset of ``restart``, and all nine runs passed, ``restart`` included. No test can catch it,
so sign-off replaces it only when its proof ends in time, and ``make mutant-proof`` settles it on
its own unit (below).

The checks before and after these changes compare as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - All modules
     - Control logic
     - Survivors
   * - Before the probe and the length check (run 012, CI)
     - 27 of 30
     - 15 of 20
     - ``bdu_stream.sv:100``, ``bdu_mbist.sv:82``, ``bdu_cancel_align.sv:56``, ``bdu_acq.sv:890``,
       ``bdu_cancel.sv:216``, ``bdu_cancel.sv:280``, ``bdu_mbist.sv:103``, ``bdu_seq.sv:456``
   * - After them, two checks at a load of 13 to 25
     - 28 of 30
     - 17 of 20
     - ``bdu_stream.sv:100``, ``bdu_mbist.sv:82``, ``bdu_acq.sv:890``, ``bdu_cancel.sv:216``,
       ``bdu_seq.sv:456``
   * - Before the check of ``mbist_fail`` (runs 020 and 022, and our check at a load of 5 to 15)
     - 29 of 30
     - 17 of 20
     - ``bdu_mbist.sv:82``, ``bdu_acq.sv:890``, ``bdu_cancel.sv:216``, ``bdu_seq.sv:456``
   * - With it, at a load of 10 to 17
     - 30 of 30
     - 17 of 20
     - ``bdu_acq.sv:890``, ``bdu_cancel.sv:216``, ``bdu_seq.sv:456``
   * - Our check of ``bdu_narrow`` without ``restart`` (load 5 to 9, 866 s) and of ``bdu`` with
       it (load 6 to 13, 986 s)
     - 30 of 30
     - 17 of 20
     - ``bdu_acq.sv:890``, ``bdu_cancel.sv:216``, ``bdu_seq.sv:456``
   * - Release 1.5's RTL with ``behind`` and ``refused``, both levels of run 031 (a new draw)
     - 30 of 30
     - 18 of 20
     - ``bdu_acq.sv:924``, ``bdu_cancel.sv:216``
   * - Release 1.6's RTL, both levels of run 034
     - 30 of 30
     - 18 of 20
     - ``bdu_acq.sv:924``, ``bdu_cancel.sv:216``

The draw follows the text of the RTL, so the mutants judged change only when one is replaced. A
mutant that no run catches is judged by a proof whose limit is a fixed CPU time, 20 s for the
first method and 27 s for the second. These limits were the same at patience 4 and 8, so patience
does not reach them, and the cores given to the check change only the load. CPU time on this
machine grows with its load, and the bench's ``full`` run took 5.4 to 6.8 s alone against 11 to
13 s inside the mutant check at a load of about 20. The proof for ``bdu_stream.sv:100`` lies near
its limit. Of the eight mutant checks whose logs we had before these two, two decided it and
went on to replacements, and six left it a survivor, so the count can differ by that one mutant,
which passes the bars either way. Our two checks gave the same verdict for each of the 54 mutants
judged, but for ``bdu_mbist.sv:82``, which the new check catches.

Proof of ``bdu_stream.sv:100``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant's verdict comes from one CPU-limited query, not from the runs. The first method (``dsat``
after ``&lcorr``, 20 s) never proves it: seven of the kept checks logged it satisfiable, and one of
them and ours were stopped at the limit. The runs then all pass, whatever the load, because
Verilator plays each one from the same start and seed. The second method asks ``pdr`` whether the
difference dies within the registers one step from the mutant, with 27 s of CPU time for the whole
ABC process. Every check that we have the log of proved it with the same invariant, 285 clauses at
frame 27, and the same log apart from the times, so only the time of the query varies. If it is
stopped, wider queries follow, and then ``dprove`` with 20 s, which we ran alone on the same model
and which was stopped at its limit without an answer. The mutant is then a survivor and is not
replaced, which takes 30 of 30 down to 29 of 30 (96.7%). The two levels of one sign-off run side by
side, each with its own check, so one of them can lose the query and the other keep it.

.. list-table::
   :header-rows: 1

   * - Check or measurement
     - Load
     - ``pdr`` time
     - ABC process CPU time
     - Verdict
   * - Runs 023, 024 and 025, both levels side by side (mutant check 1,931 to 2,673 s)
     - two sign-offs
     - 13.4 to 17.5 s
     - not logged
     - replaced, all six
   * - Two other checks of ``bdu`` kept on this machine (CI among them)
     - not logged
     - 14.1 and 16.2 s
     - not logged
     - replaced
   * - Our check of ``bdu_narrow``, ``-j 4``, 866 s
     - 5 to 9
     - 18.1 s
     - 20.7 s
     - replaced
   * - Our check of ``bdu`` with ``restart``, ``-j 4``, 986 s
     - 6 to 13
     - 15.5 s
     - 18.3 s
     - replaced
   * - The query alone on the model of our ``bdu_narrow`` check, twice
     - about 2
     - 17.2 and 20.0 s
     - 21.4 and 24.4 s
     -
   * - Four copies of the query at once, twice
     - 4 to 6
     - 17.0 to 21.4 s
     - 20.7 to 25.9 s
     -

The query used 68 to 96% of its limit in our measurements, at loads of 2 to 13, so a rise of 4 to
48% in its CPU time takes it past the limit. The bench's ``full`` run took about twice its CPU time
at a load of about 20 (above). We have no log of a check that left the mutant a survivor, so the
stopped query itself was not seen. The runs pass with the mutant whatever the load, so its outcome
does not depend on the scheduling of the runs, and it can survive only by a proof time-out under
load.

``make mutant-proof`` proves the mutant equal on the tracker stream's unit (``bdu_stream`` with
``SLOT`` = 6). It makes a copy of ``bdu_stream.sv`` without the reset of ``next_words`` and compares
the copy's netlist with the RTL after a reset of two ``clk`` ticks. A register that the copy leaves
out of the reset may then hold any value, which takes in the state after a reset in mid-run. The
check proved the copy equal in 1.5 s (2.4 s of CPU time). A second copy that also leaves
``next_valid`` out of the reset was found to differ at ``message_valid`` in the first frame after
the reset, in 0.7 s, and the target fails unless both verdicts are as expected. The settings of the
check, and why each is needed, are in tools/README.rst.

Sign-off plays each run from a start of all ones before it falls back to zeros, so that a lost reset
shows. On the RTL every run fails that start in its first cycles (``report or self-test output
active in reset`` and ``cfg_out is ff in ring reset``), because Verilator acts on the asynchronous
reset only at the first clock edge and the testbench checks the outputs at that edge. The mutant
check therefore plays the runs from zeros, and a register left out of a reset to zero differs only
after a reset in mid-run, as in ``resets`` and ``restart``. The netlists pass from all ones, because
sign-off's flattened netlist gives every register a power-on event on which the reset acts at once.

A first build of the new ``workload``, with the strong burst at 2,010, left
``bdu_cancel_align.sv:56`` alive. That compare goes wrong only for the last sample of a word when
a late move falls on its sixth sample, so the burst now starts at 2,012.

Findings from the model
-----------------------

- The I code from seed ``23'h000001`` is biased for about its first 400 chips (mean 0.80 over
  chips 0 to 127, 0.55 over 128 to 255, 0.23 over 256 to 383). Tests at ``q`` below about 1,000
  correlate a nearly constant sequence, so a burst whose own first 1,000 samples lie in the 256
  samples of such a test gives 40 to 60% of its peak at starts far outside the suppression of two
  samples. With small ``groups`` every test is of this kind. The cases place every burst more
  than 1,000 starts before the end of its window for this reason.
- Overlapping bursts of equal amplitude leave a largest off-burst magnitude of about
  ``5 / sqrt(K - 1)`` times below the peak for ``K`` bursts in the 256 samples of a test.
