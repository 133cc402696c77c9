Merak-Demod design plan
=======================

Merak-Demod is the burst demodulator of one return-carrier group of the hub
receiver. The channelizer writes 8-bit I/Q samples into a ring of six SRAMs.
For each burst in the time plan, the search engine finds the code phase and
frequency bin of the burst's preamble, the peak picker decides whether a burst
is there, and the tracking unit locks a carrier loop and a chip-timing loop and
despreads the payload into soft symbols for the decoder. Software loads codes,
loop settings and the time plan through an AHB-Lite slave.

The block is one flat level, ``merak_demod``, on IHP SG13G2, with eight SRAM
macros and about 52,300 placed cells at 8 correlators. Ports and registers are
specified in the Merak-Demod interface document. This plan is the
specification, and each number that the reference model, the RTL and the
testbench share is given here once.

Signal processing
-----------------

Samples and the ring
~~~~~~~~~~~~~~~~~~~~

A sample is ``fe_i`` and ``fe_q``, each a signed 8-bit two's complement value,
taken on a rising edge of ``clk_fe`` with ``fe_valid`` high. The nominal rate
is 20 Msps, one sample every four ``clk_fe`` cycles, but any pattern of
``fe_valid`` is legal. A sample packs into 16 bits as ``{I, Q}`` (I in bits
15:8).

Samples are numbered from the front-end reset: the first sample after
``rst_fe_n`` (or the soft reset) releases has sample count 0. Two consecutive
samples form a ring word, the even one in bits 15:0 and the odd one in bits
31:16, so the word count is the sample count divided by two. The ring holds
3,072 words (6,144 samples) in six 512-word banks. Word ``w`` of the stream is
stored at ring address ``w mod 3072``, which is bank ``address / 512`` and row
``address mod 512``. A ring sample address is ``2 x ring address + (count mod
2)``, from 0 to 6,143.

The core side names samples in two ways at once: a 17-bit sample count (modulo
2^17) for comparisons with the writer, and a 13-bit ring sample address for
reads. Both advance together, the ring sample address wrapping from 6,143 to 0.

Codes and the burst format
~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip lasts two samples (10 Mchip/s at 20 Msps). A code is 64 chips, so one
code period is 128 samples. The code table holds eight codes. Chip ``c`` of a
code is bit ``c mod 32`` of code word ``c / 32``, and a chip bit of 0 means +1
and 1 means -1. The chip that applies to sample offset ``k`` from the start of
a burst is ``(k mod 128) / 2``.

A burst starts with a preamble of 512 samples (four code periods) whose symbol
is +1, followed by ``nsym`` payload symbols (0 to 28) of one code period each.
Payload symbols take one of the four values +1, +j, -1, -j. The burst length is
``512 + 128 x nsym`` samples, so a full burst fills a 4,096-sample slot.

Marker and search window
~~~~~~~~~~~~~~~~~~~~~~~~

A burst's marker is the sample count of the next sample to be written when
``fe_ingest`` takes the burst's start event, together with its ring sample
address. The search window starts 64 samples before the marker:
``W = marker - 64``. The search tests 128 phase hypotheses ``p`` (0 to 127),
hypothesis ``p`` meaning that the preamble starts at sample ``W + p``. A burst
that starts within 64 samples of its marker is therefore found, and the header
reports ``p - 64`` as the start offset.

Search
~~~~~~

The search covers eight frequency bins. Bin ``b`` (0 to 7) has the phase
increment ``inc(b) = 32 x (2b - 7)`` in units of 2^-16 cycles per sample, so
bins are spaced 64 units (1/1,024 cycle per sample, 19.53 kHz at 20 Msps) and
span -224 to +224.

``CORRELATORS`` (C) correlators per bin run in parallel, 8 in this design (see
Size). A search is two bin groups, bins 0 to 3 and bins 4 to 7, each of
``Q = ceil(128 / C)`` passes. Pass ``q`` of a group covers the phases ``p0 = q x C``
to ``min(p0 + C, 128) - 1``. When C does not divide 128 the last pass covers
only the phases left, so a search always gives exactly 1,024 energies. A pass
reads 512 samples ``x[W + p0 + n]``, ``n = 0 .. 511``, one per cycle.

Each sample is first rotated into the four bins of the group. With the phase
``phi = (n x inc(b)) mod 2^16`` and the sector ``t = phi >> 12`` (0 to 15):

==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
t   0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
cs  31   29   22   12   0    -12  -22  -29  -31  -29  -22  -12  0    12   22   29
sn  0    12   22   29   31   29   22   12   0    -12  -22  -29  -31  -29  -22  -12
==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The rotated sample is ``rI = (I x cs + Q x sn) >>> 5`` and ``rQ = (Q x cs -
I x sn) >>> 5``, where ``>>>`` is an arithmetic shift (rounding towards minus
infinity). Both are 9-bit signed values.

Correlator ``j`` of the pass (phase ``p = p0 + j``) multiplies the rotated
sample by the chip ``code[((n - j) mod 128) / 2]`` and adds it into an 18-bit
signed accumulator pair ``(AI, AQ)``, so each pass updates ``4 x C`` complex
accumulators. Samples before the preamble's start take the code cyclically,
which costs at most C of 512 samples of correlation and lets every pass last
exactly 512 cycles.

At the end of a pass the accumulators are copied to dump registers and
cleared. The energy of each accumulator pair is

``E = min((AI x AI + AQ x AQ) >> 16, 65535)``

a 16-bit unsigned value, computed from the dump registers while the next pass
runs. Energy ``(b, p)`` is written to search-grid word ``64 x b + p / 2``, bits
15:0 for even ``p`` and bits 31:16 for odd ``p``, with the SRAM's bit mask
selecting the half.

Detection
~~~~~~~~~

The peak picker reads the 512 grid words in address order. The peak is the
largest energy. On equal energies the first in the order ``e = 128 x b + p``
wins. It also sums all 1,024 energies into ``S`` and forms the mean with
four fraction bits, ``M = S >> 6``. The burst is detected when

``Emax x 128 > M x threshold``

with ``threshold`` the 8-bit register field in eighths of the mean (default
160, that is 20 times the mean). The fraction bits matter because a window of
noise alone gives energies of 0 to about 20, whose whole-number mean is often
0 or 1. Over 200 windows of noise at a deviation of 12 the largest peak was
15.4 times the mean, and bursts at the generator's level give at least 120
times it. Neighbour energies are read after the scan. A neighbour outside the
grid (phase below 0 or above 127, bin below 0 or above 7) counts as 0.

The seeds for tracking are:

- start sample ``S0 = W + p*``,
- frequency ``f0 = inc(b*) + 16`` when ``E(b*+1, p*) > E(b*-1, p*)``,
  ``inc(b*) - 16`` when ``E(b*-1, p*) > E(b*+1, p*)``, otherwise ``inc(b*)``,
- timing fraction ``tau0 = +2048`` when ``E(b*, p*-1) > E(b*, p*+1)``,
  ``-2048`` when ``E(b*, p*+1) > E(b*, p*-1)``, otherwise 0,
- loop gain shift ``g = max(6 - (floor(log2(Emax)) >> 1), 0)``, which is 6
  for a peak energy below 4 and 0 from 4,096 up (see Tracking).

Tracking
~~~~~~~~

Tracking reads the burst once, one sample per cycle at most, from its first
preamble sample. Processing step ``k`` runs from 0 to ``512 + 128 x nsym - 1``
and takes the ring sample ``S0 + k + adj``, where ``adj`` is the timing
adjustment, starting at 0.

The carrier NCO holds a 16-bit phase ``theta`` and a 16-bit signed frequency
``f`` (units of 2^-16 cycles per sample), seeded with ``theta = 512`` and
``f = f0``. The sample of step ``k`` is derotated with ``t = theta >> 10`` (0 to
63), ``cs = round(127 cos(2 pi t / 64))`` and ``sn = round(127 sin(2 pi t /
64))`` (rounding half away from zero), as ``yI = (I x cs + Q x sn) >>> 7`` and
``yQ = (Q x cs - I x sn) >>> 7``. The seed of 512 is half a table step, so the
table entry is the one nearest the phase and the derotation has no mean error.
Between steps the NCO advances:
``theta(k+1) = theta(k) + f(k+1) + dtheta(k+1)`` modulo 2^16, where
``f(k+1)`` and ``dtheta(k+1)`` carry the loop updates described below.

Three despreaders share the derotated sample. The prompt takes the chip of step
``k``, the early one the chip of step ``k + 1`` and the late one the chip of
step ``k - 1`` (all cyclic over 128). Each keeps a 32-step partial sum (15-bit
signed, complex). The prompt also keeps a 128-step symbol sum ``(SI, SQ)``
(16-bit signed, complex) over each payload symbol.

The loops run once every 32 steps, on the sums of the segment that ends with
step ``k = 32s + 31``, and their result takes effect at step ``k + 8``, so the
loop delay is fixed in steps and does not depend on stalls. Update ``s`` of the
carrier loop works as follows, with the prompt partial sum ``(PI, PQ)``:

- Update 0 sets the coarse phase. ``dtheta`` is 8,192 (an eighth of a turn)
  times the octant nearest the angle of ``(PI, PQ)``: 0 when
  ``32 |PQ| <= 13 |PI|`` and ``PI >= 0``, 4 when that holds with ``PI < 0``,
  2 or 6 (``PQ >= 0`` or not) when ``32 |PI| <= 13 |PQ|``, and otherwise
  1, 3, 5 or 7 for the quadrant of ``(PI, PQ)``. ``f`` stays.
- Updates 1 to 15 lie in the preamble, whose error is data aided:
  ``e = PQ`` when ``PI >= 0``, ``e = PQ - PI`` when ``PI < 0`` and ``PQ >= 0``,
  ``e = PQ + PI`` when both are negative.
- In the payload the carrier loop updates once per symbol, at the symbol's
  last step (``k = 512 + 128 m + 127``), decision directed on the symbol sum:
  when ``|SI| >= |SQ|``, ``e = SQ`` if ``SI >= 0`` and ``-SQ`` otherwise. When
  ``|SI| < |SQ|``, ``e = -SI`` if ``SQ >= 0`` and ``SI`` otherwise. At the
  payload's other segment ends ``f`` stays and ``dtheta`` is 0.
