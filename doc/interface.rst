Merak-Demod interface
=====================

``merak_demod`` meets its neighbours on four clock domains: the channelizer's
samples on clk_fe, the decoder link on clk_core, the AHB-Lite slave on hclk and
the network clock on clk_ncr, with clk_scan for test. What follows is what can
be seen at those ports and in the registers. The processing behind them is in
the Merak-Demod design plan.

Ports
-----

==================  =====  =========  ================================================================
port                dir    clock      function
==================  =====  =========  ================================================================
clk_core            in     \-         core clock, 117.5 MHz
rst_core_n          in     async      core reset, active low
clk_ncr             in     \-         network clock reference, 27 MHz
rst_ncr_n           in     async      network-clock reset, active low
clk_fe              in     \-         front-end clock, 80 MHz
rst_fe_n            in     async      front-end reset, active low
fe_i[7:0]           in     clk_fe     sample I, signed
fe_q[7:0]           in     clk_fe     sample Q, signed
fe_valid            in     clk_fe     sample valid
fe_stop_req         in     clk_fe     channelizer asks to stop clk_fe
fe_stop_ack         out    clk_fe     stop granted
hclk                in     \-         AHB clock, 50 MHz
hresetn             in     async      AHB reset, active low
hsel                in     hclk       slave select
haddr[11:0]         in     hclk       byte address
htrans[1:0]         in     hclk       transfer type
hwrite              in     hclk       write
hsize[2:0]          in     hclk       transfer size
hwdata[31:0]        in     hclk       write data
hready              in     hclk       bus ready
hrdata[31:0]        out    hclk       read data
hreadyout           out    hclk       this slave's ready
hresp               out    hclk       error response
dec_data[15:0]      out    clk_core   header word or soft symbol
dec_header          out    clk_core   beat is a header or status beat
dec_last            out    clk_core   last beat of a burst
dec_valid           out    clk_core   beat valid
dec_ready           in     clk_core   decoder ready
clk_scan            in     \-         scan clock, 25 MHz
test_mode           in     static     selects clk_scan and bypasses reset synchronizers
scan_en             in     clk_scan   scan shift enable
scan_in[7:0]        in     clk_scan   scan chain inputs
scan_out[7:0]       out    clk_scan   scan chain outputs
==================  =====  =========  ================================================================

Front end
---------

A sample is taken on every rising ``clk_fe`` edge with ``fe_valid`` high. The
block never refuses a sample.

The channelizer raises ``fe_stop_req`` before a retune and waits for
``fe_stop_ack``. The block raises ``fe_stop_ack`` only when no burst window is
open, no start event is waiting and no descriptor is waiting to cross to the
core, so a stop request inside a burst window is held until the window
closes. The channelizer may then stop ``clk_fe``. It lowers ``fe_stop_req``
after the restart, and ``fe_stop_ack`` falls on the next edge. A burst whose
start event is taken while ``fe_stop_ack`` is high is reported with the lost
flag and no symbols.

Decoder link
------------

A beat passes on a rising ``clk_core`` edge with ``dec_valid`` and ``dec_ready``
both high. While ``dec_valid`` is high and ``dec_ready`` low, the beat holds
still. ``dec_valid`` does not wait for ``dec_ready``.

Each planned burst gives six header beats (``dec_header`` high), then its
symbols (``dec_header`` low), one beat each as ``{I[7:0], Q[7:0]}``, both signed.

====  ============================================================================
beat  contents
====  ============================================================================
H0    15 detected, 14 lost, 13 overrun, 12 zero, 11:9 code, 8:5 zero, 4:0 nsym
H1    start tick, bits 31:16
H2    start tick, bits 15:0
H3    carrier frequency ``f`` after the last preamble loop update, signed, 2^-16 cycles per sample
H4    15:13 peak bin, 12:8 timing adjustment ``adj`` after the last preamble update (signed), 7:0 start offset ``p* - 64`` (signed)
H5    marker, sample count bits 15:0
====  ============================================================================

``dec_last`` marks the last beat of the burst: the last symbol, or H5 when no
symbols follow. H3 and the adjustment field of H4 are zero for a burst that is
not detected, and H3 and H4 are zero for a lost burst and for one overrun
before its header. The detected flag of a burst overrun before its header gives
the peak picker's decision, or 0 if the overrun came before it. When an overrun
ends a burst after its header has left, one status beat follows the last good
symbol: ``dec_header`` and ``dec_last`` high, data in the H0 layout with the
detected and overrun flags set. Symbols not yet in the link queue are dropped.

