BDU plan and specification
==========================

The BDU is the burst decoder of one satellite downlink of a 406 MHz search-and-rescue ground
station. It captures 4-bit I/Q samples from the channelizer into a 2.56 s ring buffer of twelve
2048x64 SRAMs, searches the newest complete second for beacon preambles with a bank of correlator
lanes, tracks and decodes the strongest burst, subtracts it from the buffer, and searches again.
It is built in IHP SG13G2 for 90 MHz at the slow corner. The ports and registers are specified in
the interface note (doc/interface.rst). This document specifies the signal, the algorithms, the
units and their interfaces, and derives the floorplan and clocking.

Signal
------

Beacons send offset-QPSK at 38.4 kchip/s on each rail, and the channelizer delivers two samples a
chip, 76,800 samples a second. A burst lasts one second: 300 bits of 256 samples, of which bits 0 to
49 are the unmodulated preamble (all zero) and bits 50 to 299 carry the BCH codeword ``c[0]`` to
``c[249]``.

- Chips come from two 23-stage Fibonacci shift registers with the polynomial x^23 + x^18 + 1. A
  register ``s[22:0]`` steps to ``{s[21:0], s[22] ^ s[17]}``, and its chip is ``s[22]``. Chip ``k``
  of a rail is the chip after ``k`` steps from the seed. The I seed is ``23'h000001`` and the Q seed
  ``23'h5A5A5A``. A chip bit of 0 is +1 and a 1 is -1.
- Burst sample ``m`` (0 to 76,799) carries I chip ``m div 2`` and Q chip ``((m + 1) div 2) mod
  38,400``, so the Q rail leads by half a chip.
- Each chip ``k`` is multiplied by the data bit ``k div 128`` of its rail (0 gives +1, 1 gives -1).
- A burst of amplitude ``A``, carrier phase ``phi`` and frequency offset ``f`` adds
  ``A exp(j(phi + 2 pi f m / 76,800)) d (cI + j cQ)`` to sample ``m``. Samples are rounded to 4-bit
  two's complement and saturate at -8 and 7.

Frequency bin ``k`` (0 to 39) is centred on ``(k - 20) x 150`` Hz. With a 16-bit phase per sample,
its phase step is ``(k - 20) x 128``.

The BCH(250,202) code is the binary BCH code of length 255 over GF(2^8), with the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1, corrects six errors, and is shortened by five. Its generator
is the product of the minimal polynomials of alpha, alpha^3, alpha^5, alpha^7, alpha^9 and
alpha^11 (degree 48). The code is systematic. Bits ``c[0]`` to ``c[201]`` are the message, ``c[202]``
to ``c[249]`` the parity, and ``c[i]`` is the coefficient of x^(249 - i).

Capture
-------

A beat is accepted in every cycle with ``smp_valid`` high and ``clear`` low. A counter of accepted
beats gives the sample count, and its low bit tells the first beat of a word from the second. The
first beat is held in a 32-bit register, and the second completes the word (first beat in bits 31:0).

The words wait in a queue of two registers. The head is the output register itself, so
``cap_data``, ``cap_addr`` and ``cap_valid`` come straight from flops. A word that completes while the
head waits goes to the spare register. ``cap_addr`` is a 15-bit counter that starts at 0 after reset
or clear, steps when the buffer takes a word and wraps after 24,575. ``committed`` steps by eight in
the same cycle and wraps after 2^32 - 8. 2^29 words are 8,192 modulo 24,576, so once the count has
wrapped ``cap_addr`` no longer follows from ``committed`` alone, and the buffer places a client's
run by its distance behind the pair (section Sample buffer). With beats at least four cycles apart a word completes at most every eight cycles,
so the queue overflows only if the buffer leaves a word waiting for more than about 16 cycles.

Epoch FIFO
~~~~~~~~~~

Epoch ``n`` is written to slot ``n mod 8`` with the sample count before its cycle as its stamp, so
the sequence number of a slot follows from the 16-bit epoch count and is not stored. ``epochs`` is
the low byte of that count. A valid bit per slot and a head pointer mark the kept epochs.

- Every cycle we test the epoch after the oldest. Once ``committed - stamp``, taken as a signed
  32-bit difference, is at least 196,608, the oldest is dropped. The test is registered, so the drop
  lands one cycle later, and the next test waits one cycle for it. A lookup cannot see the delay,
  because a dropped epoch is never the last one at or before a burst that is still in the buffer.
- An epoch that finds all eight slots full overwrites the oldest. If the oldest was not due to go
  (neither by the registered test nor by the test of the same cycle), ``epoch_lost`` is set and stays
  set until reset or clear.
- The signed difference gives the rule "no drop while the committed count is below 196,608" by
  itself. It holds for any count that the table can meet, because the test runs every cycle from the
  moment an epoch becomes the second oldest.

Lookup
~~~~~~

``look_ready`` is a register, low in reset and during a scan. A lookup taken in cycle ``a`` visits
the eight slots from the oldest on in cycles ``a+1`` to ``a+8``. A slot hits when it is valid and
``look_sample - stamp`` is not negative (signed), and the last hit sets ``look_found``, ``look_seq``
and ``look_stamp``. ``look_done`` is high in cycle ``a+9``, and the results hold until the next
lookup. An epoch that arrives during the scan has a stamp after every buffered sample, so it never
hits. If a ninth epoch overwrites the hit epoch while the scan runs, the dropped epoch can still be
returned.

Sample buffer
-------------

Twelve single-port macros hold 24,576 words of eight samples. Word ``w`` is in bank ``w mod 12`` at
row ``w div 12``. Sample ``j`` of a word (0 to 7) is in bits ``8j+7:8j``, I in the low nibble.

A client names a run's first word by ``f``, the low 15 bits of its word count (sample count div 8).
When a stream accepts the run it takes ring word ``(cap_addr - d) mod 24,576``, with
``d = (cap_words - f) mod 2^15`` the word's distance behind capture's next word and ``cap_words``
the low 15 bits of ``committed div 8`` in the same cycle (``ring_addr``). Every run starts fewer
than 24,576 words behind (ordering rules below), so ``d`` is exact, and the run reads the words
that capture wrote for its counts at every count, across the wrap of the 32-bit count too.

Every bank does one access a cycle. A fixed rotation gives each client its slot. In cycle ``t`` at
the macro pins, slot ``k`` owns bank ``(t + k) mod 12``.

.. list-table::
   :header-rows: 1

   * - Slot
     - Client
     - Access
   * - 0
     - Capture
     - write
   * - 2
     - SRAM self-test
     - read or write
   * - 4
     - Acquisition
     - read
   * - 5
     - Canceller write-back
     - write
   * - 6
     - Tracker
     - read
   * - 8
     - Canceller
     - read

A stream client with one slot reads consecutive words in consecutive cycles and never waits on
another client. A client that cannot take the next word lets its slot pass and waits a whole turn
of 12 cycles.

The canceller reads word ``w`` in cycle ``t`` through slot 8. Its subtrahend word has been sent to
the bank ahead of the read. The read data is registered at the macro at the end of cycle ``t + 1``,
the bank subtracts the subtrahend from it with saturation per sample in cycle ``t + 2``, and the
result is written back in cycle ``t + 3`` through slot 5, which then owns the same bank. The
write-back delay is therefore three cycles.

Ordering rules, each checked by the Murphi models in the model-checking note (doc/model_check.rst):