- The error is scaled to ``e' = e x 2^g``, and the filter updates in one
  cycle: ``f = sat16(f + R(16 e', kf + a))`` and ``dtheta = R(16 e', kp + b)``,
  where ``R(x, n) = floor((x + 2^(n-1)) / 2^n)`` rounds half up (``R(x, 0) = x``)
  and the extra shifts ``a`` and ``b`` follow the table below.

=======================  ======  ======  ======  ======  ======  ======  ======
update                   1 - 3   4 - 7   8 - 15  symbol  symbol  symbol  symbol
                                                 0       1       2       3 on
=======================  ======  ======  ======  ======  ======  ======  ======
``a`` (frequency)        1       2       3       4       5       5       6
``b`` (phase)            0       1       1       2       2       3       3
=======================  ======  ======  ======  ======  ======  ======  ======

The timing loop updates at every segment end, preamble and payload alike:

- The timing error is ``et = (|EI| + |EQ|) - (|LI| + |LQ|)``. The timing
  fraction becomes ``tau = tau + ((et x 2^g) >>> kt)``, held in 18 signed
  bits with saturation. When ``tau >= 4096`` the loop takes ``adj = adj - 1``
  and ``tau = tau - 4096``. When ``tau <= -4096`` it takes ``adj = adj + 1`` and
  ``tau = tau + 4096``. ``adj`` is held between -16 and +15, and at a limit
  the step in ``adj`` is not taken but ``tau`` still moves by 4,096.
- A positive timing error means that the early replica matches better, so the
  burst arrived earlier than assumed and a sample is repeated.

``sat16`` saturates to -32,768 .. 32,767. ``kp``, ``kf`` and ``kt`` are 4-bit
register fields. The new ``f``, ``dtheta`` and ``adj`` apply from step
``k + 8`` on, ``dtheta`` for that one step. Both saturations act on the exact
sum, so no intermediate value may wrap.

The partial sums, and with them ``e`` and ``et``, grow with the burst's
amplitude, while LOOP sets the gains once for all bursts. The gain shift ``g``
takes the amplitude out. A +1 chip of complex magnitude ``A`` gives a peak
energy of at most about ``3.75 A^2`` (512 samples at the rotator's gain of
31/32), and less for a frequency between bins or a start between samples.
``2^h``, with ``h = floor(log2(Emax)) >> 1``, therefore lies between about
``A`` and ``2 A``, and every burst with ``g`` above 0 reaches the loops at an
``A x 2^g`` of about 32 to 96. For example a burst with ``A = 12`` has a peak
energy of about 400 to 500, hence ``h = 4`` and ``g = 2``, and its loops run like
those of a burst with ``A = 48``. Bursts above about ``A = 40`` take ``g = 0``.

The carrier loop is built as an estimator whose gains fall as it sees more of
the burst, as a least-squares fit of phase and frequency would. The coarse step
comes first because the seeds leave the phase anywhere on the circle: a loop
pulling in from half a turn drives ``f`` tens of units off before the phase
settles, and the narrow gains that follow could not bring it back. After it the
phase error is within about 22 degrees. The preamble's gains start wide, so the
seed's frequency error (up to about 48 units) is taken out within a few
updates, and fall by a factor of two at updates 4 and 8. In the payload, where
the frequency is nearly known, the loop runs on the symbol sum, whose decision
is as good as the symbol's own (a 32-step partial sum of a weak burst is
decided wrong often), and its gains fall further over the first symbols. The
increments are rounded because the floor of an arithmetic shift gives a bias of
half a unit per update, which at the payload's frequency gains was a drift of
tens of units over a burst.

With the reset LOOP (``kp = 2``, ``kf = 8``) and ``A x 2^g`` near 64, update
1 turns the phase by about 0.7 of its error and moves ``f`` by about 0.17 of
the frequency error per segment, and update 8 on by 0.35 and 0.04. The
payload's first update turns the phase by about 0.7 of the symbol's error and
moves ``f`` by about 0.35 of its frequency error per symbol.

Because ``(x x 2^c) >>> n`` is ``x << (c - n)`` for ``c >= n`` and
``x >>> (n - c)`` otherwise, the RTL needs one shifter per gain, whose amount
comes from the update count, and the rounding bit (bit ``n - 1`` of the
scaled error) enters the filter's adder as a carry. The carrier filter still
updates in one cycle, 9 cycles from the SRAM read of a segment's last sample
to the NCO phase that applies the update.

The table gives the model's share of detected bursts with a wrong symbol
decision (``model/loop_levels.py --bursts 2000``, with and without
``--whole``), with noise of 12 per component, the reset DETECT and LOOP, C = 8,
12 payload symbols, and a random code, payload, carrier phase, frequency
(-240 to +240 units) and start within 40 samples of the marker, on a whole
sample or with a fraction of a sample. The locked despreader derotates with the
true carrier phase and frequency from the nearest whole-sample start. Every
burst was detected but for 3 of 2,000 at ``A = 6`` with a fraction.

===============================  =====  =====  =====  =====  =====  ===========
``A``                            6      8      10     12     15     20 to 160
===============================  =====  =====  =====  =====  =====  ===========
``g``                            3, 4   2, 3   2, 3   2, 3   2      0 to 2
whole sample, loops              5.7%   0.3%   0.05%  0      0      0
fraction, loops                  19.5%  1.9%   0.3%   0.05%  0      0
fraction, locked despreader      0.7%   0      0      0      0      0
===============================  =====  =====  =====  =====  =====  ===========

From ``A = 15`` up the loops decide every burst right. Below it they still miss
some bursts that a locked despreader decides right, most of them by one symbol
rather than a lost lock. The phase that the loop holds over the first payload
symbols is a prediction from the preamble, and at ``A = 8`` even a
least-squares fit of the preamble's 512 samples predicts it only to about 10
degrees rms, which with the symbol's own noise leaves a symbol wrong now and
then. Only an estimate that also used the symbols after the one being decided
could come closer to the locked despreader.

At the end of payload symbol ``m`` (step ``512 + 128 m + 127``) its soft value
is ``{sat8(SI >>> shift), sat8(SQ >>> shift)}``, with ``shift`` the 4-bit
register field (default 7) and ``sat8`` saturating to -128 .. 127.

Header and symbols
~~~~~~~~~~~~~~~~~~

Each burst in the time plan gives one header of six 16-bit beats on the
decoder link, followed by its symbols. The header leaves when tracking has
finished the preamble, or at once for a burst that is lost, not detected or
overrun before that point. The beats are listed in the interface document. A
burst that is not detected, or lost, carries no symbols and its last header
beat has ``dec_last``. Otherwise the last symbol has ``dec_last``.

An overrun ends the burst where it is found. If the header has not left yet, it
leaves with the overrun flag and ``dec_last`` and no symbols follow. If it has,
the symbols stop and one status beat follows, with ``dec_header`` and
``dec_last`` both high and the first header beat's layout, overrun flag set.
The decoder therefore always learns that a burst was cut short, and every
symbol that it receives was despread from samples that were still in the ring.

Throughput
~~~~~~~~~~

``burst_cycles`` counts the core cycles from the start of a burst's search to
the end of its tracking, leaving out the cycles in which the search or tracking
waits for samples that are not yet in the ring. Bursts are processed one at a time in time-plan order.

With the decoder always ready, the count is exact. The search takes
``2 x Q x 512 + C + 8 x L + 20`` cycles, with ``L = 128 - (Q - 1) x C`` the
phases of a group's last pass. C cycles load the chip lines, ``8 x L`` drain
the last pass and 20 fill the pipeline, 92 in all at C = 8. The peak picker takes 529, and tracking ``K + 2 x K / 32 + 12``
for ``K = 512 + 128 x nsym`` steps, because each loop update holds the reads
for two cycles. So at C = 8 a burst of two payload symbols counts
16,476 + 529 + 828 = 17,833 cycles and a full burst (``nsym`` = 28) 21,369,
against the 24,064 cycles of a
4,096-sample slot at 20 Msps. A burst that is not detected stops counting when
the peak picker decides, three cycles before its end, and counts
``2 x Q x 512 + C + 8 x L + 20 + 526`` (17,002 at C = 8). Cycles in which the decoder holds
``dec_ready`` low and stalls tracking do count. A cycle in which tracking waits for a sample
is left out even when a loop update holds it too, so a full burst in
consecutive slots, whose tracking catches up with the writer near its end,
counts a few cycles less (21,361 in the workload run).

Units
-----

============================  ===========  ==============================================================
unit                          clock        function
============================  ===========  ==============================================================
``fe_ingest``                 clk_fe       sample pairing, ring write, write count, markers, stop handshake
``sample_ring``               both         six ``ram_2p_512x32``, capture registers, read multiplexer
``ncr_timer``                 clk_ncr      network time, time-plan queue read side, wake, window, start
``burst_sequencer``           clk_core     burst order, ring read ownership, header, overrun, status
``core_clock_control``        clk_core     root gate enable on the free-running branch
``search_engine``             clk_core     passes, rotator, correlator array, dump registers, energies
``search_grid``               clk_core     two ``ram_1p_512x32``, ping-pong select
``peak_picker``               clk_core     grid scan, peak, neighbours, mean, detection, seeds
``tracking``                  clk_core     NCO, derotator, despreaders, loops, symbol scaling
``decoder_link``              clk_core     header and symbol queue, valid/ready
``ahb_regs``                  hclk         AHB-Lite slave, shadow, queues into the core and ncr_timer
============================  ===========  ==============================================================

The wrappers are ``ram_2p_512x32``, ``ram_1p_512x32``, ``clock_gate``
(sg13g2_slgcp_1), ``clock_mux``, ``sync_bit`` (two flops), ``reset_sync``,
``handshake`` (four-phase request and acknowledge with held data) and
``async_fifo`` (Gray pointers, power-of-two depth).

Burst flow
~~~~~~~~~~

