Merak-Demod design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was worked through as a concrete case, fixed in the plan, and is covered
by the testbench run or flow run named in its last column. The testbench runs
are described in the testbench notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A code table loaded with zero-wait AHB writes overruns a single posted
       handshake into the core, so later writes are dropped while read-back
       from the shadow looks right.
     - A 16-entry address-and-data queue from hclk into the core. hreadyout
       falls only while it is full. A non-empty queue opens the core gate.
     - bench run ``config``
   * - R2
     - high
     - A core or soft reset clears the core's code and gains while the shadow
       still reads them, and hresetn alone clears the shadow while the core
       keeps old values.
     - The configuration queue and the core copy take only hresetn, so the
       shadow and the copy return to reset values together and no other reset
       touches either. This replaces the plan's replay of the shadow, which
       had the same aim.
     - bench runs ``config`` and ``resets``
   * - R3
     - high
     - An AHB transfer in the cycles after hresetn releases meets address-phase
       registers still in reset and completes with OKAY, and writes to a domain
       in reset are lost.
     - Address-phase registers without reset, hreadyout stalling the data phase
       of a captured transfer until the synchronized reset releases, and ERROR
       for time-plan writes while the network-clock domain is in reset.
     - bench runs ``resets`` and ``ahb``
   * - R4
     - high
     - A stop acknowledged just before a start tick or just after a burst's
       last sample cuts samples inside the search window, so the burst comes
       out shifted with no flag.
     - A window level from ``ncr_timer`` a programmed lead before each start
       tick, a front-end window until marker + length + 79, no acknowledge
       while either is open, and the lost flag for a start taken during a
       granted stop.
     - bench run ``stops``
   * - R5
     - medium
     - A burst ends while hclk is stopped, and the open status handshake holds
       clk_core running through the whole idle gap.
     - The gate counts only core-side work. The status transfer runs on the
       free-running branch and sends fresh snapshots, so a stopped hclk never
       holds the gate.
     - bench run ``stop_restart`` (gate closures in every idle gap)
   * - R6
     - medium
     - A Gray count over the 3,072-word ring changes three bits at the wrap,
       so the core can decode a wrong count and read stale samples.
     - A free-running 16-bit Gray word count, and each side keeps its own ring
       address.
     - bench run ``workload`` (the ring wraps more than twice, tracking close
       behind the writer)
   * - R7
     - medium
     - At 18 or 24 correlators the pass plan yields 1,152 energies for a
       512-word grid, and 18 is padding.
     - The last pass of each bin group covers only the phases left, and the
       parameter is chosen among 8, 9, 10, 11, 12, 13, 15, 16, 19 and 22.
     - search engine unit test at the chosen value and at one that does not
       divide 128, and the model's own test
   * - R8
     - high
     - Hold into the SRAMs is up to 1.07 ns at slow and 0.41 ns at fast, and
       an early macro clock breaks the skew target.
     - Macro clocks balanced with the flops, and hold on the address and data
       pins met at the launching registers, by delay cells or falling-edge
       launch, chosen at the first clock-tree run.
     - the first run through clock tree synthesis (hold at both corners on
       every SRAM pin)
   * - R9
     - medium
     - The cell estimates leave out the adder cost, the ties on unused SRAM
       inputs and the clock tree, so 16 correlators come to about 40,000
       placed cells.
     - Estimates corrected, dump registers clock gated, and ``CORRELATORS``
       set from the first synthesis.
     - first synthesis record (cells by unit and the chosen value)
   * - R10
     - medium
     - With a rectangular die the notch counts in the core and the front-end
       pins lie far inside the die.
     - Rectilinear die and core, checked through pin placement and the LEF
       abstract, with a fallback that keeps rows and utilization to the L.
     - first floorplan run and the floorplan check
   * - R11
     - medium
     - The decoder holds ready low for about 230 us, and the writer overruns
       samples that tracking then despreads without a flag.
     - The core compares the write count with the oldest sample the burst
       still needs, and an overrun is reported to the decoder and counted.
     - bench run ``overrun``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Software writes the last word of a code, gets OKAY and sets the soft
       reset. The entry is still in the configuration queue, the reset clears
       the queue, and the core keeps the old word while reads show the new
       one.
     - The configuration queue, its write path and the core copy take only
       hresetn.
     - bench run ``config`` (soft reset right after an accepted write)
   * - S2
     - high
     - The decoder stalls after a burst's header has left, the ring is
       overrun, and the remaining symbols leave as valid data from newer
       samples. The flag was meant for the header, which has gone.
     - The overrun stops the symbols and ends the burst with a status beat
       (``dec_header`` and ``dec_last`` high, overrun flag set). Before the
       header has left, the header itself carries the flag.
     - bench run ``overrun``
   * - S3
     - high
     - A write to a full time-plan queue waits for a burst 20 ms away, which
       blocks the bus for a million hclk cycles, and an entry whose tick has
       passed waits for the counter to wrap.
     - A write to a full time-plan queue gets ERROR at once, STATUS gives the
       free entries, and an entry whose tick has passed leaves at once with
       the lost flag.
     - bench runs ``ahb`` and ``mixed``
   * - S4
     - high
     - hresetn rises and a NONSEQ write arrives in the first hclk cycle with
       hready from the fabric's default slave. The address-phase registers are
       still in reset, and the write completes with OKAY without being done.
     - Address-phase registers without reset, hreadyout high while no transfer
       is captured, and a captured transfer stalled in its data phase until
       the reset has released.
     - bench run ``resets`` (hready held high by the fabric)
   * - S5
     - high
     - With hclk asleep, rst_ncr_n pulsed alone clears the read pointer of the
       time-plan queue but not its write pointer, so old bursts are replayed
       with false windows and headers.
     - Each crossing that two resets clear takes both raw resets on both
       halves, and each half releases through a synchronizer on its own clock.
     - bench run ``sleep_reset``

Clock insertion review
----------------------

Commit 53085ea destroys the unit areas and the SRAM capture bands at the start
of detailed placement, so that repair buffers and the reset and clock trees are
legalized where they are built. We worked it through against the requirements,
the plan and R8 above, on the final stage of the layout built from that commit,
compared with the final reports of the layout of commit 061d6ee.

Most of it holds. Every capture register stays in its band (none more than
1 um past an edge), and the ring read into them is now the worst clk_core setup
path at +0.88 ns. No clock or reset target got worse. clk_core's insertion fell
from 3.200 to 2.490 ns and its skew from 0.366 to 0.194 ns, the other domains
and every reset tree's release spread improved or stayed level, and removal
slack moved by less than 0.01 ns. Skew is judged on late arrivals only, but even
against the earliest sink's early arrival (2.08 ns with the 0.95 and 1.05
derates) clk_core spans 0.41 ns. Reset release taken over a whole domain, as the
requirements word it, spans 1.34 ns in clk_core and 1.43 ns in hclk at the slow
corner. After detailed placement no cell of a unit moved more than 4 um out of
its area, although five inverters of ``u_ahb_regs`` stand up to 985 um outside
it from that stage on.