- A read returns the word as left by every write whose slot came before the read's.
- No write of another client falls between a canceller's read of a word and its write-back. After
  slot 8, a bank is visited by slots 7, 6 and 5, and only slot 6 (a read) is in use, so capture can
  never write a word between its read and its write-back. The tracker's read in that gap returns the
  word before the write-back.
- The search and the tracker read only words that capture has committed. The search trails the
  committed count by at least one burst. A window whose first start lies more than 131,072 samples
  behind it at its turn or in any cycle of its search or offer is given up, and so is a peak whose
  start lies that far behind when the sequencer would take an entry. Tracking therefore starts
  on a burst at most 131,072 samples behind the committed count of a few cycles before, and ends
  within ``burst_cycles`` (29,346 in the testbench, 50,000 at most), while capture, at one sample
  a cycle, needs 65,536 more samples to reach the burst's first word. So capture cannot overwrite
  a burst while it is searched or tracked. The models take this age rule as given; bench run
  ``behind`` tests it.
- The sequencer starts a cancellation only if the burst's first sample lies at most 180,224 samples
  behind the committed count. Capture writes at most a word every eight cycles, so in the 9,602
  cycles of a cancellation it writes at most 9,608 samples and cannot reach the burst.
- Only one cancellation runs at a time, and a burst is cancelled at most once. Two overlapping
  bursts are cancelled one after the other, each against the buffer as the other left it.
- The self-test owns its slot, and every other client is held idle while it runs.

The buffer decides every access three cycles before the macro pins. In that cycle a client's
slot is matched against the bank of its next word. Two registered stages then carry the request
to the banks of channel A, while the link launch and capture registers carry it to strip N, so
every bank sees its requests at the same time and the schedule does not see the link. Each
region keeps its own copy of the schedule counter (``bdu_bank_sched``), a one-hot ring of twelve
that is reset to a fixed phase and never cleared. The bank interface (``bdu_bank``) decodes its
own slot from that ring, registers address, controls and write data at the pins, and registers
the macro output with nothing in front of it.

Latencies
~~~~~~~~~

Cycle ``t`` is the pins cycle of a read.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Stream decides the access
     - ``t - 3``
   * - Read data in the bank's read register
     - ``t + 2`` and ``t + 3``
   * - Canceller subtracts and registers the write-back
     - ``t + 2``
   * - Canceller write-back at the pins (slot 5)
     - ``t + 3``
   * - ``cxl_done`` after the last write-back of a run
     - ``t + 4``
   * - Read word written into the client's queue
     - ``t + 5``
   * - Earliest ``X_rd_valid`` for the word
     - ``t + 6``

A stream issues the first word of a run when its slot reaches the word's bank, at most eleven
cycles after the run starts. A run accepted while another runs starts in the cycle after that
run's last issue, so contiguous runs follow without a gap. A capture word taken by ``cap_ready``
in cycle ``a`` reaches the pins no earlier than ``a + 5`` in channel A and ``a + 11`` in strip
N, and at most eleven cycles later while it waits for slot 0. The committed count therefore
runs ahead of the banks by up to about 25 cycles, which the search and the tracker never see
because they read far behind it.

Queues
~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth (words)
     - Rule
   * - Acquisition read data
     - 8
     - A read is issued only while words issued and not yet taken are fewer than 8.
   * - Tracker read data
     - 16
     - The same rule with 16.
   * - Subtrahends
     - 2
     - A canceller word is read only when its subtrahend heads this queue.
   * - Capture words
     - 2
     - ``cap_ready`` is high while fewer than two words wait. Words are written in order in
       channel A, but a strip N word waits beside the link for its slot, so the next channel A
       word can reach the pins before it.

When a queue lacks credit at the stream's slot, the stream waits a whole turn. With a
consumer that takes a word every four cycles (acquisition) or every two (tracker), we measured
no cycle without data over 40,000 cycles of contiguous runs in the unit bench.

Link across strip M
~~~~~~~~~~~~~~~~~~~

The link is one registered stage each way, 124 wires in all.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Wires
     - Use
   * - Command
     - north
     - 8
     - Messages below. Zero is idle.
   * - Stream issue
     - north
     - 1
     - A stream reads a strip N word. The schedule tells which stream, since slots 4, 6 and 8
       never own strip N banks in the same cycle.
   * - Capture issue
     - north
     - 1
     - Write the capture word held in channel B.
   * - Capture beat valid and beat
     - north
     - 17
     - Five beats for a strip N capture word: the row, then data bits 15:0 to 63:48.
   * - Subtrahend beat
     - north
     - 32
     - Bits 31:0 two cycles and bits 63:32 three cycles after a strip N canceller read is
       decided, so the word is complete at the bank in cycle ``t + 2``.
   * - Acquisition and tracker read beats
     - south
     - 64
     - 32 bits for each stream, bits 31:0 from the read register in ``t + 2`` and bits 63:32
       in ``t + 3``. A stream meets strip N at most every third cycle.
   * - Test mismatch
     - south
     - 1
     - Any strip N bank compared unequal.

Command messages are two bytes in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Type (byte 0, bits 7:5)
     - Byte 0, bits 4:0
     - Byte 1
     - Meaning
   * - 1, 2, 3
     - ``{0, 0, row[10:8]}``
     - ``row[7:0]``
     - Row of the first strip N word of the next acquisition, tracker or canceller run.
   * - 4
     - ``{write, bit, row[10:8]}``
     - ``row[7:0]``
     - Test operation.

Strip N keeps, for each stream, the row of its last strip N word and the row of the next run.
The first stream issue after a row message takes the new row, and later ones add one to the row
when they reach bank 2. The message of a run is sent only after the run before it has issued
its last strip N word, and that run's strip N words wait until two cycles after the message.
When the command link is busy with another stream's message, a run whose first strip N word
follows within three cycles of the previous run's last one can lose a turn. Runs of a few words
are the only ones affected. The unit bench counted about 40 such turns in 60,000 cycles of
random runs from three clients.

Self-test
~~~~~~~~~

``tst_ready`` takes one operation every twelve cycles. The operation reaches every bank through
slot 2 in the twelve pins cycles that start five cycles after it is taken, and a read compares
all 64 bits with ``tst_bit`` in the bank two cycles after its pins cycle. ``tst_idle`` is low
while any access or test operation is in flight and for twelve cycles after the last one, which
covers a strip N compare reaching ``tst_fail``. The self-test raises ``clear``, waits for
``tst_idle``, clears ``tst_fail`` and sends 20,480 operations. It ends on ``tst_idle`` registered
once the last operation has gone, because ``tst_idle`` comes from deep in the buffer. A test takes
245,779 cycles from ``mbist_start`` to ``mbist_done`` from an idle buffer, and at most 17 more when
accesses are in flight at the start, because a capture word's transfer to strip N runs five cycles
into ``clear``.

The self-test gives its next ``clear`` value, and each unit of the top level registers its own
copy of it beside its logic, so that no single register drives every unit across the die. Every
unit therefore sees ``clear`` from the cycle after ``mbist_start`` to the last cycle in which
``mbist_done`` is low.

``clear`` drops the queued words, the runs and the read queues, and closes every client port.
Accesses already decided finish within twelve cycles. The schedule, the command link and the
test path keep running, so ``clear`` must stay high for at least twelve cycles, as it does
through a test. A run request of zero words is accepted and reads nothing, and gives no
``cxl_done``.

