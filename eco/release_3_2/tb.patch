--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,7 +120,8 @@
                      delivered and no overrun, and end stalls that meet the next burst's start
                      event, a clk_fe stop, an hclk stop, rst_fe_n, rst_core_n and the soft reset;
                      then a mid-burst overrun measured to the word, rst_fe_n still asserted when the
-                     decoder lets go, and the long stalls (below)
+                     decoder lets go, and the long stalls with the start events that wait behind
+                     them (below)
 ``mixed``            the ``margins`` case with STAT_CYCLES after each burst, a stall of the decoder    3.4        3.4
                      until the link is full and a lagging decoder; then the ``mixed`` case: an
                      absent burst, random ``dec_ready``, an entry pushed after its tick (lost
@@ -134,12 +135,13 @@
 ===================  ================================================================================  =========  ====
 
 The twelve runs took 32.7 s of processor time together in sign-off's bench check of release 1.2's bench, and 43 s in
-a later run of ``tb/run.sh`` while other jobs loaded the machine, against the 40 s that sign-off aims at. On the
+a later run of ``tb/run.sh`` while other jobs loaded the machine, against the 40 s that sign-off aims at. Release
+3.2's bench took 33.4 s in sign-off at 7.5 ns, ``overrun`` 17.9 s of it. On the
 idle machine release 1.1's runs took 23 s, ``overrun`` 6.1 s of it. The build takes under a minute, because every
 run has its own initial block and so its own compiled routine. Sign-off takes at most twelve runs, so the checks
 added in release 1.2 are parts of ``overrun`` rather than runs of their own. ``overrun`` is now the longest run by
-far (11.3 ms of simulated time, of which release 1.2 adds 5 ms), and a failure in one of its early parts stops it
-before the later ones unless ``+failures=N`` is given.
+far (14.2 ms of simulated time, of which release 1.2 adds 5 ms and release 3.2 2.9 ms), and a failure in one of its
+early parts stops it before the later ones unless ``+failures=N`` is given.
 
 End stalls
 ~~~~~~~~~~
@@ -232,42 +234,80 @@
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
+        ticks after the tenth tick (0.82 ms) lost bursts and five more overruns; the first burst after the
+                                             queues have drained is bit exact
+O2      the same hold with five bursts       no burst lost (each overrun or bit exact), STAT_EVENTS' lost count
+        behind it, released 40 ticks after   unchanged, and the first burst after the queues have drained bit
+        the fifth tick (0.34 ms)             exact
+O2      the same hold with seven bursts      the two start events in the start queue give no header, the other
+        behind it, ``rst_ncr_n`` alone 40    five end as overrun or bit exact, and the first burst after the
+        ticks after the seventh tick, and    queues have drained, on the restarted time, is bit exact
+        released 5 us later (0.55 ms)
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
+events leave. The rule marks such an event too.
 
 In O3 the 17-bit distance wraps to about 1,500 samples, below the overrun limit, so the burst is searched with no
 flag. The interface document gives the limit as 6.55 ms, which is 131,072 samples at 20 Msps. On every clk_fe edge
 the writer reaches it in 1.64 ms. The writer sends zeros from 20 ticks after the burst's tick on, so the burst's own
 samples are never written and the search finds nothing, wherever it reads.
 
-Of the run's simulated time, the mid-burst overrun takes 0.3 ms, the ``rst_fe_n`` trials 0.8 ms, O2 with O4 1.75 ms
-and O3 2.05 ms. O3 cannot be shorter, because the writer needs 1.64 ms on every clk_fe edge to pass 2^17 samples.
+Of the run's simulated time, the mid-burst overrun takes 0.3 ms, the ``rst_fe_n`` trials 0.8 ms, O2 with O4 1.75 ms,
+O3 2.05 ms and the three gaps stalls 2.9 ms together. O3 cannot be shorter, because the writer needs 1.64 ms on
+every clk_fe edge to pass 2^17 samples.
 
 Decoder stalls
 ~~~~~~~~~~~~~~
@@ -448,6 +488,36 @@
 overruns 353 us after the tick in the first part of the ``overrun`` run. That follows from the plan's numbers (6,080
 samples past a tracking position near ``s + 768``, at 20 Msps), and is longer than the review's rough 230 us.
 
