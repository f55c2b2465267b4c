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

Sample buffer
-------------

Twelve single-port macros hold 24,576 words of eight samples. Word ``w`` is in bank ``w mod 12`` at
row ``w div 12``. Sample ``j`` of a word (0 to 7) is in bits ``8j+7:8j``, I in the low nibble.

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
  committed count by at least one burst and skips windows that lie more than 131,072 samples
  behind it, so capture cannot overwrite a burst while it is tracked.
- The sequencer starts a cancellation only if the burst's first sample lies at most 180,224 samples
  behind the committed count. Capture writes at most a word every eight cycles, so in the 9,602
  cycles of a cancellation it writes at most 9,608 samples and cannot reach the burst.
- Only one cancellation runs at a time, and a burst is cancelled at most once. Two overlapping
  bursts are cancelled one after the other, each against the buffer as the other left it.
- The self-test owns its slot, and every other client is held idle while it runs.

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

The magnitude is ``|re| + |im|``, saturated to 16 bits. Because both sums are kept, the magnitude
does not depend on the carrier phase (design review R2). The lanes' sums may keep carry-save form
between cycles, as the add-multiply-add chaining of the flexible adder-multiplier-adder cell does in
Batsilas and Dasygenis, *Efficient Implementation of Arithmetic Calculation Circuits* (MOCAST 2015),
section II.

Each pass finishes one test in every lane every 128 cycles, so ``test_cycles`` is 128. A full
search of one second of new samples (``groups`` at its largest, all 40 bins) takes
``76,800 x 40 x 128 / LANES`` cycles.

Tracker
-------

The tracker reads the selected burst at four samples a cycle, 19,200 cycles for the burst. It keeps
a numerically controlled oscillator with a 34-bit phase in units of 2^-24 turn and a 24-bit signed
frequency in units of 2^-24 turn a sample. It starts at the peak's bin (frequency
``(k - 20) x 32,768``, phase 0 at burst sample 0), derotates each sample as the derotator does
(table index ``phase[23:18]``), and despreads each bit of 256 samples into three complex sums:
prompt ``P`` with the chips of burst sample ``m``, early ``E`` with those of ``m + 1`` and late ``L``
with those of ``m - 1``.

At the end of bit ``j`` the tracker updates its loops.

- Frequency, preamble bits 1 to 49: ``z = P_j conj(P_(j-1))``, ``e_f = 4096 Im z / (|Re z| + |Im z|)``,
  and the frequency grows by ``2 e_f``.
- Phase, every bit from 1: ``e_p = 4096 Im(P_j) s / (|Re P_j| + |Im P_j|)`` with ``s = 1`` in the
  preamble and ``s = sign(Re P_j)`` in the message. The phase grows by ``256 e_p`` and the
  frequency by ``e_p >>> 3``.
- Chip timing: a sum grows by ``(|E_j| - |L_j|)`` (with ``|x| = |Re x| + |Im x|``). When it
  reaches 8,192 the code moves one sample later, and at -8,192 one sample earlier, and the sum
  clears. The offset is kept as ``delta``, in samples.
- Decisions: message bit ``j`` (50 to 299) is 1 when ``Re P_j < 0``.

For the canceller, the tracker records each segment of 16 bits (``s`` from 0 to 18, starting at
burst sample ``4096 s``): the phase at its first sample ``Phi_s`` (34 bits), the amplitude
``A_s = (sum of |Re P_j| over its first eight bits) >> 8`` and its ``delta_s``. It also records the
phase ``Phi_19`` after the last sample. A drift of the carrier during the burst therefore reaches
the canceller as a phase that is linear within each segment, and the error of that line against a
drift of 2 Hz over the burst is below 10^-3 rad.

BCH decoder
-----------

The decoder takes the 250 message decisions as they come, one every 64 cycles, and computes the
syndromes ``S_1`` to ``S_12`` on the fly. After the last bit it finds the error locator with the
Berlekamp-Massey algorithm and its roots with a Chien search over the 250 positions. An error in
bit ``c[i]`` has the locator ``alpha^(249 - i)``. The word decodes when the locator has degree
``e`` of at most six and exactly ``e`` roots among those positions, and ``e`` bits are then
inverted. Otherwise it fails, and the report carries the decisions as they came. The decoder holds
the word until the next burst starts, for the report and the canceller.

Canceller
---------

The canceller re-spreads a decoded burst with its corrected bits and the tracker's segment records,
and sends one subtrahend word a cycle to the buffer, 9,602 words for a burst. For buffer sample
``b + m + delta_s`` of segment ``s`` it forms the phase by linear interpolation,
``Phi_s + (Phi_(s+1) - Phi_s) (m - 4096 s) / 4096``, and the subtrahend
``A_s exp(j phase) d (cI + j cQ)`` of burst sample ``m``, scaled back to sample units, rounded and
saturated to 4 bits. Samples outside the burst get a zero subtrahend. The bank subtracts it, with
saturation to -8 and 7, and writes the word back.

Sequencer
---------

The sequencer owns the burst table, selects peaks, and runs each burst through tracking, decoding,
reporting and cancellation, one burst at a time, as the interface note states. A burst's
``burst_cycles`` counts from the cycle in which the sequencer accepts its peak to the cycle in
which its last write-back lands. Tracking takes 19,200 cycles, decoding under 1,000 and cancelling
9,602, which leaves about 20,000 cycles of the 50,000 for hand-over.

Each entry holds its start (32 bits), bin, state (free, in progress, decoded, failed, retry) and
the flag of a burst that has already had a failed report. A decoded, failed or in-progress entry
suppresses peaks within two samples and one bin. The acquisition keeps a copy of the suppressing
entries, which the sequencer updates whenever an entry changes, so that the test for suppression
is local to the lanes.

Configuration ring
------------------

The chain, its shift, update and capture controls live on ``ring_clk``. The configuration that
the ``clk`` domain uses is a register copy in that domain, loaded from the chain by a four-phase
handshake: the ring raises a request, the ``clk`` domain sees it through a two-flop synchronizer,
copies the chain's configuration bytes (stable while the request is up) and raises its
acknowledge, which the ring sees through its own two-flop synchronizer before it lowers the
request. Capture works the same way in the other direction: the ``clk`` domain snapshots status and
configuration into hold registers, and the ring loads its chain from them once the acknowledge
arrives. Both are qualified crossings, and their data paths are bounded by one ``clk`` period.

Unit interfaces
---------------

Every interface between units is a valid/ready handshake unless a fixed latency is stated, so
that registered stages can be added where the floorplan needs them. Sample counts are 32 bits.
Ring word addresses are 15 bits. Every unit has ``clk``, ``rst_n`` (the synchronized reset) and
``clear``, a synchronous return to the reset state that the self-test raises while it runs.

Capture to buffer
   ``cap_valid``, ``cap_ready``, ``cap_addr[14:0]``, ``cap_data[63:0]``. One word to write. The
   committed count grows by eight when the buffer accepts it.

Stream requests, for the acquisition (``acq_``), tracker (``trk_``) and canceller (``cxl_``)
   ``X_req_valid``, ``X_req_ready``, ``X_req_addr[14:0]``, ``X_req_words[13:0]``. A run of
   consecutive words from ``addr``, wrapping after word 24,575. The buffer holds one run in progress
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
   0: move to the next).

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