The tree of clk_core follows the plan's clocking section. A ``buf_16`` at the
port feeds the scan mux, which ``test_mode`` selects, and one buffer after the
mux drives both the root gate (enable from ``core_clock_control``, test enable
``scan_en``) and the free-running branch. That branch carries the gate's
control, the status source and the core-side reset and request synchronizers
(241 sinks). All four dump gates take ``scan_en`` as test enable, and every
branch lands between 2.296 and 2.490 ns. Every clk_core sink passes at least one
of the 409 pad buffers, so the padding target rather than the tree now sets the
insertion. That costs margin but misses no target.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The bands were what kept hold cells out of the channels beside the
       macros, as R8 and the requirements' known risks ask. Without them, 542
       of the layout's 2,770 hold buffers stand inside capture bands, all on
       paths into SRAM inputs (176 in front of ring bank 2, 128 in front of
       bank 3, 112 in front of grid bank 1). Of the 630 hold cells on SRAM
       input paths, 505 lie within 50 um of their pin and only 99 nearer the
       launching register. The run record Hold into the SRAMs chose repair at
       the launching side when 34 of 458 such cells lay within 50 um of their
       pin, 400 nearer the register, and 10 hold cells stood in any band.
     - Fixed in commit 0ba5368. Only the four unit areas are destroyed at
       detailed placement. The eight capture groups stay, so the bands again
       admit only capture registers, ties and the tree cells built in them,
       which join the band.
     - Layout of commit 0ba5368: 6 of 1,641 hold buffers stand in a band, and
       the SRAM hold check passes on all 476 pins (+0.374 ns slow, +0.104 ns
       fast); the clk_core insertion record in runs/

Overrun check review (release 1.1)
----------------------------------

Release 1.1 stops the overrun check once ``tracking.reads_done`` is high, so
that a decoder stall at the end of a burst no longer ends it as overrun. We
worked the cases below through the patched RTL cycle by cycle, against the
plan's Core sequencing and Resets sections and the interface document's
section Decoder stall at the end of a burst. O1 to O5 are faults. O6 to O10
hold as written. O1 and O5 were fixed before the ECO was run, and O3 in part.
O2, O4 and the rest of O3 are limits of long stalls that release 1.0 already
had and that need a wider change than an ECO, so they are stated in the
interface document instead. Release 1.2's testbench patch gives O1 to O4 a part
of the ``overrun`` run each (the testbench notes), and each part showed the
outcome that the interface document states.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case or case worked
     - fix or reason for none
     - covered by
   * - O1
     - high
     - ``rst_fe_n`` is asserted during the end stall and is still asserted
       (or released less than about four core cycles before) when the decoder
       takes the held symbol. In the cycle after tracking's ``finish``,
       ``active`` has fallen, so ``reads_done`` is low, while
       ``track_finished`` is only set at the next edge. ``sample_check`` is
       then high for one cycle in TRACK. ``distance_over`` is low, but
       ``ring_running`` is low, so the overrun fires. The decoder gets every
       symbol, the last with ``dec_last``, and then a status beat with
       ``dec_header``, ``dec_last`` and the overrun flag, and the overrun
       counter steps. This breaks the interface document's ``rst_fe_n`` row
       and the plan's Core sequencing section. Seen in the ``overrun`` case's
       held burst with ``rst_fe_n`` held low across the release of
       ``dec_ready`` (status beat 0xA408 after the last symbol).
     - Fixed in the ECO patch: ``!track_done`` joins the TRACK term, which
       closes the one cycle without a new register. (A flag in the sequencer
       set by ``track_reads_done`` and cleared in WINDOW would also serve.)
     - ``overrun`` from release 1.2's bench: ``rst_fe_n`` held until the
       burst has ended, released in the cycle ``dec_ready`` rises, and one
       cycle earlier; each bit exact with no status beat or overrun. With the
       fix taken out of a scratch copy it fails (status beat after the last
       symbol)
   * - O2
     - high
     - Bursts in consecutive slots (4,096 samples, 204.8 us at 20 Msps) and
       an end stall that lasts past the sixth following start tick (about
       1.2 ms). B to E fill the four-entry descriptor queue, F waits in
       ``fe_ingest``'s descriptor register, and G's start event stays in the
       start queue, because ``fe_ingest`` takes an event only while no
       descriptor is pending. When the stall ends, G is taken and stamped with
       the sample count and ring position of that moment. ``ncr_timer`` issued
       it on time, so it carries no lost flag, and it is searched in a window
       that holds none of its samples. It comes out as a header without the
       detected flag, neither lost nor overrun. The interface row for the next
       burst covers only a burst whose descriptor is already in the queue.
     - Fixed in release 3.2 as a metal-only change on release 3.1's spares:
       ``fe_ingest`` marks every start event that waits in the start queue
       while a descriptor is pending and the descriptor queue is full, until
       the start queue reads empty, and a marked event leaves lost (design
       plan, Burst flow). Up to release 3.1 it stays a limit in the interface
       document (Decoder stall at the end of a burst).
     - ``overrun`` from release 1.2's bench: a 1.33 ms stall with six bursts
       behind it; the sixth comes out as a header with no flag and no
       symbols, stamped after its own samples. From release 3.2's bench: the
       sixth comes back lost and STAT_EVENTS counts it; a longer stall with
       four events in the start queue and one in the timer, each lost; a
       stall that fills the descriptor queue with no event waiting, nothing
       lost; ``rst_ncr_n`` alone mid-stall, the next on-time burst not lost.
       Fault copies: release 3.0's RTL, a mark of the head event only and a
       mark kept across ``rst_ncr_n`` each fail
   * - O3
     - high
     - An end stall that lasts until the next burst's descriptor is popped
       more than 65,536 samples (3.28 ms at 20 Msps) after its window start.
       ``write_count - search_win_count`` has bit 16 set, so the sequencer
       takes it as negative and raises no overrun, and the search engine's lag
       also looks negative, so the search waits. It waits until the writer is
       131,072 samples past the window start and then searches samples written
       6.55 ms after the burst, with no flag. The interface row says that such
       a burst ends as overrun before its header. Release 1.0 reached the same
       state when a full link held the sequencer in FINISH, but release 1.1
       states that a stall of any length is served.
     - Partly fixed in the ECO patch: the overrun check takes the distance
       unsigned, since the oldest needed sample is always written, so a
       window start 65,536 to 131,071 samples behind ends as overrun. A wait
       of 6.55 ms or more can still wrap the distance unseen, which the
       interface document states as a limit. The smallest full fix checks
       every waiting descriptor's age, so that the 17-bit distance never
       wraps unseen: a stale bit per descriptor-queue entry, set when
       the write count passes the entry's marker by 6,080 and cleared on pop,
       and the same check on ``fe_ingest``'s pending descriptor. A stale
       descriptor then ends as overrun before its header. It adds registers on
       both sides of a crossing, which is more than an ECO.
     - ``overrun`` (writer 70,000 samples past the next window start, so the
       distance wraps), and from release 1.2's bench the writer 131,072 +
       1,500 samples past it: a header with no flag, not detected
   * - O4
     - medium
     - The stall of O2, with a stop request from the channelizer in a gap of
       the time plan. ``fe_ingest`` grants a stop only while no descriptor is
       pending and its start queue is empty, and ``ncr_timer`` holds its
       window level high while its entry waits on a full start queue. The
       stop is therefore not granted until the held burst has ended and the
       queues have drained, although the interface row says that it is
       granted when the burst window closes.
     - Up to release 3.1 the deferral is stated in the interface document with
       the other queue limits. From release 3.2 the held events come back lost
       and open no burst window, so the stop is granted once the queues have
       drained after the decoder lets go, and still never during the stall.
       The grant condition itself is unchanged.
     - ``overrun`` from release 1.2's bench: a stop requested after the sixth
       tick of the O2 stall is not granted during the stall, and is granted
       209 us after the decoder lets go. From release 3.2's bench: not granted
       during the stall, granted within 20 us of the release (0.2 us in the
       run), the expectation that review M1 calls for
   * - O5
     - low
     - The interface document says that eight beats wait in the link queue
       and one more symbol in tracking. The link takes a symbol only while
       fewer than seven beats are queued (the eighth entry takes only header
       beats), so seven symbols wait in the queue and the eighth in tracking.
       The ``overrun`` case's held burst of 8 symbols ends its reads with 7
       beats queued and 1 held. A stall therefore keeps a burst whole only if
       it begins with at most eight of its symbols not yet taken, fewer while
       its header beats are still queued. One more symbol leaves the last read
       outstanding, and the burst ends as overrun as in release 1.0.
     - Fixed: the interface document gives seven in the queue and one in
       tracking, and the boundary of eight symbols.
     - ``overrun`` (stall begun with eight symbols left; a stall begun with
       nine has no run)
   * - O6
     - none
     - The last step issues at cycle t, ``ring_rd_en`` is high at t + 1, the
       macro is read at that edge, the capture and multiplexer registers
       follow, the data stage takes the word at t + 4, and ``reads_done``
       rises at t + 5. Until then the check of release 1.0 runs with its
       64-sample guard. Update steps are step 7 of each 32, and the final step
       is step 127 of its period, so a step back or ahead never falls on the
       final step and ``position`` ends at the last sample read. A tracking
       unit 6,080 samples behind mid-burst still has steps outstanding, so the
       new term is low and the overrun comes as before.
     - holds
     - ``overrun``
   * - O7
     - none
     - ``overrun`` is gated by the combinational ``sample_check``, so a
       ``distance_over`` computed before ``reads_done`` rose cannot fire after
       it, and ``distance_valid`` starts low in the next burst's first SEARCH
       cycle. Abort and start in one cycle: tracking takes the abort first,
       ``reads_done`` needs ``active``, and an overrun in SEED_WRAP never
       raises ``track_start``. With ``nsym`` = 0 the header has started by the
       cycle after ``finish``, so its term keeps that cycle quiet.
       ``burst_cycles`` counts the stall and stops at 131,071 as stated. The
       next burst after a stall shorter than about 3 ms waits in the queue and
       ends as overrun before its header once 6,080 samples have passed.
     - holds
     - ``overrun`` (end stalls with the next start event)
   * - O8
     - none
     - During the stall the sequencer stays busy through TRACK and FINISH,
       and the link is not empty afterwards, so the gate enable stays high and
       no closure is counted. A stopped ``clk_fe`` freezes the write count and
       leaves ``ring_running`` high. A stopped hclk only delays the status
       snapshot.
     - holds (the stop grant is subject to O4)
     - ``overrun`` (end stalls with a clk_fe stop, hclk stopped, STAT_GATE)
   * - O9
     - none
     - ``rst_core_n`` alone and the soft reset both assert the core reset
       synchronizer at once, so their order does not matter. The sequencer,
       tracking and the link clear, ``dec_valid`` falls at once, the held
       symbols are lost without ``dec_last``, and the counters clear. The soft
       reset also clears the front end and the descriptor queue.
     - holds
     - ``overrun`` (end stalls with rst_core_n and CTRL.SOFT_RESET)
   * - O10
     - none
     - ``rst_fe_n`` pulsed during the stall and released well before the
       decoder resumes: ``ring_running`` returns about four core cycles after
       the release, the write count restarts from 0, the queues are cleared,
       and the burst ends normally.
     - holds (O1 covers a reset still asserted at the end)
     - ``overrun`` (end stall with rst_fe_n)