1. Software writes a time-plan entry (start tick, code, ``nsym``). It crosses
   to ``ncr_timer`` through the 8-entry time-plan queue.
2. ``ncr_timer`` raises the wake level ``wake_lead`` ticks before the start
   tick and the window level ``window_lead`` ticks before it. At the start
   tick it pushes a start event (tick, code, ``nsym``, late flag) into the
   4-entry start queue towards ``fe_ingest``. The wake level stays high until
   the start queue's write side sees the event taken.
3. ``fe_ingest`` takes the event, records the marker, keeps its own burst
   window open until sample ``marker + length + 79`` has been written (63
   samples for the latest start that the search accepts, and 16 for the timing
   loop's adjustment), and
   pushes a burst descriptor (marker count and address, tick, code, ``nsym``,
   lost flag) into the 4-entry descriptor queue towards the core. A burst
   taken while the window is open moves the window's end only if its own end
   is later, so a short burst inside a longer one's span leaves the window open
   until the longer one's end.
4. ``burst_sequencer`` pops the descriptor, latches the code and the loop
   settings for the burst, and runs the search, the peak picker and tracking in
   turn. It owns the ring's read port and the header.

Entries whose start tick has already passed when they reach the head of the
queue in ``ncr_timer`` are not dropped silently: their start event leaves at
once with the late flag, and their header carries the lost flag. The same
happens to a start event that ``fe_ingest`` takes while a stop is granted.

From release 3.2 on, a start event that waited behind a full descriptor queue
is lost too, because its marker would be the sample count at the end of the
wait and its burst would be searched where none of its samples lie (design
review O2). The rule, as the testbench checks it, is:

    A start event is taken as lost if, at a clk_fe edge after the last edge at
    which ``fe_ingest`` saw the start queue empty and before its take, the start
    queue held an event while ``fe_ingest`` had a descriptor pending and the
    descriptor queue was full.

``fe_ingest`` keeps this as one register, ``start_held``. It is set in any
cycle in which the start queue holds an event behind a pending descriptor and a
full descriptor queue, it is cleared when the start queue reads empty or by the
front-end reset, and every event taken while it is set leaves with the lost
flag. Every event queued during the wait is therefore marked, not only the one
at the head when the queue filled. A reset of the network clock alone empties
the start queue, which clears the mark, so the next on-time event is not lost.
An event that joins the start queue only in the few clk_fe cycles in which
marked events drain after the wait is marked as well, since ``fe_ingest`` sees
the start queue only as empty or not. In ordinary traffic the descriptor queue
never fills, so no burst changes. A lost event opens no burst window, so a stop
requested during such a wait is granted once the queues have drained after the
decoder lets go (review O4).

The model carries the rule itself, as a function of a per-edge trace of the
start queue's empty flag, the pending descriptor, the descriptor queue's full
flag and the takes. The testbench's expectations carry what depends on the
queues: which events wait, with four descriptor entries, one pending descriptor
and four start-queue entries, which bursts end as overrun, the stop grant, and
what a reset of the network clock does to the start queue.

Core sequencing
~~~~~~~~~~~~~~~

The search engine, peak picker and tracking each report when they wait for
samples. A position ``q`` is written when ``2 x write_count - q``, taken as a
17-bit signed difference, is at least 1. The ring is overrun when that
difference for the oldest sample that the burst still needs (``W`` during the
search and peak picking, the current tracking position afterwards) reaches
``6144 - 64``. From release 1.1 on the overrun check takes the difference
unsigned, because the oldest needed sample is always written, so a burst whose
window start lies 65,536 samples or more behind the writer (a wait of over
3.28 ms at 20 Msps) also ends as overrun. The 64-sample guard covers the synchronizer delay of the write
count. An overrun, and a front-end reset seen by the core, end the burst as
described above and count in the overrun counter.

From release 1.1 on, the check stops once tracking's last read of the burst
has returned from the ring (``tracking.reads_done``), because the ring then
holds nothing that the burst still needs. From that cycle until the burst
ends, neither the write count nor a front-end reset can end the burst as
overrun, so a decoder may hold ``dec_ready`` low for any time at the end of a
burst and still receive every symbol. A burst whose samples are still needed
is checked as before. The interface document lists the outcome of such a stall
together with the other requests (section Decoder stall at the end of a
burst).

Memories
--------

================================  ================================  ==========================================================
instances                         macro                             use
================================  ================================  ==========================================================
``u_sample_ring.u_bank[0..5]``    RM_IHPSG13_2P_512x32_c2_bm_bist   ring, port A writes on clk_fe and port B reads on clk_core
``u_search_grid.u_bank[0..1]``    RM_IHPSG13_1P_512x32_c2_bm_bist   search grid, one bank per burst in turn
================================  ================================  ==========================================================

From release 4.0 on, the ring is ``u_sample_ring.u_bank[0..2]``, three
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (section The 1024x32 ring).

Port A of the ring never reads and port B never writes. The ring is written a
whole word at a time with the bit mask tied high. Every ``*_DLY`` pin is tied to
1 and the BIST inputs are tied off. Each read data pin goes straight to a
capture register placed at the macro. The read multiplexer follows one cycle
later, so a ring or grid read returns its data in a register two cycles after
the request. The SRAM read sets the core clock: clock to data out is 6.4 to
6.9 ns at the slow corner against 8.51 ns less 5% derate and 0.2553 ns of
uncertainty.

Clocks and modes
----------------

========  =========  =========  ====================  ===================  ==============
clock     frequency  period ns  setup uncertainty ns  hold uncertainty ns  modes
========  =========  =========  ====================  ===================  ==============
clk_core  117.5 MHz  8.510      0.2553                0.050                func
clk_fe    80 MHz     12.500     0.375                 0.050                func
hclk      50 MHz     20.000     0.600                 0.050                func
clk_ncr   27 MHz     37.037     1.1111                0.050                func
clk_scan  25 MHz     40.000     1.200                 0.050                shift, capture
========  =========  =========  ====================  ===================  ==============

The modes are ``func`` (``test_mode`` and ``scan_en`` low), ``shift`` (both
high) and, from release 1.2, ``capture`` (``test_mode`` high, ``scan_en``
switching). Each domain's root is a ``clock_mux`` that selects ``clk_scan`` in
test mode. The four functional clocks are asynchronous to each other, and in
func every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. In shift and capture all four domains run on
clk_scan, and capture times every such crossing as an ordinary clk_scan path,
setup and hold, with no exception.

clk_core is gated at its root, after its mux, by a ``clock_gate`` whose test
enable is ``scan_en``. ``core_clock_control`` runs on the free-running branch
with the core reset synchronizer, the synchronizers of every request that
reaches the core, and the source side of the status transfer to hclk. The gate
is open while a descriptor, a configuration write or a wake is pending, while
a burst is in progress, while the decoder link holds a beat, and while the
core reset or soft reset is asserted or releasing. The wake covers the start
event's way to the core. ``ncr_timer`` holds the wake level from the wake mark
until the start queue's write side has seen ``fe_ingest`` take the event,
which is two clk_ncr cycles (74 ns) after the take at the earliest. By then
the descriptor has been pushed (two clk_fe cycles after the take) and its
pointer has crossed into the core's pending flag (three clk_core cycles), 51 ns
after the take at the latest, so the gate stays open from the wake to the end
of the burst whatever the clocks' phases. The status transfer needs no
gated clock: it sends a fresh snapshot of the counters each time the previous
one is acknowledged, so a stopped hclk only pauses it and never holds the gate
open. A 16-bit counter of gate closures is readable in the status registers.

Stop and restart follow three rules. No domain waits on hclk. Every crossing is
level based (toggle, four-phase handshake or Gray-pointer queue), so a stopped
clock freezes a transfer and a restart completes it. A retune never overlaps a
burst window: ``fe_stop_ack`` rises only while neither the window level from
``ncr_timer`` nor the front end's own burst window is open, the start queue is
empty and no descriptor waits to be pushed. The window lead must be at least
64 samples (87 ticks) plus three ticks of synchronizer plus the channelizer's
longest retune, as the integration notes state.

Clock gating
~~~~~~~~~~~~

Release 2.0 implements release 1.2's RTL anew on the same outline, pins and
floorplan, with clock gates that synthesis infers on the enable registers. The
aim is power. Release 1.2's sign-off put the block at 58.7 mW at the typical
corner over the whole ``workload`` run, and release 2.0 must come to at most
47.0 mW. Of release 1.2's figure, 30.7 mW went to the 8,712 flip-flops (the
search engine's 3,176 took 11.6 mW, ``burst_sequencer``'s 973 took 4.7 mW and
tracking's 781 took 3.4 mW), 23.6 mW to the 2,494 cells of the clock trees
(14.4 mW in ``sg13g2_buf_8`` and 6.2 mW in ``sg13g2_buf_16``), 3.4 mW to logic
and other buffers and 1.0 mW to the SRAMs, so about 92% is clock. A register
that holds its value through a multiplexer still takes every clock edge, and so
does its share of the tree. A gate stops both while its enable is low. The
trees are the other half of the clock power, so release 2.0 also sizes them for
power.

The gate is ``sg13g2_slgcp_1``. The functional enable drives its GATE pin and
``scan_en`` its test pin SCE, so in shift every gate is open and the chains
pass through every gated register. In func, and at the capture edge, each gate
follows its enable.

The smallest group worth a gate follows from the typical corner's Liberty. Per
cycle (internal energy, rise plus fall, middle of each table) the clock pin of
``sg13g2_sdfrbpq_1`` takes 0.0218 pJ, the gate's CLK pin 0.0152 pJ in every
cycle and its GCLK 0.0148 pJ in each cycle that it is open, and a leaf buffer
0.077 pJ (``buf_8``), 0.038 pJ (``buf_4``) or 0.020 pJ (``buf_2``). A group
of ``n`` registers whose enable is high in a share ``a`` of the cycles saves
``0.0218 x n x (1 - a)`` and costs ``0.0152 + a x (0.0148 + leaf)``, so the
gate pays from

``n = (0.0152 + a x (0.0148 + leaf)) / (0.0218 x (1 - a))``

==========  ==========  ===============  ===============
open share  no leaf     ``buf_2`` leaf   ``buf_8`` leaf
==========  ==========  ===============  ===============
0.25        1.1         1.4              2.3
0.5         2.0         2.9              5.4
0.75        4.7         7.4              14.8
==========  ==========  ===============  ===============

With the gate open half the time a group pays from about two registers. We take
three, for the gate's input wire and the load of its clock pin on the parent
tree (5.0 fF against 2.9 fF for a flop). A gate drives its registers itself,
with no leaf buffer, since behind a ``buf_8`` a group of five saves power only
while it is open in fewer than half of the cycles.

Gated and ungated registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0's synthesis put in 339 gates over 1,580 register bits, besides the
RTL's own five (the root gate ``u_clock_gate`` and the search engine's four
dump gates). It splits a wide enable by the gate's drive, so most gates drive
four or five registers. The run record of the power work gives the count by
unit and clock. These registers get no gate of their own:

- Registers without an enable (3,831 bits), among them the synchronizer
  stages, which must sample on every edge, and the dump registers.
- The Gray pointers of the four queues and the ring's Gray write count. They
  are crossing sources and stay on their domain's clock, unjoined with other
  registers, so that the crossing check sees a plain launch.
- ``core_clock_control`` and the rest of clk_core's free-running branch. It
  decides the root gate and holds the synchronizers of every request that
  reaches the core.
- The 65 bits that ``overrun`` loads in ``burst_sequencer``
  (``count_overruns``, ``burst_cycles``, ``header_freq`` and
  ``header_offsets``). Release 1.2's worst func path (+0.203 ns, from
  ``u_tracking.data_valid``) ends at their enable. A gate would check the
  enable earlier by its own delay (0.3 to 0.4 ns at the slow corner), while the
  multiplexer that it replaces gives back only about 0.2 ns, so the path would
  miss by about 0.08 ns.
- Every hclk register. Nearly all of them (1,300 of 1,783) are port registers
  of the bus, and in the first tree the gates of the configuration queue's
  storage, which stands by the core, added a level to hclk's tree and moved its
  mean arrival from 1.41 ns to 1.92 ns at the slow corner. hclk runs at
  50 MHz, so its registers take about a sixth of the flip-flops' power.
- Enables that synthesis finds late or untimed, and sets under three bits.
  Most of these are the write sides of the queues and handshakes that two raw
  resets clear, and ``burst_sequencer``'s configuration copy (536 bits). The
  reports do not say why synthesis kept their multiplexers.

The synthesis view
^^^^^^^^^^^^^^^^^^

Synthesis infers no gate for a register whose clock comes through a multiplexer
of two clocks, nor for one whose enable is unknown in reset while its
asynchronous reset comes through the test-mode bypass of ``reset_sync`` or from
the soft reset's AND with a raw reset (a register of another clock). So release
2.0 synthesizes a view of the sources in which the four clock muxes, the 15
reset bypasses and those three ANDs are placeholder buffers, and whose SDC
times each reset port as an input of its own domain. A netlist step turns the
placeholders back into the RTL's cells (``sg13g2_mux2_2``, ``sg13g2_mux2_1``
and ``sg13g2_and2_1``) and ties the test pin of every inferred gate to
``scan_en``. It refuses a netlist in which synthesis read around a placeholder.
The layout netlist thus has the RTL's function. The project proves it in two
steps: the view's netlist against the view's RTL with synthesis's hints, and
the layout netlist against the restored netlist. The placeholders are the same
cells in the view's RTL and in its netlist, and the step puts the same cells
back in both places. Sign-off's equiv and rtl checks compare the final netlist
with the restored netlist and with the RTL itself. A proof in one step, of the
layout netlist against the RTL with the stages restored the same way as hints,
came to no answer.

Gates in the trees
^^^^^^^^^^^^^^^^^^

The clock tree stage builds the trees as in release 1.0, below each domain's
root and each gate, children first, with these changes:

- A gate with at most eight registers within the leaf span drives them itself
  and joins its parent's tree as a leaf buffer does (one level up from its
  registers). It takes 0.20 to 0.28 ns at the slow corner, a little more than
  the leaf buffer that it stands in for, so its registers come out close to
  their neighbours. A gate whose registers lie further apart (49 inferred
  gates), and the root and dump gates, get a tree of their own and join one
  level above its top.
- Leaves are ``sg13g2_buf_4`` (release 1.0: ``buf_8``) and balancing pads are
  ``sg13g2_buf_2`` (release 1.0: ``buf_4``), for power, except the pads that
  drive an SRAM clock pin, which are ``buf_4`` to keep that pin's edge within
  the SRAM's limit. Upper levels stay ``sg13g2_buf_16``, since their nets span
  the die.
- SRAM clock pins join two levels above the leaves. The SRAMs stand apart at
  the die's edges and were the latest sinks of their domains as leaves.
- Balancing pads each domain up to a set latest arrival on placement and again
  on the global routes, release 1.0's own, rather than to the domain's latest
  sink. The chip balances its registers to the block's mean arrival, so that
  mean stays where release 1.2 had it, and a late outlier no longer drags
  every branch after it. clk_core's targets are 0.05 ns earlier, and one pad
  ahead of its mux, on the functional input alone, takes the whole domain back
  up with far fewer pads and leaves clk_scan as it was.

With the gates in the trees, insertion must stay within 2.7 ns and skew within
0.6 ns per domain, and reset release within 1.5 ns. The tightest clock is
clk_scan in shift, which runs through a domain's mux, the root gate and an
inferred gate, all held open. Release 1.2's clock-tree check measured 2.524 ns
there, 0.176 ns under the limit and less than one gate's delay, so the trees
are planned against clk_scan's insertion with the gates in it. The mean clock
arrival at each interface's port registers must stay within 0.1 ns of release
1.2's at the slow and fast corners, as the project's clock-tree check measures
it (release 1.2: clk_core 2.370 ns, clk_fe 1.387 ns and hclk 1.405 ns late
arrival at the slow corner, 0.972, 0.576 and 0.632 ns at the fast one).

Release 4.2 keeps these rules and places hclk's tree by its sinks. The tree
builder put a top buffer at the middle of the buffers below it, and in release
4.1 three of hclk's four level-3 buffers served the time-plan queue at the east
end. The top buffer then landed on a ring macro, was moved out east, and the
root stood about 900 um from the 1,590 sinks west of it, so the bus port
registers came 0.16 ns after release 1.2's. Release 4.2's settings
(``flow/release_4_2``) therefore:

- put hclk's top buffer at the middle of its loads weighted by the sinks below
  each, off the macros' halos and the capture bands;
- bound the width of hclk's and clk_ncr's groups one level above the leaves to
  300 um, as the leaf groups are, since level-1 buffers drove the status
  transfer's small gates up to 830 um away;
- lift hclk's small gates that drive bus port registers one level, so their
  four or five flops are no longer hclk's latest sinks;
- stop the scan pads of hclk, clk_fe and clk_ncr 0.10 ns short of clk_core's
  mean in shift. clk_core's advanced SRAM clock pins put its registers high in
  its own range, and the narrower domains fit inside that range from there.

Each functional enable gets a clock-gating check, setup and hold at the gate's
GATE pin, in func and capture, which the timer infers from the gate cell's
Liberty. In capture, ``scan_en`` is timed to the test pin of every gate, as it
already is to the RTL's five. The synthesis report lists the enable slack of
every gate by synthesis's estimate of the layout.

Release 2.2
^^^^^^^^^^^

Release 2.2 takes the power further on release 2.0's outline, pins and pin
order, with a goal of 40.0 mW on the ``workload`` run. Release 2.0 left the
search engine at 13.2 mW, 6.35 mW of it in the accumulators (4 bins x 8
correlators x 2 x 18 = 1,152 bits) and rotation registers (72 bits), which have
no enable and take every clk_core edge, and it left 3,234 register bits with an
enable and no gate.