Hierarchy
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Region
   * - ``u_buffer.g_bank[B].u_bank``
     - ``bdu_bank``
     - Beside macro ``B``, which is ``u_buffer.g_bank[B].u_bank.u_sram.u_macro``
   * - ``u_buffer.u_north``
     - ``bdu_buffer_north``
     - Channel B: link far end (``u_link``), schedule copy, stream rows, capture word,
       subtrahend, test window and strip N read beats
   * - ``u_buffer.u_south_link``
     - ``bdu_link``
     - Channel A end of the link, at the gutter
   * - Other cells of ``u_buffer``
     - ``bdu_stream``, ``bdu_read_queue``, ``bdu_capture_queue``, ``bdu_word_split``
     - Channel A

The interfaces of banks 2, 5, 8 and 11 sit under ``g_bank`` with the others, so the floorplan
places them by their macros in channel B.

The ordering model of the write-back pipeline holds the subtrahend in a register per bank from
the read. We carry it instead in a pipeline that reaches the bank in cycle ``t + 2``, which is
the only cycle in which the model uses it. The model writes capture words strictly in order, and
the buffer can write a strip N capture word after the channel A word that follows it.

Acquisition
-----------

The derotator and the lanes test one window at a time. A window holds ``N = groups x LANES``
starts from ``B`` to ``B + N - 1`` (``groups`` clipped as the interface note states). Its first
sample is ``s = B + N - 1``. Each test reads the 256 samples from ``s`` to ``s + 255``, which lie in
the preamble of every start in the window.

For each group ``g`` from 0 to ``groups - 1`` and each bin ``k`` from ``bin_first`` to ``bin_last``,
one pass of 128 cycles runs every lane. Lane ``i`` tests start ``b = s - g LANES - i``, for which
window sample ``n`` is burst sample ``q + n`` with ``q = g LANES + i``.

The derotator rotates two samples a cycle. For window sample ``n`` the phase is
``theta = n (k - 20) 128 mod 2^16`` and the table index is ``theta[15:10]``. The table holds
``C[i] = round(31 cos(2 pi i / 64))`` and ``S[i] = round(31 sin(2 pi i / 64))``. The outputs are
``yI = sat5((xI C + xQ S + 16) >>> 5)`` and ``yQ = sat5((xQ C - xI S + 16) >>> 5)``, where ``sat5``
saturates to -16 and 15.

Each lane keeps an in-phase and a quadrature sum over the 256 samples, each adding four signed
values a cycle. With the chips ``cI`` and ``cQ`` of burst sample ``q + n`` (preamble data zero):

- ``re += yI cI + yQ cQ``
- ``im += yQ cI - yI cQ``

The magnitude is ``|re| + |im|``, which cannot exceed 8,192 and is carried in 16 bits. Because both sums are kept, the magnitude
does not depend on the carrier phase (design review R2). The lanes' sums may keep carry-save form
between cycles, as the add-multiply-add chaining of the flexible adder-multiplier-adder cell does in
Batsilas and Dasygenis, *Efficient Implementation of Arithmetic Calculation Circuits* (MOCAST 2015),
section II.

Each pass finishes one test in every lane every 128 cycles, so ``test_cycles`` is 128. A full
search of one second of new samples (``groups`` at its largest, all 40 bins) takes
``76,800 x 40 x 128 / LANES`` cycles.

The acquisition is built from three modules. ``bdu_acq`` holds the window control, the stream
intake, the chip generators, the fan-out tree and the result scanner. ``bdu_derot`` (instance
``u_derot``) rotates the stream, and ``LANES`` copies of ``bdu_lane`` (``g_lane[i].u_lane``) keep
the sums. ``LANES`` may be any even number from 12 to 20.

Windows
~~~~~~~

The window control runs the sequence below. Each state lasts one cycle unless it waits.

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - Idle
     - Waits for ``run``. The cursor ``B`` is loaded in the next turn whenever ``run`` has risen
       since the last turn, also after a reset or a clear with ``run`` high. It takes the count
       whose low 24 bits are ``search_start`` and that lies from ``committed - 2^23`` to
       ``committed + 2^23 - 1``, with ``committed`` one cycle old (registered on arrival).
   * - Turn
     - Latches ``threshold``, ``bin_first``, ``bin_last`` and the clipped ``groups``, and goes idle
       if ``run`` is low.
   * - Check
     - Skips the window if ``committed - B > 131,072``, with ``committed`` registered on arrival and so one cycle old (``skipped`` counts it, ``B`` grows by
       ``N``, back to turn). Otherwise it sets the window's first sample ``s = B + N - 1``.
   * - Ready
     - Starts the window if ``committed - s >= 76,800``, and otherwise returns to turn, so that
       the values are latched again while the window waits for samples.
   * - Search
     - Issues the window's passes, groups ``g`` outer and bins ``k`` inner. In any cycle of
       search, drain or offer with ``committed - B > 131,072`` (as in check) the window is given
       up: ``skipped`` counts it once and ``B`` grows by ``N``.
   * - Drain
     - Waits until the last pass is scanned and every requested word has arrived. A window given
       up in search or drain ends here: the words of its open runs are taken and dropped, the pass
       pipeline is held cleared, and the control returns to turn once no run is open.
   * - Offer
     - Holds ``peak_valid`` with the best candidate until ``peak_ready``. In a cycle in which the
       window is given up ``peak_valid`` is low, so its peak is never handed over, and the control
       returns to turn. ``paused`` is high.
   * - Pause
     - Waits for ``resume_valid``. ``resume_again`` = 1 keeps ``B``, 0 adds ``N``. With
       ``resume_skipped`` = 1 the sequencer gave the peak up, and ``skipped`` counts it.
       ``paused`` is high.

A skipped window takes two cycles. A window without a candidate adds ``N`` to ``B`` at the end
of the drain. When ``run`` falls the
current window is completed, offered and resumed as usual, and the control then goes idle. Both
differences with the committed count are taken as signed 32-bit values, so a cursor ahead of
the committed count waits.

Stream
~~~~~~

Each pass requests a run of 33 words from the word of sample ``s``. At most two runs are open at a time,
so the next pass's words queue behind the current ones. Words are taken into a two-word window,
and a *token* of two samples leaves it in every cycle in which its samples are present. Because
the 256 samples of a pass start at sample ``s mod 8`` of the first word, word 32 of one run and
word 0 of the next share one slot of the window: the samples below ``s mod 8`` come from word 32
and the others from word 0. The tokens of consecutive passes therefore follow each other without
a gap. Word 32 is dropped when ``s mod 8`` is 0, and in the last run of a window it fills its slot
alone.

A pass is 128 tokens. The first token restarts the phase and the sums, and the last one closes
the test in every lane. When the buffer falls behind, no token is issued, and the pipeline carries
a bubble with zero samples, which adds nothing to the sums and advances neither the phase nor
the chips. The acquisition takes at most one word every four cycles in a pass, so the buffer's
queue must cover one turn of 12 cycles and its read latency for passes to follow every 128 cycles.

Derotator
~~~~~~~~~

The phase of sample ``2t`` of a test is kept in 9 bits, because the bin steps
``(k - 20) x 128`` leave the low 7 bits of the 16-bit phase at zero. Sample ``2t + 1`` adds one
step. The table holds ``round(31 sin(2 pi i / 64))`` for ``i`` from 0 to 16, and the other
quarters and the cosine follow by symmetry.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Phase of both samples, four table lookups, samples registered (zero for a bubble)
   * - 2
     - Four products and sums, rounding, ``sat5``