If ``dec_ready`` stays low while tracking still needs samples, tracking stops
at the full link queue (8 beats) and the writer eventually overruns the ring.
The burst then ends with the overrun report above. Once tracking has read the
burst's last sample, the ring is no longer checked for that burst (release
1.1), and a stall of any length delivers every symbol (see Decoder stall at the
end of a burst).

The ring's two ports run on unrelated clocks, and the SRAM promises no outcome
for a read of the word that the front end writes at the same moment. Such a read
returns an undefined word. A read never reaches the writer from behind, since
the search's first pass waits for the write count that crosses into the core,
which lags the writer. So such a read can only happen once a burst's reads have
fallen a whole ring behind, and the overrun guard flags the burst 64 samples
before that (6,080 samples behind). The burst then ends with the overrun report
above and none of its symbols comes from such a word. This holds for the six 512x32 banks of releases
1.0 to 3.2 and the three 1024x32 banks of release 4.0 alike.

AHB-Lite slave
--------------

The slave takes 32-bit aligned word accesses (``hsize`` = 2, ``haddr[1:0]`` =
0) with ``htrans`` NONSEQ or SEQ. Other sizes, unaligned addresses and
unmapped addresses get a two-cycle ERROR response. Writes to read-only
registers are ignored with OKAY. Reads and most writes complete with no wait
state. A write to TP_PUSH takes one wait state, because its response depends
on the write data (``nsym``) and the data phase leaves no time to decide it in
the same cycle. The other exceptions are listed under Collisions.

``hreadyout`` is high while no transfer of this slave is in its data phase. The
address-phase registers behind it have no reset and are loaded only at an hclk
edge with ``hready`` high, so from power-up until the first such edge with
hresetn asserted ``hreadyout`` is unknown. The block relies on the fabric to
hold ``hready`` high while hresetn is asserted, which is rule R-a of the
Merak-Demod integration notes (section Resets, Power-up).

R-a stays because the block cannot do without it under its own reset rules.
For ``hreadyout`` to be high from the assertion of hresetn, before any hclk
edge, either the raw reset would have to reach a register other than a
synchronizer, or the slave would have to drop the transfer captured between
the raw release and the synchronized one. Only the raw reset or the
synchronizer's first stage tells reset apart from the two cycles after its
release, and a transfer captured at the first edge after the release is lost
when that stage resolves late. The smallest change that removes R-a is a reset
on ``phase_valid`` from the synchronized bus reset, at the cost of that one
transfer. It is left for a later functional release.

Registers
~~~~~~~~~

==========  ============  ====  ==============================================================  ===========
address     name          type  fields                                                          reset
==========  ============  ====  ==============================================================  ===========
0x000       ID            RO    block identifier                                                0x4D440001
0x004       CTRL          RW    0 SOFT_RESET                                                    0
0x008       STATUS        RO    0 core in reset, 1 front end in reset, 2 network clock in       \-
                                reset, 3 time plan idle, 11:8 free time-plan entries
0x00C       TIME          RO    network time in ticks (a recent snapshot)                       0
0x010       TP_TICK       RW    start tick of the next time-plan entry                          0
0x014       TP_PUSH       RW    4:0 nsym (0 to 28), 10:8 code (a write pushes an entry)         0
0x018       TP_LEADS      RW    15:0 window lead, 31:16 wake lead, in ticks                     0x00800100
0x020       DETECT        RW    7:0 threshold, in eighths of the mean energy                    0x000000A0
0x024       LOOP          RW    3:0 kp, 7:4 kf, 11:8 kt, 15:12 shift                            0x00007482
0x040+8c    CODE_LO[c]    RW    chips 31:0 of code c (c = 0 to 7)                               0
0x044+8c    CODE_HI[c]    RW    chips 63:32 of code c                                           0
0x080       STAT_BURSTS   RO    15:0 headers sent, 31:16 bursts detected                        0
0x084       STAT_EVENTS   RO    15:0 lost bursts, 31:16 overruns                                0
0x088       STAT_GATE     RO    15:0 core clock gate closures                                   0
0x08C       STAT_CYCLES   RO    16:0 ``burst_cycles`` of the last burst searched                0
==========  ============  ====  ==============================================================  ===========