The search engine's datapath gate
"""""""""""""""""""""""""""""""""

The only RTL change of the release puts the rotation registers and the
accumulators behind one ``clock_gate``, ``u_search_engine.u_datapath_gate``,
whose enable is ``sector_valid | rotate_valid``. Its test pin takes
``scan_en`` like every other gate. The two stages are one cycle apart:
``sector_valid`` loads a sample into the rotation registers, and in the next
cycle ``rotate_valid`` adds it into the accumulators (or, with
``rotate_first``, starts them from it at a pass's first sample) while the
rotation registers load the next sample or return to zero. So the gate is open
in every cycle that either stage holds a sample, and for one cycle more after
each run of samples.

No energy can depend on a shut cycle. A shut cycle has ``sector_valid`` and
``rotate_valid`` low, so the cycle before it had ``sector_valid`` low, and the
last open cycle before it left the rotation registers at zero. Ungated, the
accumulators would add zero and the rotation registers would load zero in it,
which is what holding does. An abort clears both valids and may leave a sample
in the rotation registers. The next pass adds it once in its first open cycle,
and ``rotate_first`` then restarts every accumulator from the pass's first
sample, so it never reaches a dump. An enable of ``sector_valid`` or
``rotate_valid`` alone would lose the last or the first sample of every run,
which the writer-paced first pass breaks into many runs (review W2).

There are no clear cycles of their own: the clear is the ``rotate_first``
cycle, which is open anyway. A search opens the gate for its
``2 x 16 x 512 = 16,384`` reads, plus one cycle for each run of reads. An
unpaced search is one run (16,385 cycles, within ``2 x Q x 512 + 92`` =
16,476). Only pass 0 can wait for the writer, since by its end the writer is
ahead of every later pass, so a search opens the gate for at most
``16,476 + 512 = 16,988`` cycles. The project's power report holds the
workload's figure to that bound.

Enable groups
"""""""""""""

Most of what release 2.0 left ungated are the write sides of the queues and
the handshakes' halves. Their registers are cleared by the AND of two domains'
raw resets, which synthesis takes for no reset input, and it keeps the
multiplexer of every enable behind such a clear. The synthesis view of release
2.2 (``--crossing-resets``) makes each of these ANDs a placeholder buffer from
the raw reset of the side that holds the enables, gives each handshake's hclk
half a placeholder of its own from ``hresetn``, and gives the configuration
queue's read side clk_core's raw reset in place of ``hresetn``. The netlist
step puts the RTL's ``sg13g2_and2_1`` (and a buffer from ``hresetn`` for the
configuration queue) back, as for release 2.0's placeholders.

Synthesis then puts in 570 gates over 2,687 bits (release 2.0: 339 over 1,580).
The groups and their reasons:

===========================================  =====  =========================================================
group                                        bits   decision
===========================================  =====  =========================================================
descriptor queue's write side (clk_fe)       284    gated
start queue's write side (clk_ncr)           164    gated
time-plan queue's write side (hclk)          320    gated
status handshake, both halves                196    194 gated, one bit each half is not
network-time handshake, both halves          66     64 gated, one bit each half is not
``ncr_timer``                                145    gated (81 more than release 2.0)
``ahb_regs`` (hclk)                          664    not gated. Bus port registers, which hold hclk's mean
configuration queue's storage (hclk)         608    not gated. Port registers of the bus. Gated in a trial,
                                                    hclk's port-register mean moved 0.135 ns late or more, and
                                                    clk_scan's skew came to 0.673 ns
``burst_sequencer``'s configuration copy     536    not gated. Its enable decodes the word that the queue's
                                                    read multiplexer takes from hclk storage, and synthesis
                                                    counts it among the late or untimed enables
``overrun``'s bits in ``burst_sequencer``     65     not gated, enable slack (as release 2.0)
rest of ``burst_sequencer``                  118    not gated, late or untimed enables by synthesis's count
``fe_ingest``                                73     not gated, late or untimed enables by synthesis's count
``core_clock_control``                       16     not gated, it decides the root gate
smaller groups                               47     sets under three bits, late enables
===========================================  =====  =========================================================

The hclk groups (about 450 bits) are gated, which release 2.0 left out as a
whole. With release 2.0's hclk targets they moved hclk's port-register mean
0.131 ns late of release 1.2's, so hclk's balancing targets come down by
0.1 ns. The 245 inferred gates of release 2.0 that carry balancing pads keep
them: clk_core's port registers, most of them behind the decoder link's gates,
are the domain's early sinks.

Trees
"""""

The trees are release 2.0's with three changes. Buffers one level above the
leaves are ``sg13g2_buf_8``, since each drives a few leaves and gates close by,
and the levels above them keep ``sg13g2_buf_16``. Two pads stand ahead of
clk_core's mux, where release 2.0 had one, because with one the decoder link's
gated port registers came 0.127 ns early of release 1.2's. The hclk and clk_fe
balancing targets are 0.1 and 0.05 ns earlier. The datapath gate drives its
1,224 registers through a tree of its own that joins clk_core's tree one level
above its top, as the dump gates do. The project's clock-tree check reports the
latest sink behind it in func and in shift (review W4).

The flow's tighter edge limit at the SRAM inputs (0.45 ns) is removed in release
2.2. It never reached a pin in any release, since its filter matches no cell
once the design is placed. Sign-off's electrical check holds the SRAM inputs to
their own Liberty limit. The tie cells at the SRAMs are not shared: placement
gives every tied pin its own tie cell (1,694 at the SRAMs), and a shared tie
would drive up to 222 pins along a 680 um edge.

Expected and measured power by group, against release 2.0's 45.50 mW (the
measured figures are the differences of the power report's units between the
two sign-off runs):

================================================  ========  ==========================
group                                             expected  measured
================================================  ========  ==========================
search engine's datapath gate, with its leaves    2.5       1.54 in the unit, and the
                                                            tree behind the gate
configuration copy                                2.2       0 (not gated)
descriptor and start queues, status handshake     1.9       1.74
hclk groups                                       1.0       0.75
smaller groups                                    0.8       0.07
branch buffers ``buf_8``                          -         1.58 in the upper levels
total, mW                                         about 37  38.87
================================================  ========  ==========================