Pair terms and lanes
~~~~~~~~~~~~~~~~~~~~

The root stage forms six sums of the token's two rotated samples ``(yI0, yQ0)`` and
``(yI1, yQ1)``. With ``sI = yI0 + yI1``, ``sQ = yQ0 + yQ1``, ``dI = yI0 - yI1`` and
``dQ = yQ0 - yQ1`` they are

- ``A = sI + sQ``, ``B = sI - sQ``, ``C = sI + dQ``, ``D = sI - dQ``
- ``E = sQ + dI``, ``F = sQ - dI``

Each fits 7 bits. Within a pair of lanes ``2h`` and ``2h + 1``, the even lane uses one I chip
for both samples and the odd lane one Q chip, so each of its two per-sample products collapses to
one of these terms. A lane takes a *common* chip ``u`` and a chip *pair* ``(v0, v1)``:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``u``
     - ``v0``
     - ``v1``
   * - ``2h``
     - ``I[h]``
     - ``Q[h]``
     - ``Q[h + 1]``
   * - ``2h + 1``
     - ``Q[h + 1]``
     - ``not I[h]``
     - ``not I[h + 1]``

Here ``I[t]`` and ``Q[t]`` are the chips ``t`` steps after those of the token's first sample in
lane 0. With ``e = (v0 == v1)`` and ``x = u xor v0`` the lane adds

.. list-table::
   :header-rows: 1

   * - ``e``, ``x``
     - First sum
     - Second sum
   * - 1, 0
     - ``A``
     - ``B``
   * - 1, 1
     - ``B``
     - ``A``
   * - 0, 0
     - ``C``
     - ``F``
   * - 0, 1
     - ``D``
     - ``E``

The first sum is negated when ``u`` is 1 and the second when ``u xor (e and not x)`` is 1. In an
even lane the sums are ``re`` and ``im`` as defined above. In an odd lane they are ``-im`` and ``re``,
which gives the same magnitude. So every lane adds one 7-bit term to each of two 14-bit
accumulators a cycle, a single carry-propagate addition that meets the clock without carry-save
stages. The carry-save form would add a second register vector to every sum.

Fourteen bits are exact: every sample adds at most ``2 max(|yI|, |yQ|) <= 32`` to
``|re| + |im|``, so the magnitude of a test is at most 8,192. A sum of +8,192 wraps to -8,192,
which has the same magnitude. The magnitude is therefore never saturated.

On the last token a lane loads both sums into its result register. The result registers form a
chain that shifts toward lane 0 in every cycle, so lane ``i``'s result reaches the scanner ``i``
cycles after the load, and zeros follow behind the last lane.

Chips
~~~~~

The chips come from two 23-stage registers that step once per token. Because the register shifts
towards bit 22, bit ``22 - t`` is the chip ``t`` steps ahead, so one register holds the chips of
every lane pair (``t`` up to ``LANES / 2``). Group ``g`` starts at chip ``g LANES / 2`` of both
rails. A group register holds those start states. It is loaded with the seeds when a window
starts and steps ``LANES / 2`` times in one cycle (each new bit is one XOR of the old ones) when
the last token of a group's last bin passes the root. The chip register is loaded from the group
register on each first token.

Fan-out tree
~~~~~~~~~~~~

The root stage registers the six terms, the first and last flags and the chips. One branch
register per eight lanes copies the terms, the flags and the chips of its four pairs, and the
lanes add from it directly. With the root at the middle of the lane row and each branch at the
middle of its eight lanes, no stage drives a wire of much more than half a millimetre. The
synthesis must keep the equal branch registers apart (keep registers), or it merges them into
one.

.. list-table:: Latencies, from a token issued in cycle T
   :header-rows: 1

   * - Cycle
     - Register that holds the token
   * - T + 1
     - Derotator stage 1
   * - T + 2
     - Derotator output
   * - T + 3
     - Root (terms, chips)
   * - T + 4
     - Branch
   * - T + 5
     - Lane sums, and on the last token the lane results
   * - T + 6 + i
     - Scanner input holds lane ``i``
   * - T + 7 + i
     - Magnitude of lane ``i``; the best candidate is updated at the end of this cycle

Scanner
~~~~~~~

Before each pass's results arrive the scanner builds a suppression mask of ``LANES`` bits, one
table entry a cycle, reading an entry in one cycle and comparing in the next (10 cycles), and shifts it by one lane in each scan cycle. Lane ``i`` is
masked if an entry that is on satisfies
``-2 <= b0 - i - start <= 2`` and ``|k - bin| <= 1``, where ``b0 = s - g LANES`` is the start of
lane 0. The table copy keeps 24 bits of each start: a live entry and any start that is tested
lie within 2^23 samples of each other (an entry lives at most 196,608 samples behind the
committed count, and a window runs for at most 5.4 million cycles at one sample a cycle), so the
24-bit difference is exact. The scan then takes ``|re| + |im|`` of one lane a cycle, and a lane
becomes the best when it is a candidate (magnitude at least ``threshold``, not masked) and larger
than the best so far. Because tests arrive in the order ``g``, ``k``, ``i``, ties keep the first.
``passes`` counts each load of the lane results.

A pass's scan ends ``LANES + 2`` cycles after its load and the next mask takes 10 cycles, so both
fit well inside the next pass's 128 cycles. Between windows, the last pass needs
``LANES + 7`` cycles from its last token to its final best, and the next window starts three
cycles after the drain at the earliest, plus the buffer's latency to the first word.

Cells
~~~~~

Estimates from synthesis at the slow corner with registers kept and the lanes and derotator
kept as modules. The clock of 11.11 ns is met on the layout estimate in all three.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Lane (each)
     - Lanes
     - Derotator
     - Control, stream, tree, scanner
     - Total
   * - 12
     - 320 cells, 5,346 um2
     - 3,844 cells
     - 1,134 cells
     - 3,809 cells
     - 8,787 cells, 0.153 mm2
   * - 16
     - 319 cells, 5,330 um2
     - 5,099 cells
     - 1,140 cells
     - 3,874 cells
     - 10,113 cells, 0.175 mm2
   * - 20
     - 319 cells, 5,337 um2
     - 6,385 cells
     - 1,135 cells
     - 3,995 cells
     - 11,515 cells, 0.200 mm2

Each lane has 56 flip-flops: two 14-bit sums and a 28-bit result. Each lane more adds about
5,340 um2 to the unit, and each eight lanes add a branch of about 50 flip-flops. The latest path
starts at ``committed``, which must come from a register. The estimate gave it 5.6 ns of wire
and logic before the unit.

Tracker
-------

The tracker reads one burst from the buffer at four samples a cycle, despreads it with an early,
a prompt and a late replica, closes its frequency, phase and chip-timing loops at every bit end,
sends the 250 message decisions to the decoder and keeps the segment records for the canceller.

Start and stream
~~~~~~~~~~~~~~~~

On ``trk_start`` with sample count ``b`` and bin ``k`` the tracker asks for 9,602 words from
the word of sample ``b``. It takes words through a queue of two words and raises ``trk_rd_ready`` while a
slot is free. Words that are left over once the burst has been consumed are taken and dropped, so
exactly 9,602 words are taken for every burst. ``trk_done`` is raised for one cycle after the
decision of bit 299 has been sent and all 9,602 words have been taken. With a buffer that delivers
a word in nine cycles of ten, a burst took 19,300 to 20,400 cycles in the unit tests.