Fields not listed read as zero. DETECT, LOOP and CODE are the configuration:
each write updates the shadow that reads return and is posted into the
16-entry configuration queue towards the core's copy. A burst latches its code
and loop settings when its search starts, so a configuration write changes no
burst in progress.

A write to TP_PUSH pushes ``{TP_TICK, code, nsym}`` into the 8-entry time-plan
queue. STATUS 11:8 counts the free entries of that queue. ncr_timer holds one
more, so up to nine entries can wait. A refused push leaves TP_PUSH as it was.
TP_LEADS is read by the network-clock logic directly and may only be
changed while STATUS shows the time plan idle (queue empty, no entry waiting
and no window open). The window lead must be at least 87 ticks plus 3 ticks of
synchronizer plus the channelizer's longest retune. The default of 256 ticks
allows a retune of 6 us.

STATUS bits 0 to 2 are also set while CTRL.SOFT_RESET is set.

The status counters (0x080 to 0x08C) count in the core and wrap at 2^16. The
core and soft resets clear them. The detected count rises at the peak picker's
decision and the overrun count at the overrun, so they can lead the headers on
the link by one burst. A burst that ends as overrun leaves in STAT_CYCLES the
count that it had reached when the overrun was found. They reach hclk through a transfer that
repeats continuously, so a read returns values at most about 20 hclk cycles
old.

Collisions
~~~~~~~~~~

=============================================  =============================================================================
case                                           outcome
=============================================  =============================================================================
write to DETECT, LOOP or CODE, queue full      ``hreadyout`` low until an entry frees (the core drains one a cycle)
write to TP_PUSH                               one wait state, then OKAY or the ERROR cases below
write to TP_PUSH, time-plan queue full         ERROR after the wait state and nothing pushed (STATUS shows the free entries)
write to TP_PUSH with nsym above 28            ERROR, nothing pushed
write to TP_PUSH, network clock in reset       ERROR, nothing pushed
time-plan entry whose tick has passed          start event at once with the late flag, then a header with the lost flag
entry whose tick is less than three ticks      start event with the late flag, header with the lost flag
after the previous entry's
code or loop write during a burst              the burst keeps the values latched at its search start
configuration write and burst start together   the order is free: the write applies to the next burst at the latest
stop request inside a burst window             ``fe_stop_ack`` waits until the window closes
start event while a stop is granted            header with the lost flag, no symbols
soft reset or core reset after an accepted     the write still lands in the core copy, because queue and copy take
configuration write                            only hresetn
hresetn during a transfer                      the transfer is abandoned, as for the master
access in the first cycle after hresetn        captured and carried out, with ``hreadyout`` stalling its data phase
                                               until the synchronized reset has released
access in the first cycle after another reset  carried out normally, or ERROR for TP_PUSH while STATUS still shows
                                               the network clock in reset
decoder holds ``dec_ready`` low                tracking stalls, and on overrun the burst ends with the overrun report
decoder holds ``dec_ready`` low after the      no overrun, every symbol is delivered once ``dec_ready`` rises (release 1.1)
burst's last sample is read
=============================================  =============================================================================

A tick has passed when the network time minus the tick, as a signed 32-bit
difference, is above zero, so software pushes an entry less than 2^31 ticks
(79.5 s) ahead of its tick.

Resets
------

Each of the four resets (``rst_core_n``, ``rst_fe_n``, ``hresetn`` and
``rst_ncr_n``) is asserted asynchronously and released through a synchronizer
in its own domain. STATUS shows which of the core, front-end and network-clock
domains are still in reset, and the design plan (section Resets) gives what a
reset of one domain does.

CTRL.SOFT_RESET is cleared only by hresetn. Until hresetn has been asserted
the bit keeps its power-up value, so the core, front end and network clock may
be held in soft reset whatever their own resets do. hresetn must therefore be
asserted at power-up, together with or before the other resets, and no other
reset may be released before it. This is rule R-b of the integration notes
(section Resets, Power-up). Once hresetn has been asserted, the resets may come
in any order.

Test
----

``test_mode`` selects ``clk_scan`` for every domain and makes every reset
synchronizer pass its input through. In shift mode (``test_mode`` and
``scan_en`` high) the eight chains shift on ``clk_scan`` from ``scan_in[n]`` to
``scan_out[n]``. ``test_mode`` is static in functional use and must be low.