Clock gating review (release 2.0)
---------------------------------

Release 2.0 builds release 1.2's RTL anew with 339 latch-based gates
(``sg13g2_slgcp_1``) that synthesis infers on enable registers, 299 of them
below the root gate of clk_core and 40 below the muxes of clk_fe and clk_ncr.
We worked the cases below through the plan's sections Clock gating, Crossings,
Resets and Test and the integration notes' sections Clocks, Test, and
Channelizer and the clk_fe stop, and measured each case on release 2.0's
layout.

Layout figures are from the final stage of an earlier build of release 2.0
(the same synthesis, balancing pads ``sg13g2_buf_2``, pins from the
floorplan's own placer), read with the timer on its extracted parasitics in
func and capture at the slow and fast corners, and from a trace of its
netlist. Figures of the build before it (pads ``sg13g2_buf_4``) say so.
Synthesis figures are from release 2.0's synthesis, its report of enable slack
per gate and its list of register bits. Release 2.0's final layout keeps
release 1.2's pins and differs in its pads; the "covered by" column names the
runs on that final layout. G5 led to a change of the scan shift check and G11
to one of the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 47 15 25

   * - id
     - severity
     - case worked, with its analysis
     - status
     - covered by
   * - G1
     - none
     - An enable that starts far away, at the slow corner. A gate latches its
       enable at its own clock pin, which comes ahead of its registers' clock
       by the gate's delay and any tree below it, and the GATE pin's setup
       stands in for the register's setup behind its multiplexer. In the layout
       the check comes 0.20 to 0.28 ns early for the 290 gates that drive their
       registers straight, and 0.40 to 0.80 ns early for the 49 with a tree of
       their own. At risk are the enables from input ports (``dec_ready`` into
       32 gates of ``decoder_link``, ``fe_valid`` into four of ``fe_ingest``)
       and from the sequencer's state decode. Synthesis limits the risk by
       keeping the multiplexers of the 1,102 bits whose enable it finds late or
       untimed, and of the overrun group by name (P1). The worst enable slack
       is +1.976 ns by synthesis's estimate and +1.939 ns in the layout
       (``u_decoder_link.clockgate$_17`` from ``dec_ready``). From a register
       it is +2.539 ns (``u_burst_sequencer.clockgate$_27``, own tree, from
       ``state[1]``). The worst func setup of the layout is +0.450 ns, on a
       path without an inferred gate.
     - holds
     - synthesis's report of enable slack per gate (read). Release 2.0's
       recorded sign-off run: the slack check passed every item in func,
       shift and capture at three corners (func setup +0.810 ns at slow).
       Its report gives no item of its own to the gates' enable checks. The
       capture read of the final layout (``make r20-capture``) gives the
       gate_enable class +14.389 ns of setup at slow and +0.142 ns of hold at
       fast
   * - G2
     - none
     - Hold into a gated register from an ungated one, at the fast corner. A
       gate that drives its registers stands where a leaf buffer would and
       takes 0.084 to 0.113 ns at fast. The mean late arrival of gated
       registers against their ungated neighbours is 0.968 against 0.975 ns in
       clk_core, 0.583 against 0.575 ns in clk_fe and 0.557 against 0.572 ns in
       clk_ncr, so a gated register is neither later nor earlier by more than
       0.015 ns on average. The domain's skew bounds the difference (clk_core
       0.121 ns at fast, final stage's clock report), and hold repair times
       through the gate as through any clock buffer. The worst hold into a
       gated register from an ungated one is +0.114 ns
       (``u_burst_sequencer.track_kp[3]`` from ``loop_fields[3]``), and +0.116
       ns into a scan input, against +0.109 ns for the worst register pair of
       the layout.
     - holds
     - release 2.0's recorded sign-off run: hold passed in func and shift at
       the fast corner, worst +0.095 ns in both (a scan input of
       ``u_search_engine.rotated_i[1][2]``, ungated)
   * - G3
     - none
     - The root gate closes while an inferred gate's latch is open. 299
       inferred gates take their clock from the root gate's tree. While the
       root gate is closed their clock stays low, so their latches stay open
       and follow their enables, but each output is the AND of that low clock
       and the latch and stays low whatever the enable does. An inferred gate
       therefore passes only whole pulses of the root gate's output. Those are
       whole because the root gate's enable is a register on the free-running
       branch (``u_core_clock_control.gate_enable``) that changes in the high
       phase, while the root latch is closed (setup +4.522 ns at slow, hold
       +1.176 ns at fast). The first edge after the root gate opens meets each
       inferred gate's own enable check like any other edge. The equivalence
       checks take every gate as the enable of its registers and do not look
       for glitches, so glitch freedom rests on these timing checks alone.
     - holds
     - release 2.0's recorded sign-off run: the slack check passed at every
       corner, and gatesim's ``test=stop_restart`` on the final netlist, whose
       bench fails when the root gate misses an idle gap, passed from all four
       start states (G4)
   * - G4
     - none
     - clk_fe and hclk stopped and restarted. Release 2.0 gates no hclk
       register, so an hclk stop meets no gate. clk_fe has 27 inferred gates
       over 123 bits. The testbench rests a stopped clock low, so each latch
       stays open with its output low, while the enable is held by the stopped
       clk_fe registers and, in four gates, by ``fe_valid``, which the
       channelizer drives from clk_fe. The first edge after the restart closes
       the latch on a settled enable, under the gate's own check (``fe_valid``
       hold +0.660 ns at slow and +0.218 ns at fast). A clock stopped high
       leaves the latch closed and the output high until the clock falls, so no
       edge is added or lost either way. A runt pulse at a stop would reach
       gated and ungated registers alike, as in release 1.2. The RTL has no
       inferred gate, so only gatesim runs the stops through the gates, with no
       cell delays.
     - holds
     - release 2.0's recorded sign-off run: gatesim passed ``test=stop_restart``
       on the synthesized and the final netlist from all four start states
       (eight runs, 100 clk_fe stops, 102 hclk stops and a closure in each of
       the four idle gaps). The gate closures check on the RTL run passed in
       the same make signoff
   * - G5
     - medium
     - Shift with a gate's functional enable low. In shift ``scan_en`` holds
       every test pin high, which opens each gate whatever its enable. In the
       layout all 344 test pins reach ``scan_en`` through buffers alone, and
       capture times ``scan_en`` to each of them. On a later netlist, a gate
       whose test pin had lost ``scan_en`` would be found only by the scan
       shift check, and that check holds no enable low. Its enables follow the
       patterns in the chains, with ``fe_valid`` low and ``dec_ready`` high, so
       a gate whose enable happens to stay high through the flush shifts
       correctly with its test pin cut. The equivalence checks hold ``scan_en``
       low and never see the test pins, and the RTL bench has no inferred gate.
       The check's own test ties one gate's test pin low, which shows that the
       check can fail, not that it fails for every gate.
     - fixed in the check. The scan shift check now holds the enable of
       every ``sg13g2_slgcp_1`` low for the whole flush (at the cell model's
       own copy of GATE, so that the enable net's other loads, some of them
       scan links, keep their values), and prints how many it held (344 on
       release 2.0, 5 on release 1.2)
     - scan shift check: passes on release 2.0 and 1.2, and fails with every
       bit behind the gate unknown when one gate's test pin is tied low, shown
       on nine gates (first, middle and last inferred gate, one per domain,
       the root gate and a dump gate), and on four of them also with the
       enable tied high, where the check without the holds had passed
   * - G6
     - none
     - A synchronizer or Gray pointer on a gated clock. Synthesis gates only
       registers with an enable, and no synchronizer stage, Gray pointer or the
       ring's Gray count has one, so none of the 1,580 gated bits is among them
       (list of register bits and the netlist trace). Behind the root gate
       stand, as in release 1.2, the core's read-side synchronizers of the
       write count, of both write pointers and of the ring reset state (50
       bits). They stop with the gate and catch up within two edges after it
       opens. The gate itself opens on ``core_clock_control``'s own copies of
       the wake level and both write pointers, on the free-running branch.
     - holds
     - release 2.0's recorded sign-off run: the crossings check passed, with
       no unclocked register and no unlisted crossing in func or capture. The
       ``stop_restart`` run on the RTL and in gatesim passed
   * - G7
     - none
     - The crossing check's view of a gated launch. No crossing source sits
       behind an inferred gate. The loads of every gated bit end at registers
       of its own domain or at its own port of an SRAM (netlist trace), and the
       queue words, held handshake words, Gray pointers and levels keep their
       multiplexers or have no enable. The only gated ends of a crossing are
       ``u_ncr_timer.window_mark`` and ``wake_mark`` (64 bits), the capture
       side of the static TP_LEADS crossing. Their gate opens on the same pop
       that loaded them through the multiplexer before.
     - holds
     - release 2.0's recorded sign-off run: the crossings check passed every
       entry, and found no func crossing without an entry
   * - G8
     - none
     - Gates at the capture edge. In capture the gates follow enables loaded
       from the chains, and ``scan_en`` falls before the capture edge. Every
       GATE and SCE pin is timed on clk_scan. On the final layout the
       gate_enable class has +14.389 ns of setup at slow (``scan_en`` into
       ``u_burst_sequencer.clockgate$_29``) and +0.142 ns of hold at fast
       (``fe_valid``, a tester input with a minimum delay of 0, into
       ``u_fe_ingest.clockgate$_1``).
     - holds
     - release 2.0's recorded sign-off run: the slack check passed in capture
       at every corner (setup +12.255 ns at slow, hold +0.095 ns at fast), and
       the capture read of the final layout (``make r20-capture``) for the
       class figures
   * - G9
     - medium
     - The placeholders of the synthesis view. The netlist step put back the 4
       clock muxes, 15 reset bypasses and 3 raw-reset ANDs, the counts that it
       demands, and tied the test pins of all 339 inferred gates. No enable
       cone of the layout holds a reset port, a reset synchronizer, the soft
       reset or a restored cell (netlist trace), so the gating does not rest on
       the reset timing that the view gave synthesis. The proof of release
       2.0's netlist against the RTL has given no verdict yet. Its runs so far,
       with and without the hints, ended without finding a relation between the
       registers. The plan's statement that the layout netlist has the RTL's
       function is therefore not shown yet.
     - holds. The one-step proof against the RTL stays open
     - sign-off's equiv and rtl checks (pass on release 2.0's final netlist),
       and the project's proof in two steps (``make r20-equivalence``: the
       view's netlist against the view's RTL with the hints, then the routed
       netlist against the restored netlist; both pass). Eight runs of the
       one-step proof came to no answer (run record "Power recovery by clock
       gating (release 2.0)")
   * - G10
     - low
     - An SRAM clock pin moved up the tree. SRAM clock pins join two levels
       above the leaves and are padded up to the domain's target. In the layout
       clk_core's SRAM clocks arrive at 2.261 to 2.480 ns at slow (release 1.2:
       2.288 to 2.385 ns, the clock-tree check), and ring bank 5 is the
       domain's latest sink. The ring read into the capture registers keeps
       +0.747 ns of setup (bank 4), and hold into the SRAM inputs is +0.139 ns
       at fast. The build before this layout put ring banks 0 and 1 at 2.10 ns,
       0.19 ns early of the register mean, and clk_core's skew went to 0.393
       ns, so the spread turns on the pads.
     - holds in this layout
     - release 2.0's recorded sign-off run (setup +0.810 ns at slow, on the
       ring read of bank 4). In the same make signoff the SRAM hold check
       passed with +0.095 ns at fast (``B_ADDR[2]`` of ring bank 2) and the
       clock-tree check with clk_core skew 0.275 ns at slow
   * - G11
     - low
     - The plan's account of gates in the trees. The plan says that a gate
       takes about as long as a leaf buffer and the level above it, puts its
       delay at 0.3 to 0.4 ns, and gives a tree of its own only to the root and
       dump gates. In the layout a gate that drives its registers takes 0.20 to
       0.28 ns at slow and stands in for one leaf buffer. 49 inferred gates got
       a tree of their own, because their four or five registers lie wider than
       the leaf span, and these check their enables 0.40 to 0.80 ns early (G1).
       Gated registers of clk_fe arrive 0.048 ns later than their neighbours on
       average at slow.
     - fixed in the plan's text (Gates in the trees)
     - sign-off's slack check (gating checks in func, shift and capture at
       every corner) and the clock-tree check's skew rows, both passing on the
       final layout
   * - G12
     - medium
     - Two means at the port registers. The chip balances each interface to the
       means in the integration notes (section Clocks), which are sign-off's
       figures (release 1.2: clk_core 2.259 ns at slow). The plan and the
       clock-tree check hold release 2.0 to the project's own means (clk_core
       2.370 ns), which are measured another way and stood 0.11 ns apart in
       release 1.2. On the final layout of release 2.0 the project's means
       moved by -0.085 ns (clk_core), +0.046 ns (clk_fe) and +0.020 ns (hclk)
       at slow, and sign-off's by +0.014, +0.002 and +0.020 ns (clk_core 2.273,
       clk_fe 1.376, hclk 1.425 ns against 2.259, 1.374 and 1.405 ns). So the
       two measures differ by up to 0.1 ns in the direction of clk_core's
       move, and nothing compares sign-off's means with release 1.2's.
     - holds on the final layout by both measures. The integration notes now
       give release 2.0's sign-off means beside release 1.2's
     - the clock-tree check's port-register rows against release 1.2's (final
       layout: clk_core -0.085, clk_fe +0.046, hclk +0.020 ns at slow), and a
       reading of sign-off's means in its clocks check against release 1.2's
       run (clk_core +0.014, clk_fe +0.002, hclk +0.020 ns at slow; +0.030,
       -0.014, +0.008 ns at fast). No check holds sign-off's means to release
       1.2's; the reading is by hand
   * - G13
     - low
     - Pads in front of gates. Balancing pads the earliest subtree that it
       finds, and in the layout 245 inferred gates carry one to three
       ``sg13g2_buf_2`` pads (288 in all) in front of their clock pin, each pad
       driving that gate alone. A pad switches on every edge of its branch,
       open gate or not, at 0.020 pJ a cycle by the plan's figures, more than
       the gate's own clock pin (0.0152 pJ). With one pad the smallest group
       worth a gate, at half the cycles open, grows from 2.0 to about 3.9
       registers, so the 91 padded gates of four registers save little or
       nothing. Padding the branch above the gate, which its neighbours share,
       would keep the plan's figure.
     - left as it is. The goal is met with 1.5 mW to spare, and moving the
       pads up would move branches that other registers share
     - sign-off's power check against the goal of 47.0 mW: 45.50 mW on the
       final layout
   * - G14
     - none
     - Unknown enables after reset. 56 inferred gates in ``tracking``, the
       search engine and the peak picker take an enable from registers without
       a reset (``u_peak_picker.candidate``, say). Until those are loaded, a
       four-state simulation sees an unknown enable and so an unknown clock at
       the gated registers, where the RTL's multiplexer gives an unknown only
       where its two inputs differ. Whether a control output is then unknown
       after reset is what the four-state check of the netlist decides.
     - holds. After reset only ``dec_valid``, ``dec_header`` and ``dec_last``
       are unknown, and only before their domain's reset
     - the four-state check on release 2.0's final netlist in make signoff:
       the three judged runs (resets together, bus first, and together then
       one at a time, with ``hready`` from the fabric) passed with no unknown
       control output. The five runs outside R-a or R-b are listed and fail
   * - P1
     - high
     - Gating the group that ``overrun`` loads turns the worst func path of
       release 1.2 (+0.203 ns) into a gating miss of about 0.08 ns. Release 2.0
       leaves the group ungated. Its 65 bits sit behind the root gate alone in
       the layout (netlist trace), and synthesis's report lists no gate for
       them. In this layout their worst setup is +1.946 ns.
     - fixed in the plan
     - synthesis's report of enable slack per gate (read). Sign-off's func
       slack at the slow corner: +0.810 ns on the final layout
   * - P2
     - high
     - The ``workload`` case sets the power figure and the burst cycles, and a
       longer idle share in it would cut power with no change to the design. It
       is locked with the other cases.
     - fixed
     - the lock check. Sign-off's lock check passes on the working tree (41
       locked files, the four ``workload`` case files among them)
   * - P3
     - high
     - clk_scan's insertion (2.524 ns in release 1.2) has less margin than one
       gate's delay, since in shift every gate is open in its path. The build
       before this layout measured 2.647 ns at slow, 0.053 ns under 2.7 ns,
       with a gated register of ``fe_ingest`` as the latest sink. The final
       stage's clock report of this layout gives 2.566 ns.
     - fixed, with little margin
     - the clock-tree check in shift at both corners: 2.533 ns at slow on the
       final layout
   * - P4
     - medium
     - Trees rebuilt for power move the mean clock arrival at the port
       registers, to which the chip balances, while every check of release 2.0
       still passes. On a trial layout of release 2.0, sign-off's clocks check
       passed every item with clk_core's mean at 2.471 ns, 0.21 ns later than
       release 1.2's 2.259 ns. See G12 for the figures of this layout.
     - fixed in the plan (G12 remains)
     - the port-register arrival rows of the clock-tree check against release
       1.2's figures: largest move 0.085 ns (clk_core, slow) on the final layout
   * - P5
     - medium
     - A broad pending row would let an earlier release's run end OPEN with
       exit 0. The pending list is empty. A sign-off run of release 1.2's
       configuration ended in SIGNOFF PASS.
     - fixed
     - ``make signoff-1.2`` and ``make signoff-1.1`` with release 2.0's
       Makefile, both SIGNOFF PASS with record 16 of 16. With release 2.1's
       Makefile, ``make signoff-1.0`` and ``make signoff-2.0`` gave SIGNOFF
       PASS (record 16 of 16, own checks pass), and the layouts of releases
       1.0, 1.1 and 2.0 rebuilt from a clean checkout byte for byte (DEF and
       netlist). ``make signoff-1.2`` and ``make signoff-1.1`` were not run
       with release 2.1's Makefile. With release 2.2's first Makefile
       changes, whose recipes for them are unchanged in release 2.2, both
       gave SIGNOFF PASS (record 16 of 16, own checks pass), and with release
       2.2's Makefile so did ``make signoff-2.1``, ``make signoff-2.0`` and
       ``make signoff-1.0``