Burst samples, bits and timing moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit ``j`` is made of burst samples ``256 j`` to ``256 j + 255``. Burst sample ``m`` of segment
``s = m div 4096`` is read from buffer sample ``b + m + delta_s``. The offset ``delta`` changes only
at the first sample of a segment, by one sample at a time, and stays within -8 to 7. A move that
would leave this range is not made. ``delta_0`` is 0.

- A move of +1 at segment ``s`` skips buffer sample ``b + 4096 s + delta_(s-1)``, which belongs to
  no bit.
- A move of -1 at segment ``s`` reads buffer sample ``b + 4096 s + delta_(s-1) - 1`` twice, as the
  last sample of bit ``16 s - 1`` and as the first sample of bit ``16 s``.

Because ``delta`` holds for a whole segment, the records give the canceller exactly the alignment
that the tracker used.

Oscillator and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~

The phase ``phi`` has 34 bits and the frequency ``f`` 24 bits (two's complement), both in units
of 2^-24 turn. At burst sample 0 the phase is 0 and the frequency ``(k - 20) x 32,768``. The phase
of sample ``m + 1`` is ``phi(m) + f`` modulo 2^34, except where a loop update is applied. Each sample
is derotated with table index ``phi[23:18]`` exactly as the acquisition's derotator does, with
``sat5`` to -16 and 15.

Replicas
~~~~~~~~

The prompt replica of burst sample ``m`` uses I chip ``m div 2`` and Q chip
``((m + 1) div 2) mod 38,400``. The early replica uses the chips of sample ``m + 1`` and the late
replica those of ``m - 1``, with the same rule, so every Q chip index wraps at 38,400. I chip -1 is
the chip before the seed (the register stepped back once, a 1, so -1), and I chip 38,400 is the
next chip of the sequence. Each sum adds ``yI cI + yQ cQ`` (real) and ``yQ cI - yI cQ``
(imaginary) over the 256 samples of the bit. The sums are exact in 15-bit two's complement
(at most 8,192 in magnitude).

Loop updates
~~~~~~~~~~~~

The update computed from bit ``j`` is applied between the last sample of bit ``j + 1`` and the
first sample of bit ``j + 2``, for ``j`` up to 297. The first sample of bit ``j + 2`` gets the phase
``phi(last sample of bit j + 1) + f + dphi_j``, and from that sample on the frequency is
``f + df_j``, saturated to the 24-bit range. The updates of bits 298 and 299 are not applied. We
apply an update one bit late so that the divisions can run serially while the next bit is
despread.

With ``|x| = |Re x| + |Im x|`` and divisions truncated toward zero:

- Phase error, bits 1 to 299: ``e_p = s floor(4096 |Im P_j| / |P_j|)``, with the sign of
  ``Im P_j`` times ``s``, and 0 when ``|P_j|`` is 0. The sign ``s`` is +1 for bits up to 48 and
  ``sign(Re P_j)`` from bit 49 (-1 when ``Re P_j < 0``). ``e_p`` of bit 0 is 0.
- Frequency error, bits 1 to 49: ``z = P_j conj(P_(j-1))`` exactly, and
  ``e_z = floor(4096 |Im z| / |z|)`` with the sign of ``Im z`` (0 when ``|z|`` is 0). The error is
  ``e_f = e_z + (e_p(j-2) >>> 1) - (e_p(j-2) >>> 3)``, with ``e_p(-1) = 0``. The last two terms
  add back about ``pi/8 e_p(j-2)``, the turn of ``P_j`` that the phase step applied between
  ``P_(j-1)`` and ``P_j`` caused. Without them the frequency loop cancels most of every phase step,
  and a preamble that starts near half a turn is still unlocked at bit 49. ``e_f`` is 0 from bit 50.
- ``dphi_j = 256 e_p``, plus 2^23 (half a turn) when ``j = 48`` and ``Re P_48 < 0``. This turns
  over a preamble that locked at half a turn before the first message bit.
- ``df_j = 2 e_f + (e_p >>> 3)``.
- Chip timing: ``T`` grows by ``|E_j| - |L_j|`` at every bit (20-bit two's complement, which
  cannot overflow). At bits ``j = 16 s - 2`` (``s`` from 1 to 18) the tracker tests ``T``. At
  ``T >= 8,192`` the early replica matches better, so the burst lies earlier in the buffer, and
  ``delta`` decreases by one at segment ``s``. At ``T <= -8,192``, ``delta`` increases by one. In
  both cases ``T`` clears. The test is made only once a segment, so that a segment has one
  ``delta``.
- Decisions: bit ``j`` from 50 to 299 gives ``c[j - 50] = 1`` when ``Re P_j < 0``, sent as one
  ``bit_valid`` pulse about eight cycles after the last sample of the bit.

Segment records
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - ``Phi_s``
     - 34
     - Oscillator phase of burst sample ``4096 s`` (``s`` from 0 to 18)
   * - ``A_s``
     - 8
     - ``min(255, (|Re P_16s| + ... + |Re P_(16s+7)|) >> 8)``
   * - ``delta_s``
     - 4
     - Offset used for segment ``s``, two's complement
   * - ``Phi_19``
     - 34
     - ``phi(76,800) + 1024 f``, the phase that burst sample 77,824 would have at the last frequency

Segment 18 holds 3,072 samples, so ``Phi_19`` is carried on to a full segment length, which lets the
canceller divide by 4,096 in every segment. Segments 0 to 3 cover the pull-in of the loops, during
which the oscillator does not follow the carrier. Once ``A_4`` is known (at the end of bit 71),
their records are replaced by ``Phi_s = Phi_4 - (4 - s) 4096 f_72`` modulo 2^34 and
``A_s = A_4``, where ``f_72`` is the frequency in force for bit 72. Their ``delta_s`` is kept.

``rec_index`` is registered, and the record appears on ``rec_phase``, ``rec_amp`` and
``rec_delta`` two cycles later. Index 19 gives ``Phi_19`` with amplitude and offset 0, and indices
above 19 give zeros. The records of a burst are complete when ``trk_done`` is raised and are held
until the next burst's segment records replace them.

BCH decoder
-----------

The decoder (``bdu_bch``) keeps the received word in a 250-bit shift register. Each decision
enters at bit 249 and shifts the register down by one, so after the last decision ``c[i]`` sits
in bit ``i``. The same register is the held word (``dec_word``) and feeds the canceller's read
port. It is clock-gated, and it is also the register that the Chien search corrects.

The odd syndromes S1, S3, S5, S7, S9 and S11 are kept as Horner sums, updated with every
decision. The even ones are squares of these and are formed when they are read. S12 is not
needed, because the binary Berlekamp-Massey algorithm for t = 6 reads only S1 to S11.

After the last decision the decoder runs three phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - Solve
     - 90
     - Six rounds of the simplified inversionless Berlekamp-Massey algorithm, 15 cycles each.
       A round sums the discrepancy over seven coefficients, then writes
       ``gamma L(x) + d x B(x)`` and the new ``x B(x)``. Two GF(2^8) multipliers serve all
       rounds, and the polynomials turn through seven-byte rings.
   * - Search
     - 256
     - Chien search. Coefficient ``j`` of the locator is multiplied by ``alpha^j`` each cycle,
       so position ``s`` holds ``L(alpha^s)``, and bit ``c[s-6]`` is tested at ``s`` = 6 to
       255. The word rotates once through bit 0 and every root inverts its bit on the way.
       After 255 steps the locator is back to its start.
   * - Undo
     - 256
     - Only when the search found a number of roots other than the locator length ``L``. The
       same pass inverts the same bits again, so the word returns to the decisions as they
       came.

A word decodes when the number of roots among the 250 positions equals ``L``. A locator longer
than six has at most six roots, so it never decodes. The timing of ``dec_valid`` follows from the
table.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Last decision (``bit_valid``)
     - ``c``
   * - ``dec_valid`` of a decoded word (``dec_ok`` high, ``dec_errors`` = ``L``)
     - ``c + 347``
   * - ``dec_valid`` of a failed word (``dec_ok`` low, ``dec_errors`` = 7)
     - ``c + 603``
   * - ``cw_bit`` for a ``cw_index`` presented in cycle ``t``
     - ``t + 2``

``dec_ok``, ``dec_errors`` and ``dec_word`` hold until the next burst's first decision. Between
the last decision and ``dec_valid`` the word register rotates, so ``dec_word`` must not be read
then. Decisions may come back to back or with any gap. A decision that arrives while the
decoder is solving or searching is ignored, which cannot happen because the sequencer runs one
burst at a time. ``clear`` returns the control to waiting for the first decision and drops a
decoding in progress. The data registers are not cleared, because every one of them is written
again before it is read.

Canceller
---------

The canceller rebuilds a decoded burst from the corrected codeword and the segment records, and
sends one subtrahend word a cycle for a run of 9,602 words from the word of sample ``b``. Because
``delta_0`` is 0 and ``delta`` stays within -8 to 7, this run holds every buffer sample that the
burst was read from.

Mapping of buffer samples
~~~~~~~~~~~~~~~~~~~~~~~~~

Sample ``j`` of run word ``W`` is buffer sample ``n = 8 floor(b / 8) + 8 W + j``, and ``r = n - b``.
It belongs to the latest segment ``s`` whose first sample ``4096 s + delta_s`` is at or before
``r``, and carries burst sample ``m = r - delta_s``. Its subtrahend is zero when ``r < 0``,
``m >= 76,800`` or ``m >= 4096 (s + 1)``. So after a move of +1 the skipped buffer sample gets a
zero subtrahend, and after a move of -1 the doubly read buffer sample gets the subtrahend of the
new segment's first sample. Successive ``delta_s`` differ by at most one.

Phase
~~~~~

For each segment ``inc_s = (Phi_(s+1) - Phi_s + 2048) >>> 12``, where the difference is taken
modulo 2^34 as a two's-complement number, and the phase of burst sample ``m`` is
``(Phi_s + (m - 4096 s) inc_s) mod 2^24``. Its table index is ``i = phase[23:18]``. Rounding
``inc_s`` to 2^-24 turn leaves at most 2^-13 turn of error at the end of a segment.

Subtrahend
~~~~~~~~~~

With the chip bits ``cI``, ``cQ`` of burst sample ``m`` (as the prompt replica) and the data bits
``dI`` of bit ``m div 256`` and ``dQ`` of bit ``(((m + 1) div 2) mod 38,400) div 128`` (bits 0 to
49 are 0, bit ``50 + i`` is ``c[i]``), let ``eI = cI xor dI`` and ``eQ = cQ xor dQ``. Since
``A exp(j theta) (vI + j vQ) = sqrt(2) A exp(j (theta + pi/4 + q pi/2))``, the subtrahend uses the
angle ``a = (i + 8 + 16 q) mod 64``, with ``q`` equal to 0, 1, 2 and 3 for ``(eI, eQ)`` equal to
(0, 0), (1, 0), (1, 1) and (0, 1).

``A_s`` is close to 15.5 A, where ``A`` is the amplitude of each rail in LSB (eight bits of
``512 (31/32) A`` each, divided by 256). The complex subtrahend therefore has the magnitude
``sqrt(2) A_s / 15.5``. For each segment the canceller computes the levels

``M_s[k] = min(8, (A_s W[k] + 2048) >> 12)`` for ``k`` from 0 to 15, and ``M_s[16] = 0``,

where ``W[k] = round(4096 sqrt(2) / 15.5 cos(2 pi k / 64))``:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - W[k]
     - 374
     - 372
     - 367
     - 358
     - 345
     - 330
     - 311
     - 289
     - 264
     - 237
     - 208
     - 176
     - 143
     - 108
     - 73
     - 37

With quadrant ``u = a[5:4]`` and ``v = a[3:0]``, the I subtrahend is ``M_s[v]``, ``-M_s[16 - v]``,
``-M_s[v]`` and ``M_s[16 - v]`` for ``u`` from 0 to 3, and the Q subtrahend ``M_s[16 - v]``,
``M_s[v]``, ``-M_s[16 - v]`` and ``-M_s[v]``. A level of +8 is sent as 7. Each subtrahend sample has
I in the low nibble of its byte, as the buffer's samples do.

Timing
~~~~~~

The first word follows about 140 cycles after ``cxl_start`` (the records of segment 0 are read and
its levels computed one product bit a cycle). Then one word is offered every cycle, except for one
missed cycle at a segment with a move of -1 or +1, depending on the word alignment. The records of
the next segment are prepared while a segment is sent. ``cxl_end`` is raised for one cycle when
the buffer's ``cxl_done`` for the run has arrived, after the last of the 9,602 words has been
taken. The unit tests measured 10,200 to 10,300 cycles from ``cxl_start`` to ``cxl_end`` with a
buffer that takes a word in 19 cycles of 20.

Sequencer
---------

The sequencer owns the burst table, selects peaks, and runs each burst through tracking, decoding,
reporting and cancellation, one burst at a time, as the interface note states. A burst's
``burst_cycles`` counts from the cycle in which the sequencer accepts its peak to the cycle in
which its last write-back lands. Tracking takes 19,200 cycles, decoding under 1,000 and cancelling
9,602, which leaves about 20,000 cycles of the 50,000 for hand-over.


Each entry holds its start, bin and one of five states (free, in progress, decoded, failed, retry).
In progress, decoded and failed suppress peaks. The flag of a retried burst is kept once, for the
burst in progress, since only that burst needs it. An entry stays in progress until its burst has
been reported and its cancellation has ended, and then becomes decoded or failed.

Entry scan
~~~~~~~~~~

A pointer visits one entry a cycle in four stages. The read stage registers the entry's start and
bin. The measure stage registers each 32-bit difference as two 16-bit halves with the low half's
borrow: the age (``committed - start``, unsigned), the distance from the current burst's start
(signed) and the bin distance. The check stage finishes the subtractions and compares, and the
act stage applies the results to the entry's current state. The sequencer registers
``committed`` once on entry, so ages lag it by four cycles.

- Expiry frees a decoded, failed or retry entry whose age is at least 196,608, within about twelve
  cycles of the committed count reaching it. An entry in progress is never freed.
- The acquisition's copy is fed from the read stage. An entry whose suppression changes (taken,
  expired while decoded or failed, marked for retry) is flagged, and the flag is sent with the
  entry's state, start and bin when the pointer next reads it. So there is at most one update a
  cycle, several changes in one cycle wait for their turn, and a change reaches ``supp_*`` within
  nine cycles (about twenty after an expiry).