The 133.3 MHz grade (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is release 2.2's function with clk_core at 7.5 ns (133.3 MHz), on
release 1.2's outline, pins and pin order, so that the hub chip can take it in
release 2.2's place in a faster grade. Release 2.2 stays the 117.5 MHz part.
The other clocks, the modes, the port delays (4.4, 9 and 4.3 ns), the drive,
the load, the derates and the hold uncertainty are those of release 2.2. The
setup uncertainty stays at the limits' floor of 0.2553 ns, 30 ps more than 3%
of 7.5 ns. The grade's functional constraints derive every bound that release
2.2 takes from clk_core's period again from 7.5 ns: the raw resets' bound and
the crossings into and out of clk_core. Shift and capture keep release 2.2's
constraints.

No RTL change
^^^^^^^^^^^^^

On release 2.2's routed database with clk_core at 7.5 ns, four path classes
fail: the SRAM reads into the capture registers (197 endpoints, -0.209 ns),
the configuration copy (27, -0.489 ns), the burst sequencer's state into the
header request (2, -0.197 ns) and ``rotate_first`` into the accumulators (1,
-0.026 ns). Synthesized and laid out anew at 7.5 ns, release 2.2's sources
fail in one class only. The first layout's report gives the SRAM reads at
-0.086 ns (29 endpoints, all in the sample ring), and every other path at
+0.357 ns or better, the nearest being ``dec_ready`` into the decoder link
(+0.357 and +0.359 ns). Synthesis at the shorter target restructured the
configuration copy's decode, the header request and the carrier loop's
frequency update, and buffered ``rotate_first``. So release 3.0 has no RTL
change. Its sources are release 2.2's patched sources, the model and the
locked testbench are unchanged, and no latency is added anywhere. The
configuration copy keeps its multiplexers, as in release 2.2, and the register
stage that would have given its gate a timed enable was not needed.

The SRAM clock
^^^^^^^^^^^^^^

An SRAM read is launched at B_CLK (A_CLK for the search grid) and captured in
a scan flop one cycle later, so with the capture register's clock at ``t_c``::

    B_CLK + t_cq(B_DOUT) <= 7.5 + t_c - 0.2553 - t_setup + crpr

with ``t_cq`` about 6.96 to 7.11 ns at the slow corner (more with a slow edge
at the pin), ``t_setup`` 0.32 ns and a pessimism credit of about 0.17 ns. On
release 2.2's tree, B_CLK is 2.39 to 2.46 ns (late, slow) and the capture
registers about 2.32 ns, which leaves -0.209 ns at 7.5 ns. The SRAM clock must
therefore come at least 0.21 ns earlier, with some margin. It can come at most
0.6 ns before the domain's latest sink, since the clock-tree check counts every
macro clock pin in its domain's skew. With release 2.2's latest sink at
2.637 ns, that is B_CLK no earlier than about 2.04 ns, or about 0.41 ns earlier
than today. Removing all three pads of release 2.2 (B_CLK about 1.93 ns) or
joining one level higher (about 1.68 ns) breaks the skew limit (review K1).

The first layout at 7.5 ns showed a second effect. Without its pads, an SRAM
clock pin hangs at the end of a long wire from a level-two buffer, and B_CLK
arrives late with a 0.35 ns edge (2.33 ns at bank 4 of the ring), which also
slows the SRAM's clock to output. So release 3.0 gives every clk_core SRAM
clock pin one ``sg13g2_buf_16`` pad beside the pin, and pads it up to 0.2 ns
short of the domain's balancing target (2.15 ns instead of 2.35 ns). On the
release's layout B_CLK is 2.16 to 2.26 ns and A_CLK of the grid 2.13 to
2.17 ns, 0.19 to 0.33 ns earlier than in release 2.2. The worst read is then
the release's worst setup path.

In shift, clk_core's tree runs without its two root pads, so the SRAM pins
stand about 0.2 ns earlier again and become clk_scan's earliest sinks. hclk's
gated handshake registers are its latest, and with the domains' means balanced
in shift they stood 0.67 ns after the SRAMs. hclk's pads ahead of its mux in
shift therefore stop 0.15 ns short of the other domains' mean. Shift runs at
40 ns, and the chains' hold across domains is repaired as before.

clk_fe's port registers came 0.137 to 0.145 ns late of release 1.2's in the
first layouts, with ``sg13g2_buf_8`` one level above the leaves and with
``sg13g2_buf_16`` there alike. Their four gates now join clk_fe's tree one
level higher, which takes a level-one buffer (about 0.2 ns) out of their path.

Power goal
^^^^^^^^^^

The workload is fixed in real time (bursts on network-clock ticks, samples at
20 Msps) and a burst is fixed in cycles, so at 7.5 ns the bursts do the same
work in fewer nanoseconds and the per-burst energy stays. Only the part of the
power that clk_core's running clock sets grows with the clock: the trees above
the gates, the gates and the clock pins of the ungated registers. Release 2.2's
instance power on the workload, classed by each instance's clock source
(``scripts/power_split.py`` on release 2.2's final netlist and sign-off power
list), is:

=======================  ===================================  =====
clock source             class                                mW
=======================  ===================================  =====
clk_core, running        ungated registers                    10.02
clk_core, running        trees above the gates                7.82
clk_core, running        gates                                0.81
clk_core, per burst      registers behind gates               7.20
clk_core, per burst      trees behind the gates               2.59
clk_core, per burst      logic, ties and fill                 3.45
clk_core, per burst      SRAMs (all eight)                    1.02
clk_fe, hclk, clk_ncr    registers, trees and gates           5.96
total                                                         38.87
=======================  ===================================  =====

At 7.5 ns that gives ``14.26 + 5.96 + 18.65 x 8.51 / 7.5 = 41.4`` mW. The goal
of 42.5 mW leaves 1.1 mW (about 3%) for the sizing and buffers that closure
adds. A goal scaled whole (44.1 mW) would be loose (review K2). Release 2.2's
40.0 mW goal stays with release 2.2. The power report keeps its bounds of
release 2.2: the accumulator and rotation power is set per burst, so its miss
is expected again.

The 1024x32 ring (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub chip's memory list keeps one two-port macro,
``RM_IHPSG13_2P_1024x32_c2_bm_bist``, and drops the 512x32 two-port. Release
4.0 is release 3.2's function with the ring's 3,072 words in three of those
macros, at release 2.2's clocks (clk_core at 8.51 ns) and on release 1.2's
outline, pins and pin order, so the chip takes it in release 2.2's place. The
search grid keeps its two single-port 512x32 macros.

=================================  ==================  ==================
figure (kit's LEF and Liberty)     2P 512x32           2P 1024x32
=================================  ==================  ==================
size, um                           685.49 x 219.77     685.49 x 385.37
ring macros, area                  six, 0.904 mm2      three, 0.793 mm2
B_CLK to B_DOUT, slow, rise/fall   6.56 / 6.45 ns      7.41 / 7.30 ns
read energy, typical               36.01 pJ            48.27 pJ
write energy, typical              42.32 pJ            58.92 pJ
=================================  ==================  ==================

The input setup and hold tables of the two macros are equal at every corner.

Ring banks
^^^^^^^^^^

Word address bits [11:10] pick the bank and bits [9:0] the row. The ring ends
at word 3,071, so bank 3 never occurs, and the top level checks in simulation
that neither clock addresses it once its domain has been in reset. Only the
addressed bank's ``B_MEN`` and ``B_REN`` rise on a read and only the written
bank's ``A_MEN`` and ``A_WEN`` on a write. Each data pin still goes straight to
one capture register at its macro (96 in all, 96 fewer than before), and the
three-to-one multiplexer follows a cycle later, so a ring read returns its data
in a register two cycles after the request and no other unit changes. BIST
stays tied off and every ``*_DLY`` pin is tied to 1.

A read of the word that the front end writes in the same cycle has no outcome
that the macro promises, because the two ports run on unrelated clocks. It can
only happen in an overrun, which the overrun guard flags (interface document,
section Decoder link), so the burst that could see it is reported as overrun
and its symbols are not used.

SRAM read budget
^^^^^^^^^^^^^^^^

An SRAM read is launched at B_CLK and captured one cycle later in a scan flop
at the macro, so with the capture register's clock at ``t_c``::

    B_CLK + 1.05 t_cq(B_DOUT) <= 8.51 + t_c - 0.2553 - t_setup + crpr

The 1024x32's access is 0.85 ns longer than the 512x32's at the slow corner,
0.89 ns with the 5% late derate. On release 2.2's layout the worst read has
+0.803 ns at 8.51 ns, which leaves about -0.09 ns with the larger macro.
Release 3.0's layout timed at 8.51 ns has +1.061 ns with its SRAM clock
arrangement (a ``sg13g2_buf_16`` pad at each SRAM clock pin, padded to 0.2 ns
short of the domain's target), which leaves about +0.17 ns. At 7.5 ns the
access alone (7.8 ns derated) exceeds the period, so release 4.0 is a 117.5 MHz
part only. With ``t_cq`` 7.45 ns at the pin (7.82 ns derated), ``t_setup``
0.32 ns and a pessimism credit of about 0.12 ns, the read meets timing while
B_CLK comes at most about 0.23 ns after its capture register's clock.

Release 4.0 starts from release 3.0's arrangement and moves B_CLK earlier
still, within the clock-tree check's 0.6 ns skew and 2.7 ns insertion. The
ring and grid macros join clk_core's tree one level higher than in release 3.0
(level three), and their pins are padded up to the domain's target less
0.3 ns instead of 0.2 ns. A macro 385 um high also broke two assumptions of
release 3.0's trees. A tree now places a macro pin at the pin's own place
rather than at the macro's middle, and a tree buffer or pad whose place falls
on a macro or its halo is moved out beside it, on the side nearest its loads.
The run record of release 4.0 gives the runs that led there.

On release 4.0's layout the project's clock-tree check (slow corner) gives
B_CLK at 2.16, 2.16 and 2.05 ns for banks 0 to 2 and the grid's A_CLK at
2.09 ns, against capture registers at 2.30 to 2.45 ns. Sign-off gives the
worst read +0.289 ns (bank 2), which is the release's worst setup path, and
clk_core's skew in the check is 0.442 ns, with bank 2's B_CLK its earliest
sink.

Power goal
^^^^^^^^^^

The goal is at most 41.0 mW on the workload at the typical corner. Release
2.2 measured 38.87 mW at 8.51 ns. The larger macros add at most 1.61 mW of
access energy, which is a read in every core cycle (117.5 M/s at 12.26 pJ more,
1.44 mW) and one word write per two samples at 20 Msps (10 M/s at 16.60 pJ
more, 0.17 mW). Release 3.0's SRAM clock pads add at most 0.41 mW (0.47 mW at
7.5 ns). That is 40.89 mW, rounded up. The number of accesses does not change,
only their energy, so a goal built on release 2.2's 40.0 mW goal rather than
its measured power would let about 1 mW of regression pass (review Q3).

The expected figure by class starts from release 2.2's measured classes
(section The 133.3 MHz grade, Power goal) and changes three of them. The
workload's activity counts the ring's accesses: ``B_MEN`` is high in 0.822 of
the core cycles over the three banks (96.6 M reads/s) and the front end's
write enable in 0.124 of clk_fe's (9.9 M writes/s), so the larger macros add
1.18 mW and 0.16 mW at the energies above. The 96 capture registers that go
take 0.47 mW of ungated clock pins (4.9 uW each), and release 3.0's SRAM clock
pads add at most 0.41 mW above the gates. Sign-off's run of release 4.0
(``make r40-power-split``) gives:

=======================  ===================================  ========  ========
clock source             class                                expected  measured
=======================  ===================================  ========  ========
clk_core, running        ungated registers                    9.55      9.60
clk_core, running        trees above the gates                8.23      7.06
clk_core, running        gates                                0.81      0.81
clk_core, per burst      registers behind gates               7.20      7.21
clk_core, per burst      trees behind the gates               2.59      2.38
clk_core, per burst      logic, ties, spares and fill         3.45      3.36
clk_core, per burst      SRAMs (all five)                     2.36      1.51
clk_fe, hclk, clk_ncr    registers, trees and gates           5.96      6.19
total                                                         40.15     38.12
=======================  ===================================  ========  ========

Two classes come in well under the expectation. The trees above the gates have
809 cells against release 2.2's 953 and take 0.76 mW less, which the
expectation did not foresee. The SRAMs' figure is sign-off's Liberty power on the
workload's activity, which gave release 2.2's six ring macros 0.97 mW where
the counted reads and writes at the datasheet energies give about 3.9 mW, so
the count-based part of the expectation is an upper bound. The other domains' trees
and gates have 931 cells against 724 and take 0.23 mW more, which the layout's
new trees gave and the expectation did not foresee.

Crossings
~~~~~~~~~

=====================  ==============  ===========================  ======================================
crossing               scheme          from, to                     cleared by
=====================  ==============  ===========================  ======================================
time-plan queue        async_fifo x8   hclk to clk_ncr              hresetn, rst_ncr_n, soft reset
configuration queue    async_fifo x16  hclk to clk_core             hresetn only
start queue            async_fifo x4   clk_ncr to clk_fe            rst_ncr_n, rst_fe_n, soft reset
descriptor queue       async_fifo x4   clk_fe to clk_core           rst_fe_n, rst_core_n, soft reset
write count            16-bit Gray     clk_fe to clk_core           rst_fe_n, rst_core_n, soft reset
window level           sync_bit        clk_ncr to clk_fe            its source's reset
wake level             sync_bit        clk_ncr to clk_core          its source's reset
core status            handshake       clk_core to hclk             rst_core_n, hresetn, soft reset
network time           handshake       clk_ncr to hclk              rst_ncr_n, hresetn, soft reset
reset states           sync_bit x3     each domain to hclk          hresetn
time plan idle         sync_bit        clk_ncr to hclk              hresetn
window and wake leads  static          hclk to clk_ncr              none (changed only while idle)
=====================  ==============  ===========================  ======================================

The window and wake leads are read by ``ncr_timer`` straight from the TP_LEADS
register. Software may change them only while STATUS shows the time plan idle,
so the network-clock side never samples them while they change.

A crossing that two resets can clear takes both raw resets, ANDed, as an
asynchronous reset on both halves, and each half releases through a
``reset_sync`` on its own clock. So a reset of either side clears both halves
at once, even while the other side's clock is stopped.

The flops of one half take that reset through a tree, up to about half a
nanosecond apart, while the logic that reads the half may be on the other
side's reset and keep running. A compare of two pointers that clear at
different times can then read "not empty" for a moment and hand the reader an
entry that it took before. So every output of ``async_fifo`` that such logic
samples is a flop of the half, set by the half's reset: the empty flag and the
head word on the read side, and the full and empty flags and the free count on
the write side. The core gate's descriptor and configuration pending flags are
held the same way in ``core_clock_control``. A flag shows a pointer that has
crossed one cycle later than a compare of the synchronizer's output would.

Resets
------

==========  ========  =========================================  =============================
reset       domain    released by                                minimum length
==========  ========  =========================================  =============================
rst_core_n  clk_core  ``reset_sync`` on the free-running branch  two clk_core cycles (17.0 ns)
rst_fe_n    clk_fe    ``reset_sync`` in clk_fe                   two clk_fe cycles (25.0 ns)
hresetn     hclk      ``reset_sync`` in hclk                     two hclk cycles (40.0 ns)
rst_ncr_n   clk_ncr   ``reset_sync`` in clk_ncr                  two clk_ncr cycles (74.1 ns)
==========  ========  =========================================  =============================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. Each control register takes its domain's reset
asynchronously, so assertion needs no clock edge and a reset of the minimum
length clears all control state even with the domain's clock stopped. The
release then takes two edges of the domain's clock. Datapath registers
without a reset are qualified by a reset valid flag.

The soft reset bit (CTRL.SOFT_RESET) resets the core, front-end and
network-clock logic, and the crossings between them, for as long as it is
set. It does not reset ``ahb_regs``, the configuration queue or the core's
copy of the configuration.

What a reset of one domain does:

- ``rst_core_n`` alone: the burst in progress is abandoned without a header
  or further symbols, the decoder link empties, the descriptor queue and
  write-count synchronizer are cleared on both sides, and the status counters
  clear. The code table and loop settings keep their values.
- ``rst_fe_n`` alone: the sample count restarts at 0, the start and descriptor
  queues are cleared on both sides, and a burst in progress in the core ends as
  overrun (its samples are gone). From release 1.1 on, a burst whose last
  sample tracking has already read is not ended: its remaining symbols are
  delivered.
- ``hresetn`` alone: the shadow registers and the core's copy of the
  configuration return to their reset values together, because the
  configuration queue and the core copy take only this reset. The time-plan
  queue is cleared on both sides. Bursts already in ``ncr_timer`` go on.
- ``rst_ncr_n`` alone: the network time restarts at 0 and the time-plan and
  start queues are cleared on both sides. Bursts already in the front end or
  core go on.

No port accepts a transfer while the logic behind it is in reset. The AHB
address phase is captured in registers without reset, ``hreadyout`` stays high
while no transfer is captured, and a transfer captured while the synchronized
hresetn is still asserted is stalled in its data phase until release and then
carried out. A write to the time-plan registers while the network-clock domain
is in reset gets an ERROR response. In test mode every ``reset_sync`` passes
its input straight through, so the test controller holds the resets inactive
during shift.

Size
----

The planned size is about 52,300 placed cells with ``CORRELATORS`` at 8. The
requirements estimated about 30,000 placed cells with 16 correlators, and no
allowed value comes near that.

The estimate left out three costs, as the review found (Merak-Demod design
review, finding R9). The kit has no adder cell, so the accumulators and loop
adders are built bit by bit. About 1,760 unused SRAM inputs each need a tie
cell. The clock trees come on top. The review put 16 correlators at 37,000 to
43,000 placed cells and expected the first synthesis to settle near 11 or 12.

The first synthesis then showed that even the smallest value is far above the
estimate (the run record "First synthesis and the choice of CORRELATORS"). The
search engine costs about 5,200 cells for itself and about 1,200 for each
correlator. The other units and the top level come to about 26,700 cells, and
layout adds about 14,600 more for ties, port buffers, repair, the scan enable
and the clock and reset trees. The rule is to take the allowed value nearest
the estimate among those at which the pass count ``ceil(128 / C)`` falls (8, 9,
10, 11, 12, 13, 15, 16, 19 and 22), so that no correlator is only padding. That
value is 8. A burst then keeps the core busy for at most 21,369 of the 24,064
cycles in a slot (see Throughput).

Synthesized cells by unit, from ``make cell-count`` on the frozen RTL, with the
units kept in place:

==================  ======  ========  =========  =====================  ========
unit                cells   area um2  registers  without buffers, ties  area um2
==================  ======  ========  =========  =====================  ========
decoder_link        823     13,650    152        679                    12,600
fe_ingest           848     16,859    234        608                    15,369
search_grid         203     5,658     98         146                    5,304
sample_ring         428     13,305    230        387                    12,893
search_engine       14,905  272,076   3,176      13,053                 259,246
tracking            7,120   98,232    781        5,749                  89,002
peak_picker         1,292   21,135    241        1,032                  19,565
burst_sequencer     4,116   76,022    973        2,883                  67,701
ncr_timer           1,086   17,149    186        817                    15,496
core_clock_control  179     7,038     133        177                    7,025
ahb_regs            3,180   54,758    668        2,251                  48,538
top level           7,414   138,900   1,840      4,842                  121,841
total               41,594  734,781   8,712      32,624                 674,581
==================  ======  ========  =========  =====================  ========

The top level holds the clock muxes and gate, the reset synchronizers, the
crossing queues and handshakes, and the core's copy of the configuration. The
eight SRAMs add 1,063,341 um2. Release 2.0's synthesis, with its clock gates,
counts 38,764 cells (8,645 registers) and 713,317 um2 without the SRAMs, 3%
less area than release 1.2's 734,990 um2, since a gate replaces the enable
multiplexers of its registers. The outline stands.

Placed cells by kind, from the release 1.0 layout (its sign-off run counts
52,297; the layout of commit 061d6ee, before the clock trees stood where they
were built, counted 55,529):

=============================================  ======
kind                                           cells
=============================================  ======
logic from synthesis                           37,666
repair for timing, slew and fanout, and ports  6,199
hold buffers                                   1,641
clock trees and their balancing pads           2,494
tie cells                                      2,556
scan enable tree                               1,248
reset trees                                    455
antenna diodes                                 38
total                                          52,297
=============================================  ======

Of synthesis's 41,594 cells, 37,666 keep their names in the layout. The rest
were taken out or replaced by placement and repair.

Floorplan
---------

The outline is an L with a 1.4:1 bounding box and a notch of half the width by
half the height at the north-east corner, where the channelizer sits. The
macros cover 1.063 mm2. With the synthesized cell area ``A``, the L's core is
``(1.063 mm2 + A) / 0.52`` and the bounding box four thirds of that. At 8
correlators the layout netlist holds 735,082 um2 of cells, so the L's core
should be 3,458,506 um2. With the half width on the site grid and the half
height on the row grid, the die is 2575.68 by 1844.64 um (4,751,202 um2), the
notch 1287.84 by 922.32 um, and the L's core 3,468,255 um2 inside a margin of
10.08 by 11.34 um. Each arm is then 1,288 um wide or 922 um high, enough for
three stacked ring macros (220 um each) and their shared pin channels. The run
records of the floorplan give the channel widths.

This outline was derived once, at RTL freeze, and the layout settings fix it,
so that a few cells more or less after a synthesis change do not move the die.
The floorplan stage stops when the synthesized cells fill the L's core outside
47% to 57%, and the outline must then be derived again.

The ring's six macros stand three in each arm of the L beside the notch, so the
front-end logic in the inner corner reaches all six within about a
millimetre. Macros are R0 or MX only, since their pins lie on the bottom edge,
and pairs that stack share one pin channel. The search engine fills the west
column south of the corner with the two grid macros beside it, tracking and the
decoder link lie towards the west edge, and ``ahb_regs`` and ``ncr_timer``
along the south edge. Front-end pins sit on the notch's inner edges, the
decoder on the west edge, and AHB, clk_core, clk_ncr, their resets and the test
ports on the south edge.

Signals route on Metal1 to Metal5. The power grid is horizontal Metal5 straps
and vertical TopMetal1 straps, with the block's supply pins on TopMetal1. Metal5
straps cross the macros' Metal4 supply pins. TopMetal2 belongs to the chip.

Release 4.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

Release 4.0 keeps release 1.2's outline and pins, because the chip fixes the
outline and pins of its four blocks, and a smaller box would shrink the notch
that holds the channelizer (review A1). Its macros cover 0.952 mm2, 0.111 mm2
less than before, so with 694,670 um2 of synthesized cells the start falls
from 52% to 47.5% of the L's core. That lies about 0.5 points, about 16,500 um2,
above the floorplan stage's stop at 47% (review Q2), so release 4.0's settings
give the start its own bounds, 45% to 51%, and the freed rows are not filled
with logic.

A macro's live pins take about 42.5 um of channel each (122 live pins on a
ring macro, 109 on a grid macro, at 70% of the horizontal tracks, and a band
of rows for its 32 capture registers at half density), so two 1024x32 macros
facing one channel take 2 x 385.37 + 85 = 856 um. Each arm of the L has 899.64
um between the core margins, so an arm holds one such pair and not three
macros. The front end in the inner corner writes all three ring macros, and
the reads go west to the search engine and north-west to tracking, so:

- Banks 0 and 1 stand in the east arm under the notch, 150 um east of the
  inner corner as before: bank 0 as R0 on the arm's north edge and bank 1 as
  MX on the core's south edge. Their pins face one channel of 128.7 um that
  opens west to the front end's corner. The two capture bands take 105.1 um of
  it with their halos, and the 23.7 um of rows between the bands carry a
  placement blockage, since the placer put about 40 registers there, up to
  300 um from the channel's mouth and out of every spare cluster's reach.
- Bank 2 stands as R0 on the core's north edge, 40 um west of the notch, with
  its own channel below it. At the foot of the north arm it left rows on its
  far side, which the placer filled with registers of the burst sequencer
  whose clock tree then spanned the macro (run record of release 4.0).
- The grid pair stays on the west edge of the south half, MX under R0, facing
  one channel of exactly the two macros' need.

Every macro is R0 or MX. The floorplan script (``flow/ring1k/floorplan.tcl``)
finds the ring and grid macros by the unit that holds them and takes their
masters and sizes by query, and the floorplan check finds them in the DEF.

Release 3.1's spare stage runs on release 4.0's routed database with the same
mix and rules. With one macro fewer in each arm's channels, 32 clusters reach
every register outside the capture bands within 190.2 um (512 spares and 160
tie cells), and the capture bands' 160 registers are left out as before.

Spare cells (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is release 3.0's routed layout with spare cells in the space that
fill took, so that a later fix can be made in metal alone. No cell of release
3.0 moves or goes, so its placement, clock trees, power grid and timing carry
over. The spares come in clusters, and each cluster holds what a small fix in
this block takes: two scan flops with reset (``sg13g2_sdfrbpq_1``, the design's
own scan flop, for a state bit and one more), two each of NAND2, NOR2 and
inverters, one each of AND2, OR2, MUX2, XOR2, AOI21 and OAI21, and two buffers,
``sg13g2_buf_4`` to split a clock, reset or scan-enable leaf (the leaves' own
size) and ``sg13g2_buf_1`` for hold. That is 16 cells, with 37 inputs, which
five ``sg13g2_tielo`` cells of the cluster's own tie low, each within the
library's fanout of 8. A spare flop's clock, data, scan inputs and reset are
tied low too, so it sits in reset with Q low and toggles nothing. Outputs are
left open. Delay cells and plain flops are on the flow's dont-use list, and the
spares keep to it.

Every register outside the SRAM capture bands lies within 200 um of a
cluster's centre. A spare 200 um from the logic that it joins adds a net of
about 200 um in each direction, about 35 fF at 0.17 fF/um. Driven by a
one-unit gate at the slow corner (about 7 kohm), that is about 0.25 ns a
connection, or 0.5 ns for a spare gate in and out of a path. In release 3.1's
layout at the slow corner, 263 of clk_core's 14,953 timed endpoints have less
than 0.5 ns of setup slack, and 256 of those are the SRAM capture registers.
No endpoint of clk_fe, hclk or clk_ncr has less, and the fix planned next lies
in clk_fe. The capture bands lie in the channels in front of the macros, up to
about 450 um from a channel's mouth, and their reads have no slack for a spare
(release 3.0's worst setup is an SRAM read at +0.052 ns), so their 256
registers are left out of the rule and no cluster stands in a channel, a macro
halo or the notch.

Clusters are placed by query from release 3.0's final DEF
(``scripts/spare_sites.py``). The front end's registers get the first cluster
at their middle, in the corner beside the notch. A greedy cover of the other
registers follows on candidate centres 20 um apart that have room for two
clusters within 30 um, and then every centre that the others make redundant is
dropped. Each cell takes the free site nearest its centre, where fill stood.
Release 3.1 has 36 clusters (576 spares and 180 tie cells, about 1.2% of the
placed cells), and the farthest register is 193.5 um from a centre. Spares are
named ``spare_cNN_KIND_I`` (tie cells ``spare_cNN_tielo_I`` and their nets
``spare_cNN_low_I``), so that a query finds them, and they are on no scan chain
and no clock tree. Only the tie nets are routed, in the router's incremental
mode (``flow/spares.tcl``).

Metal-only fix (release 3.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 makes the fix of O2 on release 3.1's routed database with the
spares of one cluster, metal and vias (``flow/metal_eco.tcl``). ``start_held``
is one spare flop, its next state one AOI21 and one NOR2
(``~start_empty & (start_held | descriptor_pending & desc_full)``), and one
OR2 puts it beside the start queue's late bit into both loads of that bit, so
the lost flag and ``window_load`` take it. The stage takes the cluster that
adds the least wire to the nets that the fix reads and the cells that it
drives. The flop's clock comes from the nearest ungated clk_fe leaf with at
most seven loads that clocks no port register, its reset from a leaf of the
front end's reset tree and its scan enable from a ``scan_en`` leaf, each with
at most seven loads, because the library's fanout limit of 8 binds on those
nets too and the flow fills their leaves to eight. A leaf farther than the
spare distance is split instead: the cluster's spare buffer hangs on the
nearest leaf and takes over its load nearest the flop and the flop. The flop
joins clk_fe's chain between the two neighbours that give the shortest detour.
No cell is added, removed, resized or moved, fill included, and only the nets
whose pins change are routed again. The run record of the spares and the ECO
gives the cells, leaves and nets that the run chose.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each inside
one clock domain, so no lockup latches are needed. Flops are swapped to scan
flops after the floorplan and stitched by location after the first global
placement. ``scan_en`` gets a buffer tree. No chain ends on a
synchronizer's first stage. In the RTL the scan outputs are tied low.

A scan pattern loads the chains in shift, lowers ``scan_en``, gives one
clk_scan capture edge and raises ``scan_en`` again to unload. ``test_mode``
stays high from before the first load to after the last unload. The tester
changes ``scan_en`` and may assert or release ``rst_core_n``, ``rst_fe_n`` and
``rst_ncr_n`` within 20 ns of a clk_scan edge, like any other input. It holds
``hresetn`` high through shift and capture, because in test mode ``hresetn``
reaches ``hreadyout`` and ``hresp`` without a register. The ``capture`` mode
times exactly this: ``scan_en`` and the three resets as inputs (setup, hold,
recovery and removal), ``test_mode`` and ``hresetn`` as constants.

Verification
------------

The reference model (``model/``) is bit exact at the decoder link for a given
sample stream, time plan, register settings and burst marker. Its generator
writes the test inputs and expected outputs into ``tests/cases/``. Because the
marker depends on where the start event meets the sample stream, the generator
writes each burst's expected output for every marker within 8 samples of the
burst's start, and the testbench picks the one that the header's marker field
names.

The top-level testbench runs in the simulator and in Verilator, in at most
twelve runs under 40 s together. Its runs and what they check are listed in the
testbench's description.

Unit interfaces
---------------

The units meet at the signals below. Widths are in bits. Every signal is
active high and registered at its source unless noted. Ring and grid reads
return their data in a register two cycles after the request (``rd_en`` at
edge ``t``, data valid after edge ``t + 2``), whoever asks.

Core units
~~~~~~~~~~

``search_engine`` (gated clk_core, core reset):

=================  ===  ======  =====================================================
signal             dir  width   meaning
=================  ===  ======  =====================================================
start              in   1       one-cycle pulse, begins a search
win_addr           in   13      ring sample address of ``W``
win_count          in   17      sample count of ``W``
code               in   64      the burst's code, latched by the sequencer
write_count        in   17      samples written (twice the synchronized word count)
abort              in   1       one-cycle pulse, stops at once and returns to idle
test_enable        in   1       ``scan_en``, to the dump registers' clock gates
ring_rd_en         out  1       ring read request
ring_rd_addr       out  12      ring word address
ring_rd_data       in   32      ring word, two cycles after the request
grid_wr_en         out  1       grid write
grid_wr_addr       out  9       grid word address
grid_wr_data       out  32      energy in both halves
grid_wr_mask       out  32      0x0000FFFF for even phases, 0xFFFF0000 for odd
busy               out  1       from start until done
waiting            out  1       stalled because a needed sample is not written yet
done               out  1       one-cycle pulse after the last energy is written
=================  ===  ======  =====================================================

``peak_picker``:

=================  ===  ======  =====================================================
start              in   1       one-cycle pulse
threshold          in   8       DETECT.threshold latched for the burst
abort              in   1       as above
grid_rd_en         out  1       grid read request
grid_rd_addr       out  9       grid word address
grid_rd_data       in   32      grid word, two cycles after the request
busy               out  1
done               out  1       one-cycle pulse, results valid from then until the next start
detected           out  1
peak_bin           out  3       ``b*``
peak_phase         out  7       ``p*``
freq_seed          out  16      ``f0``
tau_seed           out  18      ``tau0``
=================  ===  ======  =====================================================

``tracking``:

=================  ===  ======  =====================================================
start              in   1       one-cycle pulse
start_addr         in   13      ring sample address of ``S0``
start_count        in   17      sample count of ``S0``
code               in   64
nsym               in   5
freq_seed          in   16
tau_seed           in   18
kp, kf, kt, shift  in   4 each  LOOP fields latched for the burst
write_count        in   17
abort              in   1
ring_rd_en         out  1
ring_rd_addr       out  12
ring_rd_data       in   32
sym_valid          out  1       soft symbol beat
sym_data           out  16      ``{I, Q}``
sym_last           out  1       last symbol of the burst
sym_ready          in   1
preamble_done      out  1       one-cycle pulse once the update from steps 480 to 511 is known
freq_out           out  16      ``f`` after that update (H3)
adj_out            out  5       ``adj`` after that update (H4)
position           out  17      sample count of the oldest sample still needed
busy               out  1
waiting            out  1       stalled because a needed sample is not written yet
reads_done         out  1       the last step's read has passed the data stage (release 1.1)
done               out  1       one-cycle pulse after the last symbol is accepted
=================  ===  ======  =====================================================

``decoder_link``: a header port (``hdr_valid``, ``hdr_data[15:0]``,
``hdr_last``, ``hdr_ready``) from ``burst_sequencer`` and a symbol port
(``sym_valid``, ``sym_data[15:0]``, ``sym_last``, ``sym_ready``) from
``tracking`` feed an 8-beat queue that drives the ``dec_`` ports. The header
port wins when both are valid. ``empty`` tells the clock control that no beat
is held. The queue's reset clears ``dec_valid``.

``search_grid``: ``sel`` (bank for this burst, from the sequencer), the search
engine's write port and the peak picker's read port. Both go to bank ``sel``.

``sample_ring``: on clk_fe ``wr_en``, ``wr_addr[11:0]``, ``wr_data[31:0]``, and on
clk_core ``rd_en``, ``rd_addr[11:0]``, ``rd_data[31:0]``.

``burst_sequencer`` pops descriptors, holds the core copy of the configuration
(it pops the configuration queue), latches the code and loop fields at each
search start, muxes the ring read port between the search engine and
tracking, drives ``search_grid.sel``, builds the header beats, checks for
overrun (``write_count`` against ``win_count`` or ``tracking.position``),
counts ``burst_cycles`` and the status counters, and reports ``busy``. It
stops the check once ``tracking.reads_done`` is high (release 1.1).

``core_clock_control`` runs on the free-running branch. It synchronizes the
wake level, computes the gate enable from the requests and the busy flags,
counts gate closures, and is the source of the status transfer to hclk.

Crossing payloads
~~~~~~~~~~~~~~~~~

======================  ====  =========================================================================
payload                 bits  layout, most significant first
======================  ====  =========================================================================
time-plan entry         40    tick[31:0], code[2:0], nsym[4:0]
start event             41    late, tick[31:0], code[2:0], nsym[4:0]
burst descriptor        71    lost, tick[31:0], code[2:0], nsym[4:0], marker count[16:0], marker address[12:0]
configuration write     38    register word index[5:0] (byte address bits 7:2), data[31:0]
core status             97    cycles[16:0], closures[15:0], overruns[15:0], lost[15:0], detected[15:0], headers[15:0]
network time            32    time[31:0]
======================  ====  =========================================================================

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit c3a0509 on, after the first whole sign-off runs
on the routed design. From then on an RTL change needs a reason from a report,
a review or a failing test, named in its commit message. Release 1.0's RTL in
``rtl/`` stays as it is. Release 1.1 changes the overrun check as a
functional ECO: the RTL, model and testbench changes are patches in ``eco/``,
applied to a copy, and the layout change is a script on release 1.0's routed
database. The testbench covers
more than 90% of the RTL's lines and branches, and CI holds it to that.