Decoder stall at the end of a burst
-----------------------------------

Release 1.0 ended a burst as overrun when the decoder held ``dec_ready`` low
for about 300 us at its very end, although tracking had read every sample,
and the symbol still held in tracking was lost. Release 1.1 stops the overrun
check in the cycle in which tracking's last read of the burst has returned
from the ring. Until then the check is that of release 1.0, so a burst whose
tracking falls 6,080 samples behind the writer mid-burst still ends as
overrun. After it, the burst ends only when its last symbol has entered the
link queue and tracking's pipeline is empty.

The link queue takes a symbol only while fewer than seven beats wait in it
(its eighth entry is kept for header beats), so a stalled burst can hold seven
symbols in the queue and an eighth in tracking. A stall that begins with at
most eight of the burst's symbols not yet taken, fewer while its header beats
are still queued, therefore lets tracking finish its reads, and the burst
stays whole. With more symbols left, the last read waits for the link, and the
burst ends as overrun as in release 1.0.

The table gives the outcome when other requests meet the stall. Each row
assumes that tracking's last read has returned before the request.

=============================================  =============================================================================
request during the stall                       outcome
=============================================  =============================================================================
none, for any length                           every symbol is delivered once ``dec_ready`` rises, the last with ``dec_last``;
                                               no overrun flag, no status beat, STAT_EVENTS unchanged
channelizer stops ``clk_fe``                   the stop is granted when the burst window closes, as always (see the queue
                                               limits below for a long stall); the symbols are delivered whether or not
                                               ``clk_fe`` has restarted
``rst_fe_n`` asserted                          the front end restarts; the burst is not ended and its symbols are delivered
hclk stopped                                   no effect on the link; STAT registers read the core's counts once hclk runs
core clock gate's idle closure                 the gate stays open, because the sequencer is busy until the burst ends;
                                               STAT_GATE counts no closure during the stall
``rst_core_n`` alone, or CTRL.SOFT_RESET       the burst is abandoned as for any core reset: the link queue empties, the held
                                               symbols are lost without ``dec_last``, and the status counters clear
start event of the next burst                  its descriptor waits in the descriptor queue, and its search starts after the
                                               held burst ends; if the writer is 6,080 samples past its window start by then,
                                               it ends as overrun before its header; from release 3.2 on, an event that has
                                               to wait in the start queue because the descriptor queue is full comes back
                                               lost (see the queue limits below)
=============================================  =============================================================================

``burst_cycles`` of the held burst includes the stall cycles and saturates at
131,071.

Later bursts wait while the held burst lasts, so a long stall reaches the
limits of the queues behind it. A full link could already hold the sequencer
this long in release 1.0, while it sent a header:

- After about 1.2 ms with a burst in every slot, the descriptor queue (4
  entries) and ``fe_ingest``'s pending descriptor are full, and the next start
  event waits in the start queue. From release 3.2 on, that event and every
  event queued behind it while the descriptor queue stays full come back as for
  an event taken during a granted stop: a header with the lost flag and no
  symbols, and STAT_EVENTS' lost count rises. The design plan (Burst flow)
  gives the exact rule. Up to release 3.1 such an event is stamped with the
  sample count of the moment it is taken, so the burst is searched where none
  of its samples lie and is reported as not detected, without the lost flag.
- A burst whose descriptor is popped 131,072 samples (6.55 ms) or more after
  its window start can be missed as overrun, because the 17-bit distance wraps,
  and it is then searched in later samples without a flag. Release 1.0 missed
  it from 65,536 samples (3.28 ms) on; release 1.1 takes the distance unsigned.
- While start events wait behind a full descriptor queue, a stop request is
  not granted. From release 3.2 on, the held events come back lost and open no
  burst window, so the stop is granted once the queues have drained after the
  decoder lets go, in the testbench's case within a microsecond of the release.
  Up to release 3.1 it waits until the window of the last late-stamped burst
  has closed, as for any stop (section Front end), in the testbench's case
  about 4,180 samples (209 us) after that burst's stamp.

A decoder that must never meet these limits keeps its stalls below about
1 ms. The second limit is the same as in release 1.0 but moves from 3.28 to
6.55 ms. The first was release 1.0's until release 3.2, which loses the held
bursts instead of searching them in the wrong samples.