States and hand-overs
~~~~~~~~~~~~~~~~~~~~~

Cycle ``t0`` is the cycle in which ``peak_valid`` and ``peak_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Action
   * - IDLE
     - until a peak
     - ``peak_ready`` is a register, high from the second cycle in IDLE. The peak's start and bin
       are latched, and the burst timer starts at 1 in ``t0 + 1``.
   * - SELECT
     - ``t0+1`` to ``t0+10``
     - The compare results of all eight entries against the new peak are collected (within two
       samples and one bin).
   * - TAKE
     - ``t0+11``
     - A peak with ``committed - start > 131,072`` (committed three cycles old) is given up: no
       entry is taken, ``resume_again`` is 0, ``resume_skipped`` is 1 and the state goes to RESUME.
       Otherwise the lowest retry entry that matches is taken, else the lowest free entry. The
       entry goes in progress, and ``trk_start_valid`` and ``look_valid`` rise in ``t0+12`` and
       each falls after its ready. With no entry, ``table_full`` counts (saturating),
       ``resume_again`` is 0 and the state goes to RESUME.
   * - TRACK
     - until ``trk_done``
     - The lookup runs alongside and its result is latched on ``look_done``. The decoder's
       ``dec_valid`` must come after ``trk_done``, since it is ignored before.
   * - DECODE
     - until ``dec_valid`` (cycle ``d``)
     - ``dec_ok`` and ``dec_errors`` are latched. A decoded burst is cancelled when ``cancel_en`` is
       set and ``committed - start <= 180,224`` (committed three cycles old), and ``cxl_start_valid``
       rises in ``d+1``. A decoded burst that is too old counts in ``cancel_skipped`` only when
       ``cancel_en`` is set. A retried burst that fails again is not reported.
   * - FINISH
     - from ``d+1``
     - ``rep_valid`` rises in ``d+2`` at the earliest and at least three cycles after ``look_done``, since the offset is formed in two registered stages, and holds with a
       constant header until ``rep_ready``. ``decoded`` or ``failed`` counts the hand-over
       (saturating). On ``cxl_end`` the timer value, which is the number of cycles since ``t0``,
       updates ``burst_max``. The state moves on in the cycle after both the report and the
       cancellation are done.
   * - MARK
     - eight cycles, cancelled bursts only
     - Every failed entry whose start lies within 76,800 samples of the cancelled start (inclusive,
       signed difference) becomes retry.
   * - CLOSE
     - one cycle
     - The entry becomes decoded or failed, ``busy`` falls and ``resume_again`` is set to 1.
   * - RESUME
     - until every flagged entry has been sent
     - ``resume_valid`` pulses one cycle after the flags are clear, so the last ``supp_valid`` comes
       at least one cycle before it. The state returns to IDLE.