+Release 3.2
+~~~~~~~~~~~
+
+Release 3.2 changes ``fe_ingest`` (design review O2). Its bench changes the two expectations of the O2 stall that
+are named under Long stalls and adds the three gaps stalls to ``overrun``. On release 3.2's RTL the locked bench
+fails at the sixth burst of that stall (``burst 2 (tick 101165): lost flag set``), as the O2 row above expects of such
+a mark. The rows for O2 and O4 above were not run again.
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
+==============================  ========================================  ==========================================
+
+A mark set whenever a descriptor is pending behind the full descriptor queue, with no event waiting, and cleared
+only by the take that empties the start queue, fails first after O2 (``burst 0 (tick 107681): lost flag set``, the
+O3 stall's held burst). With the stall of five bursts and no waiting event run alone, on a scratch copy of the bench,
+it fails there (``first burst after a stall with no start event waiting came back lost``).
+
 Mutants that no run can catch
 -----------------------------
 
@@ -525,10 +595,12 @@
 - ``rst_fe_n`` at the end of a stall is released at three points only. The sweep that placed the edge of the fault
   (released in the cycle in which ``dec_ready`` rises, or later) was made once on a scratch copy of the unfixed RTL
   and is not part of the run.
-- The O2 stall has exactly six bursts behind it. A longer stall, in which the start queue also fills and the
-  network-clock timer holds its entry and its window level, was not run, so the late stamps of several waiting start
-  events and the stop grant behind them were not seen. O4 is checked with one stop request at one point of the
-  stall.
+- O4 is checked with one stop request at one point of the O2 stall. No stop is requested in the stall in which the
+  start queue fills and the timer holds its entry and its window level, so the grant behind that stall is not seen.
+- A start event that joins the start queue while marked events drain is marked as well, by the rule's own wording.
+  No run places an event in that window.
+- ``rst_fe_n`` and the soft reset are not tried in a stall with marked events. Both clear the start queue and the
+  front end at once.
 - In O3 the burst's own samples are never written, so the run shows that no flag is set but not which samples the
   search read. Only one wait past 2^17 samples is tried (1,500 samples past the wrap).
 - Zeros go on every clk_fe edge only while no search reads behind the writer. At that rate the writer passes 6,080
--- a/tb/merak_demod_tb.sv
+++ b/tb/merak_demod_tb.sv
@@ -2094,6 +2094,11 @@
     // Stalls past the queue limits
     long_stall_queues();
     long_stall_wrap();
+
+    // Start events behind a full descriptor queue
+    long_stall_start_queue();
+    long_stall_no_wait();
+    long_stall_ncr_reset();
   endtask
 
   // End stalls
@@ -2496,9 +2501,26 @@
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
@@ -2510,6 +2532,7 @@
     int ack_count;
     real release_ns;
     real ack_ns;
+    logic [31:0] events_before;
 
     load_case("workload");
     load_config();
@@ -2522,7 +2545,7 @@
         int index;
         int b;
 
-        schedule_next((k < 5) ? EXPECT_OVERRUN : EXPECT_UNDETECTED, index, b);
+        schedule_next((k < 5) ? EXPECT_OVERRUN : EXPECT_LOST, index, b);
         waiting.push_back(index);
       end
     join_none
@@ -2551,6 +2574,7 @@
     while (fe_count < late_end + 1000) @(posedge clk_fe);
     if (ack_ns > 0.0) fail("stop granted while a start event waited behind the descriptor queue");
     if (expectations[held].done) fail("held burst ended before the decoder let go");
+    read_reg(REG_STAT_EVENTS, events_before);
     release_ns = $realtime;
     note($sformatf("long stall of %0.0f us, six start events behind it", (release_ns - hold_since_ns) / 1000.0));
     hold_beats = -1;
@@ -2559,14 +2583,15 @@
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
@@ -2581,6 +2606,130 @@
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
+  // last five must come out lost and the first five overrun.
+  task automatic long_stall_start_queue();
+    expect_kind_t kinds [$];
+    int held;
+    logic [31:0] events_before;
+
+    repeat (5) kinds.push_back(EXPECT_OVERRUN);
+    repeat (5) kinds.push_back(EXPECT_LOST);
+    hold_gaps_burst(kinds, held);
+    read_reg(REG_STAT_EVENTS, events_before);
+    release_gaps_burst(held, "start queue full");
+    check_events_moved(events_before, 5, 5, "after a stall with the start queue full");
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
   // Run: mixed
   task automatic run_mixed();
     int late;