Capture with switched resets review (release 2.1)
-------------------------------------------------

Release 2.1 takes release 2.0's routed layout unchanged and times scan capture
with all four resets switched by the tester, ``hresetn`` included, in place of
release 1.2's rule that held ``hresetn`` high through scan test. A first plan
for this release changed the RTL so that the bus slave took its reset state
from a register. We worked the cases below through the plan's sections Resets
and Test, the integration notes' sections Power-up and Test, and the interface
document's bus section, and that plan was dropped (E2, E3). Layout figures are
from the capture read of the final layout at each corner (``make
r21-capture``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 47 15 25

   * - id
     - severity
     - case worked, with its analysis
     - status
     - covered by
   * - E1
     - high
     - A reset switched in a capture cycle clears registers through their
       asynchronous pins, and the outputs that those registers drive change
       within the same cycle. By default the timer traces no arc through a
       set or clear pin, so capture reported such a reset as met while the
       tester's strobe could see either value. With the preset and clear arcs
       traced and the cut taken away, every reset reaches outputs: rst_core_n
       53 outputs (worst setup -9.265 ns at slow, ``hrdata[9]`` through
       ``u_status_handshake.dst_data[41]``), rst_fe_n one (``fe_stop_ack``,
       -4.751 ns), rst_ncr_n 32 (``hrdata[9]``, -8.591 ns) and hresetn 35
       (``hrdata[9]``, -9.284 ns, and ``hreadyout`` through logic alone). At
       fast the worst is -4.228 ns. Release 1.2's and 2.0's capture
       constraints let three resets switch without the rule, so they too
       report as met paths that the tester cannot rely on.
     - fixed in the tester protocol. A pattern that switches a reset in its
       capture cycle has no output strobe in that cycle, and the reset is
       high again before the first unload edge. Release 2.1's capture
       constraints cut exactly the paths from the four reset ports to the
       outputs on that rule
     - the reset read of the final layout (``reset_paths_slow.rpt`` and
       ``reset_paths_fast.rpt`` of ``make r21-capture``), the capture
       constraints, and the capture simulation's assertion that no output
       is strobed in a cycle in which a reset changes
   * - E2
     - medium
     - Release 2.0's synthesis runs on a view in which every ``reset_sync``
       is replaced and its bypasses counted, and the netlist step puts the
       RTL's cells back and demands those counts. An RTL change inside
       ``reset_sync``, or a new port on it, cannot pass that step unchanged.
     - not taken. Release 2.1 changes no RTL
     - none needed in this release
   * - E3
     - medium
     - A register that holds the bus reset state in func would delay by one
       cycle the transfer that is held across the synchronized release, so
       the bus would answer differently from release 2.0.
     - not taken. Release 2.1 changes no RTL
     - none needed in this release
   * - E4
     - high
     - Rule R-a cannot be removed within the reset rules. ``hreadyout`` could
       be high from the assertion of ``hresetn``, before any hclk edge, only
       if the raw reset reached a register other than a synchronizer, or if
       the slave dropped the transfer captured between the raw release and
       the synchronized one. Only the raw reset or the synchronizer's first
       stage tells reset apart from the two cycles after its release. A
       transfer captured at the first edge after the release is lost when
       the first stage resolves late. The smallest change that would remove
       R-a is a reset on ``phase_valid`` from the synchronized reset, which
       drops that transfer. It belongs in a later functional release.
     - rule R-a stays. The reason and the smallest change are in the
       interface document (section AHB-Lite slave)
     - the four-state check on the final netlist, whose runs outside R-a are
       listed and fail
   * - E5
     - medium
     - A zero-delay capture simulation that compares only the unloaded bits
       passes on a netlist with the -9.86 ns path of ``hresetn`` into
       ``hreadyout``, and it cannot see E1 at all, because the change through
       a clear pin happens at zero delay inside the cycle.
     - fixed in the capture simulation's design. It compares the outputs at
       the strobe in every cycle in which no reset changes, and leaves
       timing to the capture constraints
     - the capture simulation and its three bad inputs (a scan flop whose
       select pin is tied high, an inferred gate whose functional enable is
       cut, a bus-domain flop whose reset pin is tied inactive)

Power recovery review (release 2.2)
-----------------------------------

Release 2.2 puts the search engine's rotation registers and accumulators behind
one clock gate and gates most of the enable groups that release 2.0 left with
their multiplexers, on release 2.0's outline, pins and pin order. We worked the
cases below through the plan's sections Signal processing and Clock gating and
release 2.0's power report before the RTL patch and the first layout. Figures
are from the runs named in the run record of the power work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 47 15 25

   * - id
     - severity
     - case worked, with its analysis
     - status
     - covered by
   * - W1
     - high
     - A total power goal does not measure the new gate. The enable groups
       alone save about as much as a 41 mW goal would need, and an enable
       that never shuts changes no port, so the locked testbench and the
       goal would both pass with the gate always open.
     - covered. The power report holds the accumulator and rotation power
       to 4.6 mW and the gate's open cycles per search to 16,988. The open
       cycles are met (16,602.5 per search, open in 0.680 of the gate's
       clock). The power is not: 4.885 mW, since the accumulators' own data
       toggles keep about 2.8 mW that no clock gate removes
     - ``make power-report`` in ``make signoff-2.2`` (a listed miss on the
       power bound), and its test on bad copies (``make power-report-test``)
   * - W2
     - high
     - One gate over the rotation and accumulate stages makes a pass's
       energies depend on the shut cycles unless its enable covers both
       stages. In the writer-paced first pass, an enable of one stage adds a
       sample twice or loses it.
     - fixed in the RTL patch. The enable is ``sector_valid |
       rotate_valid``, and the plan (Clock gating, Release 2.2) gives why no
       energy depends on a shut cycle
     - the search engine's unit test on the patched copy
       (``tests/unit/run_search_gated.sh``): writer-paced windows at four
       pacings, aborts in pass 0, pass 5 and group 1, 9,216 energies per
       correlator count against the model. With ``sector_valid`` or
       ``rotate_valid`` alone it fails 18 of 220 checks
   * - W3
     - medium
     - The capture simulation's bus-reset bad input is caught by 2 bits from
       4 ``hresetn`` patterns, and with random loads about 87 of the 1,395
       bus reset pins are never seen to change.
     - fixed. Each reset gets a pattern that loads the inverse of every
       flop's reset state in its domain and withholds the capture edge, and
       the check fails on any reset pin not seen changing
     - the scan capture check (all reset pins seen, per reset) and its
       bus-reset bad input, which ties every hundredth ``hresetn`` flop and
       the last
   * - W4
     - medium
     - clk_scan in shift passes the root gate and the new gate on the way to
       1,224 sinks, with 0.167 ns left under 2.7 ns in release 2.0.
     - covered. The gate's tree joins clk_core's one level above its top, as
       the dump gates do, and the branch buffers above the leaves are
       ``buf_8``. The latest sink behind the gate is reported in func and
       shift
     - the clock-tree check with ``--behind-gate`` on the final layout
   * - W5
     - medium
     - Most hclk enable bits are bus port registers, which hold hclk's mean
       arrival at the port registers. About 450 bits and 1 mW remain.
     - gated, with hclk's balancing targets 0.1 ns earlier. With release
       2.0's targets they moved hclk's port-register mean 0.131 ns late. The
       configuration queue's storage stays ungated: in two trials it moved the
       mean 0.135 and 0.138 ns late, with either target
     - the clock-tree check's port-register means against release 1.2's

133.3 MHz grade review (release 3.0)
------------------------------------

Release 3.0 is release 2.2's function implemented anew with clk_core at 7.5 ns
on release 1.2's outline, pins and pin order. We worked the cases below through
timing reports of release 2.2's routed database with the functional constraints
at 8.0, 7.5 and 7.0 ns and through sign-off's rules, before the first layout
at 7.5 ns. Figures are from the runs named in the run record of the speed
work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 47 15 25

   * - id
     - severity
     - case worked, with its analysis
     - status
     - covered by
   * - K1
     - high
     - The SRAM clock pins join clk_core's tree two levels above the leaves
       through three ``buf_4`` pads (B_CLK up to 2.46 ns, slow). Without the
       pads B_CLK would be about 1.93 ns, one level higher about 1.68 ns,
       against a latest sink of 2.637 ns: skew 0.71 or 0.96 ns, over the
       0.6 ns limit that the clock-tree check applies to macro clock pins.
     - fixed in the trees. Every clk_core SRAM clock pin gets one
       ``buf_16`` pad beside it and is padded to 0.2 ns short of the
       domain's target. B_CLK is 2.16 to 2.26 ns and the grid's A_CLK 2.13
       to 2.17 ns (release 2.2: 2.39 to 2.46 and 2.31 to 2.50), 0.418 ns
       before clk_core's latest sink. In shift, clk_scan's skew is 0.531 ns
       once hclk's shift pads stop 0.15 ns short
     - the clock-tree check in func and shift at both corners, sign-off's
       setup (+0.052 ns, an SRAM read) and the SRAM hold check (+0.054 ns
       fast) on the release's layout
   * - K2
     - medium
     - The workload is fixed in real time and a burst in cycles, so only the
       running clock's part of the power grows. A goal scaled whole (44.1 mW)
       is loose, and release 2.2's 40.0 mW and 4.6 mW rows cannot both stay
       as targets.
     - covered. The goal is 42.5 mW, from release 2.2's instance power by
       clock source (running 18.65, per burst 14.26, other domains 5.96 mW,
       41.4 mW at 7.5 ns). The release measures 41.54 mW: running 21.50
       (21.16 projected), per burst 14.05, other domains 5.98. The 4.6 mW
       bound stays in the power report with its miss listed
     - sign-off's power goal, ``scripts/power_split.py`` on both releases,
       and the power report
   * - K3
     - medium
     - A clk_core frequency check in the power report would copy sign-off's
       power check, which runs the workload at the constraints' period.
     - dropped. Sign-off's workload takes 847,571 ns at 7.5 ns against
       847,591 ns at 8.51 ns, as a workload fixed in real time should
     - sign-off's power check (``workload_ns``)
   * - K4
     - medium
     - Sign-off adds the first clock's period to every bench run and wants
       some run at each clock's period, so an extra ``+period_ns=7.5`` with
       ``period_ns`` left at 8.51 would run everything at 7.5 ns and fail the
       bench check.
     - covered. The release's design description sets ``period_ns`` and
       ``target_ns`` of clk_core to 7.5, and the bench arguments carry no
       period
     - sign-off's bench check at 7.5 ns, and ``make bench-851`` (the locked
       testbench on the release's sources at 8.51 ns) in ``make signoff``
   * - K5
     - medium
     - A register stage added to the configuration copy and reset by the
       core or soft reset would lose a write that the bus has completed when
       the reset falls in the cycle after a pop.
     - not arising. The first layout at 7.5 ns left the configuration copy
       0.4 ns or more clear, so no stage was added. The rule (the copy and
       the queue's read side reset by ``hresetn`` alone) stands
     - the locked testbench's reset runs, and the directed unit test
       ``tests/unit/run_config_reset.sh`` (a core reset and a soft reset in
       the cycle after a pop, and one cycle later), which fails on a copy
       reset by the core's synchronized reset

Spare cells and metal-only fix review (releases 3.1 and 3.2)
------------------------------------------------------------

Release 3.1 adds spare cells to release 3.0's routed layout, and release 3.2
fixes O2 on it with those spares, metal and vias. We worked the cases below
through the plan of both releases (design plan, Spare cells and Metal-only
fix), release 3.0's clock, reset and scan-enable trees and sign-off's frozen
check, before the spare stage was written. The run record of the spares and
the ECO gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 22 25

   * - id
     - severity
     - case worked
     - fix or reason
     - covered by
   * - M1
     - high
     - A held event marked lost opens no burst window, so once the queues
       drain after the stall ``fe_ingest`` is quiet and a stop is granted
       within a few clk_fe cycles. The locked ``overrun`` run expects the
       grant 4,175 to 4,239 samples past the late marker, and the interface
       document's 209 us and row O4 would be wrong.
     - release 3.2's testbench patch expects the grant once the queues have
       drained after the decoder lets go and never during the stall, and the
       interface document's third queue limit and row O4 say so
     - ``overrun`` from release 3.2's bench (grant 0.2 us after the release,
       none during the stall)
   * - M2
     - high
     - The flow fills clock, reset and scan-enable leaves to eight loads,
       IHP's fanout limit on clocks too, so the nearest leaf takes no ninth
       pin. Most clk_fe sinks near ``fe_ingest`` are behind clock gates, which
       would clock the new flop only while another enable is high, and a
       spare flop's scan enable is tied.
     - the ECO takes each leaf by query: an ungated clk_fe leaf with at most
       seven loads that clocks no port register, a front-end reset leaf and a
       ``scan_en`` leaf with at most seven loads, or splits the nearest leaf
       with the cluster's spare buffer when none lies within 200 um
     - sign-off's electrical, clocks and equiv checks on release 3.2, the scan
       shift check with the new chain order, and the clock-tree check's
       port-register means
   * - M3
     - medium
     - The SRAM capture registers lie in the channels in front of the macros,
       up to about 450 um from a channel's mouth, so a 200 um rule with no
       cluster in the channels fails for about 120 of the 256 capture
       registers.
     - the rule leaves the capture registers out, with the reason that their
       reads have no slack for a spare, and no cluster stands in a channel
     - the floorplan check's spare rules on releases 3.1 and 3.2 (distance,
       keep-outs) and their bad copies
   * - M4
     - medium
     - The frozen check counts an added flop against the clock trees, so
       release 3.1's spare flops fail a clock-tree freeze that excepts only
       fill.
     - release 3.1's frozen table excepts the spares by the name that their
       query uses (``spare_*``), with the reason; fill is not compared there
     - sign-off's frozen check on release 3.1 (placement and clock trees
       against release 3.0)
   * - M5
     - medium
     - Rerouting beside the front-end clusters can take the 60 ps of hold on
       ``ring_wr_data`` into the ring's A_DIN (SRAM input hold +0.054 ns
       fast), and a plan that allows neither a resized nor an added cell has
       no repair.
     - release 3.1 may repair by sizing, rerouting or added buffers, each
       counted in the record. None was needed: the spare stage moved the
       worst SRAM input hold by less than 1 ps
     - the SRAM hold check and sign-off's slack check on releases 3.1 and 3.2