``busy`` is high from ``t0+12`` to the CLOSE cycle. ``live`` is decoded from the entry states.
The report header is driven from registers that are stable from ``d+1``, with the offset taken as
``start - stamp``, and the stamp and sequence number forced to 0 when no epoch was found.

Without stalls, a dropped peak resumes in ``t0+13`` and an uncancelled burst about four cycles
after its report is taken. A cancelled burst resumes between 12 and about 20 cycles after the
later of its report hand-over and ``cxl_end``.

Reset and clear
~~~~~~~~~~~~~~~

Every control register has an asynchronous reset and also returns to its reset value on ``clear``.
The clock-gated banks (stamps, queue words, entry starts, latched peak and lookup) are reset
asynchronously only. Their contents are read only behind valid bits or after being written.
``peak_ready`` and ``look_ready`` are low during reset and in the first cycle after reset or clear.

Report unit
-----------

The report unit (``bdu_report``) holds one report in a store of 314 flip-flops (header and
codeword), written when ``rep_valid`` and ``rep_ready`` are both high. A registered output stage
drives ``rpt_valid`` and ``rpt_data``. It loads the next beat whenever it is empty or its beat
is taken, so beats follow each other in consecutive cycles while ``rpt_ready`` is high, and
valid and data hold while it is low.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Hand-over (``rep_valid`` and ``rep_ready`` high)
     - ``h``
   * - Header on ``rpt_data`` with ``rpt_valid`` high
     - ``h + 2``
   * - ``rep_ready`` high again
     - the cycle after the one in which beat 3 is taken

``rep_ready`` is a register, low in reset and during ``clear`` and high from the second cycle
after either ends. The store is free once the last beat has moved to the output stage, so a
report handed over at the earliest follows its predecessor with one idle cycle on the port.
``clear`` drops the report in progress and lowers ``rpt_valid`` in the next cycle.

Configuration ring
------------------

The chain (``bdu_ring``) has 32 byte positions on ``ring_clk``. Positions 0 to 9 hold the
configuration and 10 to 31 the status image, and ``cfg_out`` is position 31. A control is taken
only while both handshakes are idle, and update and capture only while the ``clk`` domain is out of
reset. Capture wins over update, and update over shift.

Update and capture are four-phase handshakes, each with its own request on ``ring_clk`` and its
own acknowledge on ``clk``, and each crossing through a two-flop synchronizer. The tables give
the timing in ``ring_clk`` edges ``R`` after the edge ``R0`` that takes the control, and in
``clk`` edges ``E`` after the request rises. One more edge is possible on either side when a
synchronizer resolves late.

.. list-table:: Update
   :header-rows: 1

   * - Edge
     - Event
   * - R0
     - Request rises. Positions 0 to 9 stay unchanged until the handshake is idle again.
   * - E3
     - ``cfg`` takes positions 0 to 9 as one change and the acknowledge rises.
   * - R3
     - The ring sees the acknowledge and lowers the request.
   * - R6
     - First edge that takes a control again, after the ring has seen the acknowledge fall.

.. list-table:: Capture
   :header-rows: 1

   * - Edge
     - Event
   * - R0
     - Request rises.
   * - E3
     - The hold registers take ``status`` and ``cfg`` in one cycle and the acknowledge rises.
   * - R3
     - Every chain position loads from the hold registers and the request falls.
   * - R6
     - First edge that takes a control again.

Both handshakes are idle again by R7 even when both synchronizers resolve late, inside the
eight cycles that software waits, and at once when a ``clk`` reset asserts.

Resets act as follows.

