--- a/tb/README.rst
+++ b/tb/README.rst
@@ -113,14 +113,16 @@
                      writes back to back, then the ``gaps`` bursts with STAT_CYCLES
 ``stops``            stop requests just before a tick, at a burst's end, between slots, just before    1.4        2.4
                      the window and across back-to-back bursts; a stop held over a tick must give a
-                     lost burst
+                     lost burst; a stop held over two ticks with the request dropped right after the
+                     restart, whose two start events must not be lost (section Long stalls)
 ``overrun``          ``dec_ready`` held low until STAT_EVENTS shows the overrun; the burst must end    13.6       12.6
                      with the overrun report after bit-exact symbols, and the next burst decodes
                      normally; then end stalls (below): the held burst for 1.1 ms with every symbol
                      delivered and no overrun, and end stalls that meet the next burst's start
                      event, a clk_fe stop, an hclk stop, rst_fe_n, rst_core_n and the soft reset;
                      then a mid-burst overrun measured to the word, rst_fe_n still asserted when the
-                     decoder lets go, and the long stalls (below)
+                     decoder lets go, and the long stalls with the start events that wait behind
+                     them (below)
 ``mixed``            the ``margins`` case with STAT_CYCLES after each burst, a stall of the decoder    3.4        3.4
                      until the link is full and a lagging decoder; then the ``mixed`` case: an
                      absent burst, random ``dec_ready``, an entry pushed after its tick (lost
@@ -134,12 +136,13 @@
 ===================  ================================================================================  =========  ====
 
 The twelve runs took 32.7 s of processor time together in sign-off's bench check of release 1.2's bench, and 43 s in
-a later run of ``tb/run.sh`` while other jobs loaded the machine, against the 40 s that sign-off aims at. On the
+a later run of ``tb/run.sh`` while other jobs loaded the machine, against the 40 s that sign-off aims at. Release
+3.2's bench took 35.4 s in sign-off at 7.5 ns, ``overrun`` 18.3 s of it. On the
 idle machine release 1.1's runs took 23 s, ``overrun`` 6.1 s of it. The build takes under a minute, because every
 run has its own initial block and so its own compiled routine. Sign-off takes at most twelve runs, so the checks
 added in release 1.2 are parts of ``overrun`` rather than runs of their own. ``overrun`` is now the longest run by
-far (11.3 ms of simulated time, of which release 1.2 adds 5 ms), and a failure in one of its early parts stops it
-before the later ones unless ``+failures=N`` is given.
+far (14.9 ms of simulated time, of which release 1.2 adds 5 ms and release 3.2 3.6 ms), and a failure in one of its
+early parts stops it before the later ones unless ``+failures=N`` is given.
 
 End stalls
 ~~~~~~~~~~
@@ -232,42 +235,114 @@
 Long stalls
 ~~~~~~~~~~~
 
-The interface document gives three limits for stalls of more than about 1 ms (design review items O2, O3 and O4).
-The last parts of ``overrun`` show each of them.
+The interface document gives the limits of stalls of more than about 1 ms (design review items O2, O3 and O4).
+From release 3.2 on, a start event that waited in the start queue while the descriptor queue was full and the front
+end held a descriptor is taken as lost, and a lost burst opens no window. The last parts of ``overrun`` show each
+limit and the rule.
 
 ======  ===================================  ======================================================================
 item    stall                                checked
 ======  ===================================  ======================================================================
 O2      workload burst 0 held after all but  the held burst bit exact; the next five end as overrun before their
-        eight symbols while the next six     headers; the sixth gives a header without the detected, lost and
-        start in consecutive slots, and      overrun flags and no symbols, and its marker (H5) lies after its own
-        released 1,000 samples after the     last sample
+        eight symbols while the next six     headers; the sixth comes back lost (lost header, no symbols), its
+        start in consecutive slots, and      marker (H5) lies after its own last sample, and STAT_EVENTS counts
+        released 1,000 samples after the     one more lost burst and five more overruns
         sixth burst's last sample (1.33 ms)
-O4      the same stall, with a stop          no ``fe_stop_ack`` before the decoder lets go, and then the grant when
-        requested 20 ticks after the sixth   the window that the late marker opens has closed, 4,175 to 4,239
-        tick                                 samples past that marker for a burst of 28 symbols
+O4      the same stall, with a stop          no ``fe_stop_ack`` before the decoder lets go, and then the grant
+        requested 20 ticks after the sixth   once the queues have drained: at or after the late marker and within
+        tick                                 20 us of the release
 O3      workload burst 0 held, the next      the held burst bit exact, and the next burst's header with its marker
         burst's start event behind it, the   at an offset of -8 to +8, no flag and no symbols
         writer on every clk_fe edge until
         131,072 + 1,500 samples past the
         next window start (1.7 ms)
+O2      gaps burst 0 held from its first     the held burst bit exact; the next five end as overrun; the four
+        beat while the next ten start in     start events that waited in the start queue and the one that the
+        consecutive slots, and released 40   timer held behind them come back lost; STAT_EVENTS counts five more
+        ticks after the tenth tick (0.82     lost bursts and five more overruns; the first burst after the
+        ms), with a stop requested 5 us      queues have drained is bit exact; no ``fe_stop_ack`` before the
+        before the release                   release, and the grant within 20 us after it
+O2      the same hold with five bursts       no burst lost (each overrun or bit exact), STAT_EVENTS' lost count
+        behind it, released 40 ticks after   unchanged, and the first burst after the queues have drained bit
+        the fifth tick (0.34 ms)             exact
+O2      the same hold with seven bursts      the two start events in the start queue give no header, the other
+        behind it, ``rst_ncr_n`` alone 40    five end as overrun or bit exact, and the first burst after the
+        ticks after the seventh tick, and    queues have drained, on the restarted time, is bit exact
+        released 5 us later (0.55 ms)
+O2      the same hold with four bursts       the second and third events come back without the lost flag (zeros
+        behind it, a stop over three ticks   are searched, so no flag at all), and STAT_EVENTS agrees with the
+        8 ticks apart with the request       bench; the held burst, the four queued bursts and the first event
+        dropped on the first edge after the  give no header, and the second event may give none
+        restart, and ``rst_core_n`` 3 ns
+        after the third edge (0.6 ms)
 ======  ===================================  ======================================================================
 
 In O2 the descriptor queue takes four start events and the front end holds a fifth, so the sixth waits in the start
-queue. It is stamped only when the stall ends, with the sample count of that moment, and searched where none of its
-samples lie. The other five are between about 9,000 and 26,000 samples behind the writer by then. After the sixth
-burst the source sends zeros at 20 Msps, so that the late search finds nothing. A writer on every clk_fe edge passes
-6,080 samples in 76 us, before the search of about 140 us has finished, and would end the late burst as overrun
-instead. In the run the late marker lands 1,001 samples after the sixth burst's end and the stop is granted 209 us
-after the decoder lets go, 4,178 samples past the late marker.
+queue. It is stamped only when the stall ends, with the sample count of that moment. The other five are between
+about 9,000 and 26,000 samples behind the writer by then. After the sixth burst the source sends zeros at 20 Msps.
+Release 3.2 changes two expectations of this stall, and leaves every other check of the bench as it was:
+
+- The sixth burst must come back lost. Release 1.2's bench expected a header without the detected, lost and
+  overrun flags, because the late stamp put the search where none of its samples lie. Its start event waited in the
+  start queue behind the full descriptor queue, so release 3.2 marks it.
+- The stop must be granted once the queues have drained after the decoder lets go. Release 1.2's bench expected the
+  grant when the window that the late stamp opened had closed, 4,175 to 4,239 samples past the late marker. A lost
+  burst opens no window, so nothing holds the stop once the sixth event has been taken and its descriptor has left.
+  The grant must still not come during the stall (design review M1).
+
+In sign-off's run at 7.5 ns the late marker lands 1,002 samples after the sixth burst's end and the stop is granted
+0.2 us after the decoder lets go, 2 samples past the late marker. The bench also reads STAT_EVENTS before the
+release and after the late header, which release 1.2's bench did not. The reference model holds no queues. It gives
+the rule as a function of the front end's flags at each clk_fe edge (``lost_takes``), and the bench's expectations
+carry which events wait behind the queues of four entries.
+
+The other three stalls use the ``gaps`` case, whose bursts start every 2,048 samples, so that ten start events take
+0.82 ms instead of the 2 ms of workload slots. A gaps burst of two symbols is held from its first beat. The link
+keeps its six header beats and its first symbol and tracking the second, so the burst keeps the sequencer. Held after
+its header, both symbols would enter the link and the sequencer would go on to the next burst. With ten bursts
+behind, four descriptors fill the queue, the front end holds a fifth, four start events fill the start queue and the
+timer holds the tenth. The stall with five behind fills the descriptor queue and the front end's descriptor, but the
+decoder lets go before the next tick, so no start event waits. ``rst_ncr_n`` clears the start queue with two marked
+events in it and leaves the front end's descriptor, and the next start event must not be lost. A mark that only a
+take or the front-end reset cleared would survive that reset. The bench schedules no burst until the queues have
+drained, so it does not depend on a start event that joins the start queue in the few clk_fe cycles in which marked
+events leave. The rule marks such an event too. In the stall with the start queue full, a stop is requested 40 ticks
+after the tenth tick. The timer's held entry keeps its window level up and the start queue is full, so the stop must
+wait, and in the run it is granted 0.6 us after the decoder lets go.
+
+The rule must also leave alone a start event that waits in the start queue only while the event ahead of it is
+being turned into a descriptor, with the descriptor queue not full. Close entries in the time plan cannot make that
+case. The timer issues at most one start event every three ticks (an entry one or two ticks after the previous one
+leaves late and comes back lost), and three ticks are about nine clk_fe edges, while the front end takes an event
+and writes its descriptor in three. On a scratch copy of the bench with a probe in the front end, 27 pairs of
+entries at each spacing from one to four ticks, swept over the phases of clk_ncr against clk_fe, never left an event
+waiting behind a pending descriptor. Two events meet in the start queue only when the front end is held (a stop, a
+reset or a full descriptor queue), so two parts use a stop held over the ticks:
+
+- In ``stops``, two entries 8 ticks apart fall inside a stop of 280 ticks that is requested just before the first
+  window. The request is dropped on the first edge after the restart, so ``fe_stop_ack`` is low again before the start
+  queue's two-flop synchronizer passes the events on. The second event then waits while the first one's descriptor
+  is pending, in front of an empty descriptor queue. Both must come back without the lost flag, and STAT_EVENTS must
+  not move. The bench prints the distance between the two markers (1 sample in the run), which shows that the second
+  event was taken right behind the first.
+- In ``overrun``, the descriptor queue is full and the front end holds no descriptor when three events come in
+  during such a stop. The first is taken on the third edge after the restart, when the queue is still full, and
+  ``rst_core_n`` is asserted 3 ns later, so the queue is empty at every edge at which that event's descriptor is
+  pending. The two events behind it never waited behind a full descriptor queue, and the third must come back
+  without the lost flag (the second too, when its descriptor does not meet the queue still in reset). A mark set by
+  a full queue alone is already set at the first event's take, and one set by a pending descriptor alone at the edge
+  after it, so both are caught here. The part depends on the pipeline of the start queue and the front end: with an
+  edge more between the restart and the first take, the reset would come before the take and the part would no
+  longer tell a full-queue mark from the rule.
 
 In O3 the 17-bit distance wraps to about 1,500 samples, below the overrun limit, so the burst is searched with no
 flag. The interface document gives the limit as 6.55 ms, which is 131,072 samples at 20 Msps. On every clk_fe edge
 the writer reaches it in 1.64 ms. The writer sends zeros from 20 ticks after the burst's tick on, so the burst's own
 samples are never written and the search finds nothing, wherever it reads.
 
-Of the run's simulated time, the mid-burst overrun takes 0.3 ms, the ``rst_fe_n`` trials 0.8 ms, O2 with O4 1.75 ms
-and O3 2.05 ms. O3 cannot be shorter, because the writer needs 1.64 ms on every clk_fe edge to pass 2^17 samples.
+Of the run's simulated time, the mid-burst overrun takes 0.3 ms, the ``rst_fe_n`` trials 0.8 ms, O2 with O4 1.75 ms,
+O3 2.05 ms and the four gaps stalls 3.6 ms together. O3 cannot be shorter, because the writer needs 1.64 ms on
+every clk_fe edge to pass 2^17 samples.
 
 Decoder stalls
 ~~~~~~~~~~~~~~
@@ -448,6 +523,41 @@
 overruns 353 us after the tick in the first part of the ``overrun`` run. That follows from the plan's numbers (6,080
 samples past a tracking position near ``s + 768``, at 20 Msps), and is longer than the review's rough 230 us.
 