1024x32 ring review (release 4.0)
---------------------------------

Release 4.0 moves the sample ring from six two-port 512x32 macros to three
two-port 1024x32 macros at 117.5 MHz, with release 3.2's function and spare
cells, on release 1.2's outline and pins. We worked the cases below through
the plan of the release (design plan, The 1024x32 ring and Release 4.0
floorplan), the kit's views of the new macro and the project's own checks
before the layout. The run record of release 4.0 gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 22 25

   * - id
     - severity
     - case worked
     - fix or reason
     - covered by
   * - Q1
     - high
     - The own checks knew only the 512x32 two-port. Without a Liberty cell
       the clock-tree check dropped macro clock pins silently and judged skew
       and insertion on flops alone, the SRAM hold check found no hold path on
       the ring's inputs, and the four-state, scan and bench simulations did
       not compile.
     - each release has its own macro list (the Makefile's ``MACROS``, the
       checks' kit module, the flow's settings, the design description and
       the bench script's model list in release 4.0's testbench patch); the
       clock-tree check fails unless each clock's macro sinks equal the macro
       clock pins found in the layout (five on clk_core, three on clk_fe in
       release 4.0) and on a macro without a Liberty cell; the SRAM hold check
       counts its paths against the live macro inputs
     - the clock-tree check and SRAM hold on release 4.0, the check tests'
       bad copies (ring macro's B_CLK cut, list without the ring macro's
       Liberty), and the simulations and bench on release 4.0
   * - Q2
     - medium
     - The start utilization with 951,942 um2 of macros is about 47.5%, within
       about 16,500 um2 of the floorplan stage's stop at 47%, so one synthesis
       swing could stop the flow. A pair of 1024x32 facing one channel takes
       about 856 um of an arm's 899.64 um.
     - release 4.0's settings give the start its own bounds (45% to 51%), with
       the outline that the chip fixes as the reason; the start below 52% is
       listed at its measured figure; one pair per arm and the third macro on
       the north edge
     - the floorplan stage's report (47.5%) and the floorplan check on release
       4.0
   * - Q3
     - medium
     - A power goal built on release 2.2's goal (40.0 mW) rather than its
       measured 38.87 mW, without the SRAM clock pads, would let about 1 mW of
       regression pass.
     - goal 41.0 mW: 38.87 mW measured, at most 1.61 mW of access energy and
       0.41 mW of pads, rounded up; the plan gives the expected figure by class
     - sign-off's power goal and the power report on release 4.0, and the
       power by class in the run record
   * - Q4
     - medium
     - A ring read of the word being written in the same cycle has no outcome
       that the macro promises: the clocks are unrelated and the macro's views
       have no collision timing, so a test written to the kit's model would
       check what the silicon does not promise.
     - the case is not tested; the interface document states that such a
       read returns an undefined word and can only happen in an overrun,
       which is flagged
     - the ring's unit test (reads 32 words behind the writer and at the
       overrun guard) and the locked ``overrun`` run on release 4.0
   * - Q5
     - medium
     - Release 3.2's two bench parts with two searches of zeros behind a
       pending descriptor expect no flag. At 8.51 ns the second search's window
       start falls 6,080 samples behind the writer before the search ends, so
       the overrun rule ends it with the overrun flag, and release 2.2's RTL
       does the same. The parts were written and run at 7.5 ns only.
     - release 4.0's testbench patch has these events expect the overrun flag
       exactly when the window start is past the guard as the header ends (no
       flag at 7.5 ns, the flag at 8.51 ns), beside the model list
     - ``stops`` and ``overrun`` on release 4.0 at 8.51 ns and at 7.5 ns, and
       scratch copies of the RTL with the guard moved to 6,300 samples (fails
       at 8.51 ns) and to 5,400 samples (fails at both periods)