- A ``clk`` reset returns ``cfg`` to its reset values and lowers both acknowledges. The ring's
  copy of that reset (``u_clk_reset_sync``, a reset synchronizer on ``ring_clk`` fed from the
  ``clk`` domain's synchronized reset) clears both requests and both acknowledge synchronizers at
  once and holds them low. A handshake in flight is abandoned (a capture only if the chain has not
  loaded at R3), and update and capture are refused without making the ring busy. The ``clk``
  domain leaves reset within two ``clk`` periods (22.2 ns) of ``rst_n`` rising, less than one
  ``ring_clk`` period, and the copy on the second ``ring_clk`` edge after that. Update and capture are
  therefore taken again from the third or fourth ``ring_clk`` edge after ``rst_n`` rises, and the
  first request always finds the ``clk`` side out of reset. The hold registers have no reset, so
  a ``clk`` reset cannot change a snapshot that the ring is loading.
- A ring reset also resets the copy, so it lowers both requests at once, and update and capture
  are taken again two edges after the ring's own reset releases. An update takes effect at E3, at
  most about 34 ns after R0. A ring reset before E1 leaves ``cfg`` unchanged, and one
  after it leaves the update in place, but ``cfg`` never takes a mixture. Positions 0 to 9 clear
  on the ``ring_clk`` edges during the reset, not at once, so they stay stable for one period of
  ``ring_clk`` while ``clk`` may still be copying them. This relies on a ``ring_clk`` period
  (40 ns) longer than three ``clk`` periods (33.3 ns). A capture is abandoned unless the chain
  has already loaded at R3. Positions 10 to 31 and ``cfg_out`` clear at once.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``update_request``, ``capture_request`` (``ring_clk``)
     - ``u_update_request_sync``, ``u_capture_request_sync`` (``clk``)
     - two-flop synchronizer
   * - ``update_acknowledge``, ``capture_acknowledge`` (``clk``)
     - ``u_update_acknowledge_sync``, ``u_capture_acknowledge_sync`` (``ring_clk``)
     - two-flop synchronizer
   * - ``chain_config`` (``ring_clk``)
     - ``cfg`` (``clk``)
     - qualified, clock gate enabled by the synchronized update request
   * - ``config_hold``, ``status_hold`` (``clk``)
     - ``chain_config``, ``chain_status`` (``ring_clk``)
     - qualified, select driven by the synchronized capture acknowledge
   * - ``clk`` domain's synchronized reset (``clk``)
     - ``u_clk_reset_sync`` (``ring_clk``)
     - reset synchronizer, asserted asynchronously

The data of both qualified crossings is stable for at least one ``ring_clk`` period before it is
sampled. Their paths are constrained to one ``clk`` period.

Unit interfaces
---------------

Every interface between units is a valid/ready handshake unless a fixed latency is stated, so
that registered stages can be added where the floorplan needs them. Sample counts are 32 bits.
Ring word addresses and the word counts that name a run's first word are 15 bits. Every unit has ``clk``, ``rst_n`` (the synchronized reset) and
``clear``, a synchronous return to the reset state that the self-test raises while it runs.

Capture to buffer
   ``cap_valid``, ``cap_ready``, ``cap_addr[14:0]``, ``cap_data[63:0]``. One word to write. The
   committed count grows by eight when the buffer accepts it. ``cap_words[14:0]`` is
   ``committed[17:3]``, which the streams read with ``cap_addr``.

Stream requests, for the acquisition (``acq_``), tracker (``trk_``) and canceller (``cxl_``)
   ``X_req_valid``, ``X_req_ready``, ``X_req_first[14:0]``, ``X_req_words[13:0]``. A run of
   consecutive words from the word whose word count ends in ``first``, wrapping after ring word
   24,575. The buffer holds one run in progress
   and accepts the next while it runs, so runs follow each other without a gap.

Stream data, for the acquisition and the tracker
   ``X_rd_valid``, ``X_rd_ready``, ``X_rd_data[63:0]``. The words of the runs, in order. The buffer
   keeps a small queue for each reader and lets the slot pass when it is full.

Subtrahend, canceller to buffer
   ``sub_valid``, ``sub_ready``, ``sub_data[63:0]``. One subtrahend word for each word of the
   canceller's run, in order. The buffer reads a word only when its subtrahend is there.
   ``cxl_done`` pulses when the last write-back of a run has been written.

Self-test to buffer
   ``tst_valid``, ``tst_ready``, ``tst_write``, ``tst_row[10:0]``, ``tst_bit``. One March
   operation applied to every bank as the test slot passes it. ``tst_ready`` takes the next
   operation once all twelve have it. A read compares all 64 bits with ``tst_bit`` at the bank, and
   ``tst_fail`` is the sticky OR of every bank's mismatch, cleared by ``tst_clear``. ``tst_idle`` is
   high when no operation is in flight.

Peak, acquisition to sequencer
   ``peak_valid``, ``peak_ready``, ``peak_start``, ``peak_bin[5:0]``, ``peak_mag[15:0]``. The
   search then waits for ``resume_valid`` with ``resume_again`` (1: search the same window again,
   0: move to the next) and ``resume_skipped`` (1: the sequencer gave the peak up).

Table copy, sequencer to acquisition
   ``supp_valid``, ``supp_entry[2:0]``, ``supp_on``, ``supp_start``, ``supp_bin[5:0]``. Entry
   ``supp_entry`` now suppresses peaks around its start and bin, or no longer does.

Tracking, sequencer to tracker and back
   ``trk_start_valid``, ``trk_start_ready``, ``trk_start_sample``, ``trk_start_bin[5:0]``, and
   ``trk_done`` (a pulse once the last decision has gone to the decoder).

Decisions, tracker to decoder
   ``bit_valid``, ``bit_value``. The 250 message decisions, ``c[0]`` first, one pulse each.

Decoding result, decoder to sequencer and report
   ``dec_valid`` (a pulse), ``dec_ok``, ``dec_errors[2:0]``, and ``dec_word[249:0]``, held until the
   next burst's first decision.

Codeword bits, decoder to canceller
   ``cw_index[7:0]`` in, ``cw_bit`` out two cycles later.

Segment records, tracker to canceller
   ``rec_index[4:0]`` in, ``rec_phase[33:0]``, ``rec_amp[7:0]``, ``rec_delta[3:0]`` out two cycles
   later.

Cancellation, sequencer to canceller and back
   ``cxl_start_valid``, ``cxl_start_ready``, ``cxl_start_sample``, and ``cxl_end`` (a pulse with the
   buffer's ``cxl_done`` for the run).

Epoch lookup, sequencer to capture
   ``look_valid``, ``look_ready``, ``look_sample``, and ``look_done`` (a pulse) with
   ``look_found``, ``look_seq[15:0]`` and ``look_stamp``.

Report, sequencer to report unit
   ``rep_valid``, ``rep_ready``, ``rep_header[63:0]``. The report unit takes ``dec_word`` with the
   header.

Configuration and status
   The ring gives the ``clk`` domain the configuration as one registered structure and takes the
   status as another (``bdu_pkg``).

RTL freeze
----------

The RTL is frozen at commit e205bd7. Its last change made two lookups read zero outside their
range (the capture queue's bank turn and the cancel aligner's window), after the sign-off's RTL
comparison had counted 629 registers whose next states depended on an X of the RTL. At that
commit synthesis gives 54,012 logic cells, 3,598 buffers and 13,115 registers, 1,063,315 um2 of
cell area; the start of placement holds 1,302,438 um2, which at 47% over the core less the macros
gives the outline of 3,616.32 x 2,411.64 um (1.5 wide to 1 high), and 51.01% in the narrow outline
of 3,525.91 x 2,411.64 um. A later change to rtl/ needs a reason from a report, a review or a
failing test, and its commit names it.

One change has followed, in commit 5be116e: the BCH decoder's wires ``syndrome_2`` and
``syndrome_4`` (S1 squared and S2 squared) are named ``s1_squared`` and ``s1_fourth``, since the
sign-off command's register comparison matched names by letters and digits alone and took the
netlist's ``u_bch.syndrome[2][*]`` and ``[4][*]`` for them (9 of 13,101 registers differing in
runs 012 and 017). Synthesis gives a byte-identical netlist; the bench, the mutants and the
equivalence checks ran again on it in run 020.