+Release 3.2
+~~~~~~~~~~~
+
+Release 3.2 changes ``fe_ingest`` (design review O2). Its bench changes the two expectations of the O2 stall that
+are named under Long stalls, adds four gaps stalls to ``overrun`` and a stop held over two start events to
+``stops``. On release 3.2's RTL the locked bench fails at the sixth burst of that stall (``burst 2 (tick 101165):
+lost flag set``), as the O2 row above expects of such a mark. The rows for O2 and O4 above were not run again.
+
+``tests/bench/run_faults.sh`` applies each patch of ``tests/faults/release_3_2/`` to a copy of its own of the
+release's sources, runs ``overrun`` on it at the release's clk_core period, and passes only if every copy fails with
+the failure below and the copy without a patch passes.
+
+==============================  ========================================  ==========================================
+fault patch                     change                                    first failure
+==============================  ========================================  ==========================================
+``unfixed_rtl``                 ``fe_ingest`` as in release 3.0           ``burst 2 (tick 100318): lost flag
+                                                                          missing, H0 0x001c`` (O2)
+``head_only_mark``              only the first take after the descriptor  ``burst 3 (tick 181119): lost flag
+                                queue filled is marked, and no other      missing, H0 0x8802`` (second event of the
+                                until the start queue reads empty         full start queue)
+``mark_kept_across_ncr_reset``  the mark is cleared only by the take      ``first burst after rst_ncr_n in a long
+                                that leaves the start queue empty, or by  stall came back lost``
+                                the front-end reset
+``mark_without_full_queue``     the mark is set by a pending descriptor   ``burst 0 (tick 19401): lost flag set``
+                                alone                                     (second event after ``rst_core_n`` on a
+                                                                          take); ``stops`` fails as well
+``mark_without_pending``        the mark is set by a full descriptor      ``burst 0 (tick 19401): lost flag set``
+                                queue alone                               (the same event); ``stops`` passes
+==============================  ========================================  ==========================================
+
+A mark set whenever a descriptor is pending behind the full descriptor queue, with no event waiting, and cleared
+only by the take that empties the start queue, fails first after O2 (``burst 0 (tick 107681): lost flag set``, the
+O3 stall's held burst). With the stall of five bursts and no waiting event run alone, on a scratch copy of the bench,
+it fails there (``first burst after a stall with no start event waiting came back lost``).
+
 Mutants that no run can catch
 -----------------------------
 
@@ -503,6 +613,20 @@
 The hand-made copy of the mutant fails there as shown under Status. Survivors 0, 14 and 109 (108 in release 1.0's
 draw) remain, for the reasons above.
 
+The draw of release 3.2's RTL brings these three back and one more:
+
+======  =========================================================================================================
+number  mutant
+======  =========================================================================================================
+27      ``burst_sequencer.header_closes_burst`` never reset (``rtl/burst_sequencer.sv`` line 261)
+======  =========================================================================================================
+
+Mutant 27. The sequencer writes ``header_closes_burst`` whenever it pops a descriptor, when tracking's preamble is
+done and when an overrun starts a header, and reads it only for ``hdr_last`` in the beats of a header that one of
+those writes started. After a core reset ``hdr_valid`` is low until the first header, so the unknown value from
+before the first pop never reaches a port. No mutant fell in release 3.2's new logic, whose own hand-made mutants are
+the fault copies under Status.
+
 What the bench does not cover
 -----------------------------
 
@@ -525,10 +649,16 @@
 - ``rst_fe_n`` at the end of a stall is released at three points only. The sweep that placed the edge of the fault
   (released in the cycle in which ``dec_ready`` rises, or later) was made once on a scratch copy of the unfixed RTL
   and is not part of the run.
-- The O2 stall has exactly six bursts behind it. A longer stall, in which the start queue also fills and the
-  network-clock timer holds its entry and its window level, was not run, so the late stamps of several waiting start
-  events and the stop grant behind them were not seen. O4 is checked with one stop request at one point of the
-  stall.
+- O4 is checked with one stop request in each of two stalls, at one point each: 20 ticks after the sixth tick of
+  the O2 stall and 40 ticks after the tenth tick of the stall with the start queue full.
+- The two parts in which start events meet in the start queue both hold clk_fe over the ticks, which the
+  integration rule on the window lead does not allow a channelizer to do. No legal traffic puts a start event
+  behind a pending descriptor with the descriptor queue not full, except in the clk_fe cycle in which the queue
+  stops reading full, and no run places an event in that cycle.
+- A start event that joins the start queue while marked events drain is marked as well, by the rule's own wording.
+  No run places an event in that window.
+- ``rst_fe_n`` and the soft reset are not tried in a stall with marked events. Both clear the start queue and the
+  front end at once.
 - In O3 the burst's own samples are never written, so the run shows that no flag is set but not which samples the
   search read. Only one wait past 2^17 samples is tried (1,500 samples past the wrap).
 - Zeros go on every clk_fe edge only while no search reads behind the writer. At that rate the writer passes 6,080
--- a/tb/merak_demod_tb.sv
+++ b/tb/merak_demod_tb.sv
@@ -1088,8 +1088,10 @@
     prev_req = fe_stop_req;
   end
 
-  // A start event taken while the stop is granted must give a lost burst.
-  task automatic fe_stop(real duration_ns, real ack_limit_us = 400.0);
+  // A start event taken while the stop is granted must give a lost burst. A request dropped on the
+  // first edge after the restart ends the grant before the start queue's synchronizer has passed on
+  // any event that came in during the stop, so such an event is not taken under the grant.
+  task automatic fe_stop(real duration_ns, real ack_limit_us = 400.0, int release_edges = 8);
     logic [31:0] stop_tick;
     logic [31:0] restart_tick;
     int stop_epoch;
@@ -1110,7 +1112,7 @@
     #(FE_PERIOD + duration_ns);
     fe_running = 1'b1;
     restart_tick = ncr_now;
-    for (int i = first_open; i < expectations.size(); i++) begin
+    for (int i = first_open; i < expectations.size() && release_edges > 2; i++) begin
       if (expectations[i].done || expectations[i].epoch != stop_epoch || ncr_epoch != stop_epoch) continue;
       if ($signed(expectations[i].tick - stop_tick) > 3 && $signed(restart_tick - expectations[i].tick) > 3)
         expectations[i].kind = EXPECT_LOST;
@@ -1118,7 +1120,7 @@
         expectations[i].kind = EXPECT_EXACT_OR_LOST;
     end
 
-    repeat (8) @(posedge clk_fe);
+    repeat (release_edges) @(posedge clk_fe);
     #1 fe_stop_req = 1'b0;
     repeat (2) @(posedge clk_fe);
     if (fe_stop_ack) fail("fe_stop_ack still high after fe_stop_req fell");
@@ -2037,6 +2039,47 @@
     end_count = burst_start[2] + expectations[segment_entry[2]].base + burst_length(2);
     stop_at_count(end_count, 1000.0);
     note($sformatf("stop requested at the end of a burst granted at sample count %0d", fe_count));
+
+    // Held over two start events, with the request dropped right after the restart
+    wait_scheduled(burst_count - 1);
+    wait_all_done(600.0, "mixed");
+    stop_over_two_events();
+  endtask
+
+  // Two start events come in during a stop held over both ticks. The request is dropped on the first
+  // edge after the restart, so both reach the front end after the grant has ended, together, and the
+  // second waits in the start queue while the first one's descriptor is pending. The descriptor queue
+  // is empty, so neither may come back lost. The source sends zeros, so both searches find nothing.
+  task automatic stop_over_two_events();
+    logic [31:0] tick;
+    logic [31:0] events_before;
+    int first;
+    int second;
+
+    zero_enable = 1'b1;
+    read_reg(REG_STAT_EVENTS, events_before);
+    tick = ncr_now + 32'(WINDOW_LEAD + 64);
+    bus_acquire();
+    u_ahb.clear();
+    u_ahb.add_write(REG_TP_TICK, tick);
+    u_ahb.add_write(REG_TP_PUSH, tp_push_word(burst_code[0], burst_nsym[0]));
+    u_ahb.add_write(REG_TP_TICK, tick + 32'd8);
+    u_ahb.add_write(REG_TP_PUSH, tp_push_word(burst_code[0], burst_nsym[0]));
+    bus_run();
+    for (int i = 0; i < 4; i++) if (u_ahb.list_resp[i] != u_ahb.RESP_OKAY) fail("time-plan entry refused");
+    first = add_expectation(0, tick, burst_code[0], burst_nsym[0], EXPECT_UNDETECTED, 1'b0);
+    second = add_expectation(0, tick + 32'd8, burst_code[0], burst_nsym[0], EXPECT_UNDETECTED, 1'b0);
+    bus_release();
+
+    // From just before the window to 10 ticks after the second tick
+    while (ticks_since(tick - 32'd262) < 0) @(posedge clk_ncr);
+    fe_stop(280.0 * NCR_PERIOD, 400.0, 1);
+    wait_done(first, 400.0, "first start event after a stop over two ticks");
+    wait_done(second, 400.0, "second start event after a stop over two ticks");
+    check_events_moved(events_before, 0, 0, "after a stop over two start events");
+    zero_enable = 1'b0;
+    note($sformatf("stop over two start events: both searched without a flag, markers %0d samples apart",
+                   int'(expectations[second].marker - expectations[first].marker)));
   endtask
 
   // Run: overrun
@@ -2094,6 +2137,12 @@
     // Stalls past the queue limits
     long_stall_queues();
     long_stall_wrap();
+
+    // Start events behind a full descriptor queue
+    long_stall_start_queue();
+    long_stall_no_wait();
+    long_stall_ncr_reset();
+    long_stall_stop_core_reset();
   endtask
 
   // End stalls
@@ -2496,9 +2545,26 @@
   // Long stalls
   // The held burst of the workload case keeps the sequencer while a burst starts in every slot. Four
   // descriptors fill the queue and a fifth waits in the front end, so the sixth start event waits in
-  // the start queue. It is stamped only when the stall ends, where none of its samples lie, and comes
-  // out as a header without a flag. The first five are overrun by then. A stop requested in the gap
-  // after the sixth tick must not be granted before the stall ends.
+  // the start queue behind a full descriptor queue, and it must come out lost. The first five are
+  // overrun by then. A stop requested in the gap after the sixth tick must not be granted before the
+  // stall ends, and a lost burst opens no window, so it is granted once the queues have drained.
+
+  // The queues behind a long stall drain within a few microseconds of the release, far inside the
+  // 209 us that a late-stamped window would stay open.
+  localparam real DRAIN_GRANT_NS = 20000.0;
+
+  task automatic check_events_moved(logic [31:0] earlier, int lost, int overruns, string when);
+    logic [31:0] events;
+
+    #1000;
+    read_reg(REG_STAT_EVENTS, events);
+    // A negative count of overruns leaves that field unchecked
+    if (events[15:0] - earlier[15:0] != 16'(lost)
+        || (overruns >= 0 && events[31:16] - earlier[31:16] != 16'(overruns)))
+      fail($sformatf("%s: STAT_EVENTS 0x%08h after 0x%08h, expected %0d more lost and %0d more overruns", when,
+                     events, earlier, lost, overruns));
+  endtask
+
   task automatic long_stall_queues();
     int held;
     int held_b;
@@ -2510,6 +2576,7 @@
     int ack_count;
     real release_ns;
     real ack_ns;
+    logic [31:0] events_before;
 
     load_case("workload");
     load_config();
@@ -2522,7 +2589,7 @@
         int index;
         int b;
 
-        schedule_next((k < 5) ? EXPECT_OVERRUN : EXPECT_UNDETECTED, index, b);
+        schedule_next((k < 5) ? EXPECT_OVERRUN : EXPECT_LOST, index, b);
         waiting.push_back(index);
       end
     join_none
@@ -2551,6 +2618,7 @@
     while (fe_count < late_end + 1000) @(posedge clk_fe);
     if (ack_ns > 0.0) fail("stop granted while a start event waited behind the descriptor queue");
     if (expectations[held].done) fail("held burst ended before the decoder let go");
+    read_reg(REG_STAT_EVENTS, events_before);
     release_ns = $realtime;
     note($sformatf("long stall of %0.0f us, six start events behind it", (release_ns - hold_since_ns) / 1000.0));
     hold_beats = -1;
@@ -2559,14 +2627,15 @@
     wait_done(late, 400.0, "start event that waited in the start queue");
     late_marker = late_end + int'($signed(16'(expectations[late].marker - 16'(late_end))));
     if (late_marker <= late_end) fail("start event that waited in the start queue was stamped inside its burst");
+    check_events_moved(events_before, 1, 5, "after the long stall");
     while (fe_stop_busy) @(fe_stop_busy);
     zero_enable = 1'b0;
 
-    // The late stamp opens a window of its own, which must close before the grant
+    // The lost burst opens no window, so the grant follows its stamp once the queues have drained
     if (ack_ns <= release_ns) fail("stop granted before the long stall ended");
-    if (ack_count < late_marker + burst_length(late_b) + 79 || ack_count > late_marker + burst_length(late_b) + 143)
-      fail($sformatf("stop granted %0d samples past the late stamp, expected when its window closes (%0d)",
-                     ack_count - late_marker, burst_length(late_b) + 79));
+    if (ack_count < late_marker || ack_ns - release_ns > DRAIN_GRANT_NS)
+      fail($sformatf("stop granted %0.1f us after the release, %0d samples past the late stamp, expected once the queues had drained",
+                     (ack_ns - release_ns) / 1000.0, ack_count - late_marker));
     note($sformatf("long stall: stamp %0d samples past the sixth burst's end, stop granted %0.1f us after the release, %0d samples past the stamp",
                    late_marker - late_end, (ack_ns - release_ns) / 1000.0, ack_count - late_marker));
     max_outstanding = 2;
@@ -2581,6 +2650,228 @@
     end_stall_next_burst(131072 + 1500, EXPECT_UNDETECTED, 1'b1);
   endtask
 
+  // Stalls of the gaps case, whose bursts start every 2,048 samples
+  // A gaps burst of two symbols is held from its first beat, and one burst a slot is scheduled behind
+  // it with the given kinds. The link keeps the six header beats and the first symbol and tracking the
+  // second, so the burst keeps the sequencer. Bursts after the last one stay out of the time plan, and
+  // the source pads with zeros after the stream.
+  int stall_entries [$];
+
+  task automatic hold_gaps_burst(expect_kind_t kinds [$], output int held);
+    int held_b;
+    int count;
+    int last_b;
+
+    load_case("gaps");
+    load_config();
+    start_segment();
+    pad_enable = 1'b1;
+    count = kinds.size();
+    max_outstanding = count + 2;
+    stall_entries.delete();
+    hold_beats = 0;
+    schedule_next(EXPECT_EXACT, held, held_b);
+    fork
+      for (int k = 0; k < count; k++) begin
+        int index;
+        int b;
+
+        schedule_next(kinds[k], index, b);
+        stall_entries.push_back(index);
+      end
+    join_none
+    while (!stall_seen || fe_count < burst_start[held_b] + expectations[held].base + burst_length(held_b) + 200) begin
+      @(posedge clk_fe);
+      if (expectations[held].done) fail("held gaps burst ended before the decoder held it");
+    end
+    #20000;
+    if (expectations[held].done || !dec_valid || dec_ready || !dec_header || burst_beat_count != 0)
+      fail("held gaps burst is not waiting with its header on the link");
+    while (stall_entries.size() < count) #1000;
+    last_b = expectations[stall_entries[count - 1]].burst;
+    for (int c = last_b + 1; c < burst_count; c++) align_free[c] = 1'b1;
+    while (ticks_since(expectations[stall_entries[count - 1]].tick) < 40) @(posedge clk_ncr);
+    if (expectations[held].done) fail("held gaps burst ended before the decoder let go");
+  endtask
+
+  // The decoder lets go and every burst behind the stall must come out as its kind says
+  task automatic release_gaps_burst(int held, string what);
+    note($sformatf("%s: stall of %0.0f us, %0d start events behind it", what, ($realtime - hold_since_ns) / 1000.0,
+                   stall_entries.size()));
+    hold_beats = -1;
+    wait_done(held, 20.0, what);
+    foreach (stall_entries[k]) if (!expectations[stall_entries[k]].done) wait_done(stall_entries[k], 400.0, what);
+  endtask
+
+  // The first burst after the queues have drained waited behind nothing and must decode. It is let
+  // through the header check as lost, so that a lost one fails here with the stall named.
+  task automatic gaps_burst_after(string what);
+    int index;
+    int b;
+
+    start_segment();
+    schedule_next(EXPECT_EXACT_OR_LOST, index, b);
+    wait_done(index, 600.0, {"first burst after ", what});
+    if (expectations[index].record < 0) fail({"first burst after ", what, " came back lost"});
+    pad_enable = 1'b0;
+    max_outstanding = 2;
+  endtask
+
+  // Ten bursts behind the held one: four descriptors fill the queue, the front end holds a fifth,
+  // four start events wait in the start queue and the tenth waits in the timer behind them. The
+  // last five must come out lost and the first five overrun. A stop requested in the stall must
+  // wait until the queues have drained after the decoder lets go.
+  task automatic long_stall_start_queue();
+    expect_kind_t kinds [$];
+    int held;
+    logic [31:0] events_before;
+    real release_ns;
+    real ack_ns;
+
+    repeat (5) kinds.push_back(EXPECT_OVERRUN);
+    repeat (5) kinds.push_back(EXPECT_LOST);
+    hold_gaps_burst(kinds, held);
+    ack_ns = 0.0;
+    fork
+      fe_stop(1000.0, 600.0);
+      begin
+        wait (fe_stop_ack);
+        ack_ns = $realtime;
+      end
+    join_none
+    #5000;
+    if (ack_ns > 0.0) fail("stop granted while the start queue was full");
+    read_reg(REG_STAT_EVENTS, events_before);
+    release_ns = $realtime;
+    release_gaps_burst(held, "start queue full");
+    check_events_moved(events_before, 5, 5, "after a stall with the start queue full");
+    while (fe_stop_busy) @(fe_stop_busy);
+    if (ack_ns <= release_ns || ack_ns - release_ns > DRAIN_GRANT_NS)
+      fail($sformatf("stop granted %0.1f us after the release of a stall with the start queue full, expected once the queues had drained",
+                     (ack_ns - release_ns) / 1000.0));
+    note($sformatf("start queue full: stop granted %0.1f us after the release", (ack_ns - release_ns) / 1000.0));
+    gaps_burst_after("a stall with the start queue full");
+  endtask
+
+  // Five bursts behind the held one fill the descriptor queue and the front end's descriptor, but
+  // the decoder lets go before the next start event, so no event waits and none may be lost.
+  task automatic long_stall_no_wait();
+    expect_kind_t kinds [$];
+    int held;
+    logic [31:0] events_before;
+
+    kinds.push_back(EXPECT_OVERRUN);
+    repeat (4) kinds.push_back(EXPECT_EXACT_OR_OVERRUN);
+    hold_gaps_burst(kinds, held);
+    read_reg(REG_STAT_EVENTS, events_before);
+    release_gaps_burst(held, "descriptor queue full, no start event waiting");
+    check_events_moved(events_before, 0, -1, "after a stall with no start event waiting");
+    gaps_burst_after("a stall with no start event waiting");
+  endtask
+
+  // Two start events wait behind the full descriptor queue when rst_ncr_n alone is pulsed. The reset
+  // clears the start queue with both events in it and leaves the front end's pending descriptor, and
+  // the first start event after the queues have drained must not be lost.
+  task automatic long_stall_ncr_reset();
+    expect_kind_t kinds [$];
+    int held;
+    real released_at;
+
+    repeat (3) kinds.push_back(EXPECT_OVERRUN);
+    repeat (2) kinds.push_back(EXPECT_EXACT_OR_OVERRUN);
+    repeat (2) kinds.push_back(EXPECT_LOST);
+    hold_gaps_burst(kinds, held);
+
+    // The two waiting events never give a header
+    close_entry(stall_entries[5]);
+    close_entry(stall_entries[6]);
+    reset_pulse(RESET_NCR, 1'b0);
+    released_at = $realtime;
+    #5000;
+    check_time_restarted("after rst_ncr_n in a long stall", released_at);
+    release_gaps_burst(held, "rst_ncr_n with two start events waiting");
+    gaps_burst_after("rst_ncr_n in a long stall");
+  endtask
+
+  // Four bursts behind the held one fill the descriptor queue, and the front end holds no descriptor.
+  // Three start events then come in during a stop held over their ticks, and the request is dropped on
+  // the first edge after the restart, so the start queue's synchronizer passes them on at the second
+  // edge and the first is taken at the third. rst_core_n is asserted 3 ns after that edge and clears
+  // the descriptor queue before the first event's descriptor has been pending at any edge, so the two
+  // events behind it never waited behind a full descriptor queue and neither may come back lost. The
+  // held burst and the four queued descriptors are cleared. The first event's descriptor meets the
+  // queue still in reset and is dropped, and the second one's may be.
+  task automatic long_stall_stop_core_reset();
+    expect_kind_t kinds [$];
+    int held;
+    int last;
+    int last_b;
+    int taken [3];
+    int headers;
+    logic [31:0] tick;
+    real deadline;
+
+    repeat (4) kinds.push_back(EXPECT_EXACT_OR_OVERRUN);
+    hold_gaps_burst(kinds, held);
+    last = stall_entries[3];
+    last_b = expectations[last].burst;
+    while (fe_count < burst_start[last_b] + expectations[last].base + burst_length(last_b) + 200) @(posedge clk_fe);
+    zero_enable = 1'b1;
+
+    // Three entries 8 ticks apart, and a stop from just before the first window to 10 ticks after the last
+    tick = ncr_now + 32'(WINDOW_LEAD + 64);
+    bus_acquire();
+    u_ahb.clear();
+    for (int k = 0; k < 3; k++) begin
+      u_ahb.add_write(REG_TP_TICK, tick + 32'(8 * k));
+      u_ahb.add_write(REG_TP_PUSH, tp_push_word(burst_code[0], burst_nsym[0]));
+    end
+    bus_run();
+    for (int i = 0; i < 6; i++) if (u_ahb.list_resp[i] != u_ahb.RESP_OKAY) fail("time-plan entry refused");
+    for (int k = 0; k < 3; k++)
+      taken[k] = add_expectation(0, tick + 32'(8 * k), burst_code[0], burst_nsym[0], EXPECT_UNDETECTED, k < 2);
+    bus_release();
+
+    while (ticks_since(tick - 32'd262) < 0) @(posedge clk_ncr);
+    fe_stop_busy = 1'b1;
+    @(posedge clk_fe);
+    #1 fe_stop_req = 1'b1;
+    deadline = $realtime + 20000.0;
+    do begin
+      @(posedge clk_fe);
+      if ($realtime > deadline) fail("no fe_stop_ack with four descriptors queued behind a held burst");
+    end while (!fe_stop_ack);
+    #1 fe_running = 1'b0;
+    while (ticks_since(tick + 32'd26) < 0) @(posedge clk_ncr);
+    if (expectations[held].done) fail("held gaps burst ended before the decoder let go");
+    fe_running = 1'b1;
+    @(posedge clk_fe);
+    #1 fe_stop_req = 1'b0;
+    repeat (2) @(posedge clk_fe);
+    #3;
+
+    // rst_core_n abandons the held burst and clears the queued descriptors
+    close_entry(held);
+    foreach (stall_entries[k]) close_entry(stall_entries[k]);
+    hold_beats = -1;
+    core_reset_begin();
+    rst_core_n = 1'b0;
+    #(core_period * 2.0) rst_core_n = 1'b1;
+    core_reset_end();
+    fe_stop_busy = 1'b0;
+    if (fe_stop_ack) fail("fe_stop_ack still high after fe_stop_req fell");
+
+    wait_done(taken[2], 400.0, "third start event after rst_core_n on the first one's take");
+    check_counters("after rst_core_n on a take in front of a full descriptor queue");
+    headers = 0;
+    foreach (taken[k]) if (expectations[taken[k]].beats > 0) headers++;
+    note($sformatf("rst_core_n on a take in front of a full descriptor queue: %0d of three start events gave a header, without a flag",
+                   headers));
+    zero_enable = 1'b0;
+    pad_enable = 1'b0;
+    max_outstanding = 2;
+  endtask
+
   // Run: mixed
   task automatic run_mixed();
     int late;
