--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -45,6 +45,18 @@
 UNDETECTED_PEAK_CYCLES = 526
 TRACK_OVERHEAD = 12
 
+# Weak bursts. The +1 chip has a complex magnitude of 12 before noise, and a start up to 32 samples from the
+# plan lies within 40 samples of the marker at every marker offset.
+WEAK_MAGNITUDE = 12.0
+WEAK_BURSTS = 12
+WEAK_NSYM = 12
+WEAK_DELAY = 32.0
+
+# Nested bursts, as samples into the full burst and symbols of the short one. Pairs stand far enough apart for
+# the core to finish both before the next pair's window opens.
+NESTED_PAIRS = [(1500, 0), (2000, 1), (2500, 2)]
+NESTED_SPACING = 7168
+
 # Tracking of a burst longer than this may catch up with the writer, and a cycle in which it waits
 # for a sample is not counted even when a loop update holds it too, so its count can fall short by up
 # to two cycles a segment.
@@ -173,6 +185,23 @@
     held = Burst(12001, int(rng.randint(8)), 8)
     overrun.append(held)
 
+    # Weak bursts, one in each slot, at random phase, frequency, start offset, code and payload
+    weak_rng = np.random.RandomState(12)
+    weak = []
+    for n in range(WEAK_BURSTS):
+        code = int(weak_rng.randint(8))
+        delay = float(weak_rng.uniform(-WEAK_DELAY, WEAK_DELAY))
+        weak.append(Burst(LEAD_IN + SLOT * n, code, WEAK_NSYM, amplitude=WEAK_MAGNITUDE / math.sqrt(2.0),
+                          delay=delay))
+
+    # A short burst inside the span of a full one, on another code
+    nested_rng = np.random.RandomState(13)
+    nested = []
+    for n, (offset, nsym) in enumerate(NESTED_PAIRS):
+        outer = Burst(LEAD_IN + NESTED_SPACING * n, int(nested_rng.randint(8)), 28)
+        inner_code = (outer.code + 1 + int(nested_rng.randint(7))) % 8
+        nested += [outer, Burst(outer.start + offset, inner_code, nsym)]
+
     return [
         Scene("workload", 101, workload, LEAD_IN + 4 * SLOT + TAIL),
         Scene("gaps", 102, gaps, gaps[-1].start + gaps[-1].length + TAIL),
@@ -180,6 +209,8 @@
         Scene("mixed", 104, mixed, follower.start + follower.length + TAIL),
         Scene("overrun", 105, overrun, held.start + held.length + OVERRUN_LIMIT + 2 * TAIL),
         Scene("margins", 106, margins, 29600, loop=MARGINS_LOOP),
+        Scene("weak", 107, weak, LEAD_IN + WEAK_BURSTS * SLOT + TAIL),
+        Scene("nested", 108, nested, nested[-2].start + nested[-2].length + TAIL),
     ]
 
 
@@ -232,9 +263,12 @@
         if burst.phase_given is not None:
             burst.phase = burst.phase_given
         if not burst.absent:
-            waveform = burst_signal(codes[burst.code], burst.symbols, burst.freq, burst.phase, burst.start,
-                                    burst.delay, burst.amplitude, burst.fade)
-            signal[burst.start:burst.start + len(waveform)] += waveform
+            # A burst that starts before its plan is placed that many whole samples earlier, so that none of its
+            # preamble is cut off
+            shift = math.floor(burst.delay) if burst.delay < 0 else 0
+            waveform = burst_signal(codes[burst.code], burst.symbols, burst.freq, burst.phase, burst.start + shift,
+                                    burst.delay - shift, burst.amplitude, burst.fade)
+            signal[burst.start + shift:burst.start + shift + len(waveform)] += waveform
 
     return quantize(signal)
 
@@ -301,7 +335,7 @@
     found = model.pick(model.search_energies(stream, window_start, code_value, correlators), config["threshold"])
     result = model.track(stream, window_start + found["phase"], code_value, burst.nsym,
                          found["freq_seed"], found["tau_seed"],
-                         config["kp"], config["kf"], config["kt"], config["shift"])
+                         config["kp"], config["kf"], config["kt"], config["shift"], found["gain_shift"])
     result["phase"] = found["phase"]
     return result
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,6 +79,19 @@
 and bin 4 bursts on different correlators of a pass. The generator checks that the wrap window crosses the ring's
 end and that the faded burst meets the tie at least twice.
 
+From release 4.1 on, the bench reads the cases of the release's own copy (``build/r41/src/tests/cases``), which the
+copy's generator writes with the copy's model, and two cases join them:
+
+- ``weak`` holds twelve bursts of 12 symbols, one in each slot, at the reset DETECT and LOOP. The +1 chip has a
+  complex magnitude of 12 before the noise of 12 in each of I and Q. Phase, frequency (anywhere over the bins'
+  span), code and payload are random, and each burst starts up to 32 samples before or after its plan, so within 40
+  samples of every marker that the records cover. The generator lists every detected burst whose hard decisions
+  differ from the payload sent, and then writes nothing, so the expected file itself shows that the arithmetic
+  decides right.
+- ``nested`` holds three pairs, each a full burst and a short one on another code that starts 1,500, 2,000 or 2,500
+  samples into it with 0, 1 or 2 symbols. Pairs stand 7,168 samples apart, so that the core has finished both
+  before the next pair's window opens.
+
 Runs
 ----
 
@@ -91,9 +104,12 @@
 ``workload``         the workload case in consecutive slots, bit exact; STAT_CYCLES after each burst   1.0        2.3
                      and STATUS showing the plan busy inside each window; prints
                      ``FIGURE burst_cycles N``, the largest STAT_CYCLES read
-``stop_restart``     the ``gaps`` case with 100 clk_fe stops (after the handshake, outside burst       0.9        1.3
+``stop_restart``     the ``gaps`` case with 100 clk_fe stops (after the handshake, outside burst       1.1        1.3
                      windows) and 100 hclk stops at random phase; STAT_GATE must rise across every
-                     idle gap, with every other gap keeping hclk stopped across the burst's end
+                     idle gap, with every other gap keeping hclk stopped across the burst's end;
+                     each burst follows a gap of 20 us and is pushed 500 ticks ahead, and STAT_GATE
+                     must not move from 2 us after its wake to its last beat (section Gate over a
+                     burst)
 ``resets``           each reset alone in mid-burst at its minimum length, then the soft reset and all  3.5        2.8
                      together; an access in the first hclk cycle after each (default-slave
                      ``hready``, and the slave's own ``hreadyout`` for one hresetn); read-back and
@@ -111,10 +127,12 @@
                      time-plan queue with STATUS showing the plan busy, TP_PUSH while the network
                      clock is in reset, read-only registers, fields that read zero, 54 configuration
                      writes back to back, then the ``gaps`` bursts with STAT_CYCLES
-``stops``            stop requests just before a tick, at a burst's end, between slots, just before    1.4        2.4
+``stops``            stop requests just before a tick, at a burst's end, between slots, just before    3.4        2.9
                      the window and across back-to-back bursts; a stop held over a tick must give a
                      lost burst; a stop held over two ticks with the request dropped right after the
-                     restart, whose two start events must not be lost (section Long stalls)
+                     restart, whose two start events must not be lost (section Long stalls); the
+                     ``nested`` case, with a stop requested inside each short burst and granted only
+                     once the full burst's window has closed (section Nested bursts)
 ``overrun``          ``dec_ready`` held low until STAT_EVENTS shows the overrun; the burst must end    13.6       12.6
                      with the overrun report after bit-exact symbols, and the next burst decodes
                      normally; then end stalls (below): the held burst for 1.1 ms with every symbol
@@ -123,10 +141,11 @@
                      then a mid-burst overrun measured to the word, rst_fe_n still asserted when the
                      decoder lets go, and the long stalls with the start events that wait behind
                      them (below)
-``mixed``            the ``margins`` case with STAT_CYCLES after each burst, a stall of the decoder    3.4        3.4
+``mixed``            the ``margins`` case with STAT_CYCLES after each burst, a stall of the decoder    5.7        4.5
                      until the link is full and a lagging decoder; then the ``mixed`` case: an
                      absent burst, random ``dec_ready``, an entry pushed after its tick (lost
-                     header) and back-to-back bursts
+                     header) and back-to-back bursts; then the ``weak`` case, bit exact with
+                     STAT_CYCLES
 ``sleep_reset``      rst_ncr_n alone while hclk is stopped, with one entry waiting and one burst in    0.4        1.3
                      flight; nothing replays once the restarted time passes the old ticks, and the
                      queue is empty
@@ -144,6 +163,43 @@
 far (14.9 ms of simulated time, of which release 1.2 adds 5 ms and release 3.2 3.6 ms), and a failure in one of its
 early parts stops it before the later ones unless ``+failures=N`` is given.
 
+Release 4.1's parts add about 6 s of processor time, most of it the twelve weak bursts (2.5 ms of simulated time).
+Run by run in turn on a shared machine, release 4.0's bench on its RTL and release 4.1's bench on its RTL took the
+processor seconds below, over the 40 s that sign-off aims at. An earlier round on the same machine gave 37.3 s and
+44.0 s, and sign-off's bench check gave release 4.0's bench 37.7 s of simulation.
+
+===================  ==========  ==========
+run                  4.0 (s)     4.1 (s)
+===================  ==========  ==========
+``stop_restart``     1.15        1.17
+``stops``            2.44        3.62
+``mixed``            3.28        7.27
+other nine runs      34.32       35.13
+together             41.19       47.19
+===================  ==========  ==========
+
+Gate over a burst
+~~~~~~~~~~~~~~~~~
+
+The core clock gate is open from the wake until the burst has ended (design plan, Clocks and modes), so every
+closure that STAT_GATE counts must fall in an idle gap. In ``stop_restart`` each burst follows a gap of 20 to 21 us
+after the last one's gap check, and its entry is pushed 500 ticks ahead at the reset leads, so the wake comes 128
+ticks before the tick. STAT_GATE is read every 0.2 us from 2 us after the wake, when a reading no longer holds a
+count from before it, until the last beat is held on the link, and it must not move. The run prints one line a
+burst, ``gate over the burst of tick T: STAT_GATE W at the wake, L at the last beat``, which the project's
+gate-closure check reads with ``--in-burst``, so that a closure inside a burst is a miss and never counts for the
+gap. The gap's own reading runs from the held last beat to 4 to 5 us after the burst's end, as before.
+
+Nested bursts
+~~~~~~~~~~~~~
+
+A time plan in which a short burst lies inside a longer one is legal, and ``fe_ingest`` keeps each burst's own
+window open until sample ``marker + length + 79`` has been written (design plan, Burst flow). In ``stops`` the
+``nested`` case plays its three pairs, and 2 us after each short burst's tick the channelizer asks to stop and holds
+the request until ``fe_stop_ack`` rises. The bench notes the sample count at the grant. Once both headers are in,
+it takes the full burst's marker from H5 and requires the grant after sample ``marker + 4,175`` has been sent and
+no more than 20 samples later, and both bursts bit exact. The stop lasts 0.5 us.
+
 End stalls
 ~~~~~~~~~~
 
@@ -274,7 +330,7 @@
         8 ticks apart with the request       bench; the held burst, the four queued bursts and the first event
         dropped on the first edge after the  give no header, and the second event may give none
         restart, and ``rst_core_n`` 3 ns
-        after the third edge (0.6 ms)
+        after the fourth edge (0.6 ms)
 ======  ===================================  ======================================================================
 
 In O2 the descriptor queue takes four start events and the front end holds a fifth, so the sixth waits in the start
@@ -323,17 +379,19 @@
   window. The request is dropped on the first edge after the restart, so ``fe_stop_ack`` is low again before the start
   queue's two-flop synchronizer passes the events on. The second event then waits while the first one's descriptor
   is pending, in front of an empty descriptor queue. Both must come back without the lost flag, and STAT_EVENTS must
-  not move. The bench prints the distance between the two markers (1 sample in the run), which shows that the second
+  not move. The bench prints the distance between the two markers (0 samples in release 4.1's run), which shows that the second
   event was taken right behind the first.
 - In ``overrun``, the descriptor queue is full and the front end holds no descriptor when three events come in
-  during such a stop. The first is taken on the third edge after the restart, when the queue is still full, and
-  ``rst_core_n`` is asserted 3 ns later, so the queue is empty at every edge at which that event's descriptor is
-  pending. The two events behind it never waited behind a full descriptor queue, and the third must come back
-  without the lost flag (the second too, when its descriptor does not meet the queue still in reset). A mark set by
-  a full queue alone is already set at the first event's take, and one set by a pending descriptor alone at the edge
-  after it, so both are caught here. The part depends on the pipeline of the start queue and the front end: with an
-  edge more between the restart and the first take, the reset would come before the take and the part would no
-  longer tell a full-queue mark from the rule.
+  during such a stop. The synchronizer passes them on at the second edge after the restart, the start queue's empty
+  flag falls at the third, and the first event is taken on the fourth, when the queue is still full. ``rst_core_n``
+  is asserted 3 ns later, so the queue is empty at every edge at which that event's descriptor is pending. The two
+  events behind it never waited behind a full descriptor queue, and the third must come back without the lost flag
+  (the second too, when its descriptor does not meet the queue still in reset). A mark set by a full queue alone is
+  already set at the first event's take, and one set by a pending descriptor alone at the edge after it, so both are
+  caught here. The part depends on the pipeline of the start queue and the front end: with an edge more between the
+  restart and the first take, the reset would come before the take and the part would no longer tell a full-queue
+  mark from the rule. In release 4.0 the empty flag was a compare of the synchronizer's output, and the front end
+  took the first event at the third edge.
 
 Release 4.0 runs both parts at 8.51 ns, where the two searches of zeros are too slow for the ring. The second
 event's window start falls about 6,080 samples behind the writer before its search ends, and the overrun guard ends
@@ -390,7 +448,7 @@
 functional mode.
 
 With the bench as it stands, the smallest margins were -4 in test mode (72 trials kept, 16 cleared) and -2 in
-functional mode (29 kept, 24 cleared), the same in Verilator with seeds 1 to 5 and from a random start state, and in
+functional mode (29 kept, 18 cleared in release 4.1's run), the same in Verilator with seeds 1 to 5 and from a random start state, and in
 the simulator with seeds 1 to 5. A reset synchronizer whose first stage is stuck high gives -3 in functional mode
 and fails the run.
 
@@ -567,6 +625,61 @@
 O3 stall's held burst). With the stall of five bursts and no waiting event run alone, on a scratch copy of the bench,
 it fails there (``first burst after a stall with no start event waiting came back lost``).
 
+Release 4.1
+~~~~~~~~~~~
+
+Release 4.1 mends four faults of release 4.0. Three of the tests are parts of existing runs, written from the
+design plan and the interface document, and the fourth, on the crossing queues, is a unit test of its own
+(``tests/unit/run_async_fifo_skew.sh``). Release 4.1's bench passes all twelve runs on release 4.1's RTL, in
+Verilator and, for the three changed runs, in the simulator. On release 4.0's RTL the changed runs fail as below.
+
+=====================  ================  =======================================================================
+part                   run               first failure on release 4.0's RTL
+=====================  ================  =======================================================================
+gate over a burst      ``stop_restart``  ``core clock gate closed inside the burst of tick 1061: STAT_GATE 8 at
+                                         the wake, 9 at 0.4 us after the tick``
+nested bursts          ``stops``         ``fe_stop_ack rose inside the burst window of tick 42875``, then
+                                         ``fe_stop_ack rose at sample count 19965, before sample 22046 closed the
+                                         window of tick 42875 (short burst at tick 44962)``
+weak bursts            generator         with release 4.0's model, 10 of the 12 bursts decide wrong at every
+                                         marker offset (``weak burst 0 d -8: 12 symbol errors in 12 of 12``,
+                                         170 records), and nothing is written
+weak bursts            ``mixed``         against release 4.1's records every weak burst differs, from ``burst 0
+                                         (tick 57980), marker offset 2: beat 3 is header 0xffaa, expected header
+                                         0xffc2``
+=====================  ================  =======================================================================
+
+The first two rows come from cases written with release 4.0's model, so that nothing else differs. Release 4.1's
+loop scaling changes every detected burst's record, so on release 4.0's RTL each run with release 4.1's cases fails
+at its first detected burst, in ``mixed`` at the ``margins`` burst of tick 1701. On release 4.0's RTL STAT_GATE
+steps once in every burst, 0.2 to 0.7 us after the tick, and the stop inside each nested pair is granted 3 samples
+after the short burst's own window closes, 2,081, 1,453 and 825 samples before the full burst's. Release 4.1 grants
+it at sample count ``marker + 4,178``, three samples past the window's last. With release 4.1's model all twelve
+weak bursts decide right, and the generator writes every case.
+
+The unit test builds ``async_fifo`` with the top level's reset arrangement, in the shapes of the descriptor queue
+(clk_fe to clk_core, 4 entries) and the time-plan queue (hclk to clk_ncr, 8 entries). One register of a half at a
+time keeps its old value for 0.2 or 0.4 ns after the raw reset falls, or takes its reset that much before, with the
+raw reset falling from 0.45 ns before an edge of the half's clock to 0.15 ns after it, and the queue empty, with one
+word waiting, full or flowing. A reset of the write domain alone takes the read half through it while the reader
+runs on, and a reset of the read domain alone does the same for the write half and the writer. The reader judges
+every word that ``rd_empty`` shows. It must have been written and never taken before, and outside 0.5 ns of the reset
+it must be the oldest word queued since the reset took effect. The writer's free count must never exceed the depth,
+nor the room left outside the reset. Status outputs that the RTL holds in flops of their own (release 4.1's
+``rd_empty``, ``wr_full``, ``wr_empty`` and ``wr_free``) join the registers. On release 4.0's ``async_fifo`` 10 of the
+20 sweeps fail: ``read_binary``, ``rd_ptr_gray`` and the write-pointer synchronizer's second stage in the read half
+(a word taken again, or shown after it was taken), and ``write_binary`` and the read-pointer synchronizer's second
+stage in the write half (``wr_free`` up to 15 in a queue of 8). On release 4.1's all 28 pass.
+
+Release 4.1's empty flag adds an edge between the restart and the first take in the core reset on a take (Long
+stalls), so the bench asserts ``rst_core_n`` after the fourth edge instead of the third. After the third, as in
+release 4.0's bench, the reset came an edge before the take on release 4.1's RTL, and ``mark_without_pending``
+passed the whole ``overrun`` run. With the fourth, ``overrun`` passes on release 4.1's RTL in Verilator and in the
+simulator, and all six fault copies of releases 3.2 and 4.0 fail as ``tests/bench/run_faults.sh`` expects. On
+release 4.0's RTL the fourth edge is one after the take, when the second event has already waited behind the pending
+descriptor and the full queue, so there the part fails as the rule requires (``burst 0 (tick 19873): lost flag
+set``, with release 4.0's cases). That failure comes from the bench's edge count, not from a fault of release 4.0.
+
 Mutants that no run can catch
 -----------------------------
 
@@ -674,3 +787,11 @@
   samples in 76 us, well within one search, so a burst searched then would end as overrun whatever the stall.
 - The long stalls and the mid-burst overrun are parts of ``overrun``, because sign-off takes no more than twelve runs.
   A failure in them fails that whole run, and a failure before them hides them.
+- The grant inside a nested pair is judged against the samples that the bench has sent. The front end writes a
+  pair of samples a few clk_fe cycles after it takes them, so a window that closes up to two samples early passes.
+  Only the three pairs of the ``nested`` case are tried.
+- STAT_GATE is read over a burst from 2 us after its wake, and a reading may be 0.4 us old. A closure in those
+  first 2 us counts for the gap before.
+- The crossing queues' unit test skews one register at a time. A push that the write half takes while it is in reset
+  is dropped with the queue, in release 4.0 and 4.1 alike, and the test accepts it, as the bench accepts a start
+  event that the front end takes while its half of the descriptor queue is in reset.
--- a/tb/merak_demod_tb.sv
+++ b/tb/merak_demod_tb.sv
@@ -197,7 +197,7 @@
   task automatic load_case(string name);
     string stem;
 
-    stem = {"tests/cases/", name};
+    stem = {"build/r41/src/tests/cases/", name};
     foreach (stream_mem[i]) stream_mem[i] = 17'h1_0000;
     foreach (plan_mem[i]) plan_mem[i] = 32'hFFFF_FFFF;
     foreach (config_mem[i]) config_mem[i] = 32'hFFFF_FFFF;
@@ -508,6 +508,7 @@
   int      max_outstanding = 2;
   bit      schedule_busy = 1'b0;
   bit      schedule_ignores_stops = 1'b0;
+  int      tick_lead_min = WINDOW_LEAD + 64;
   real     burst_core_cycles = 0.0;
 
   // An entry is pushed once the source is 400 samples short of its burst, with a tick 64 ticks
@@ -563,7 +564,7 @@
     ahead = burst_start[b] - 128 - emit_index;
     if (ahead < 0) ahead = 0;
     tick = now + 32'((ahead * 27 + 19) / 20) + PREAMBLE_TICKS + TICK_SLACK;
-    if ($signed(tick - now) < WINDOW_LEAD + 64) tick = now + WINDOW_LEAD + 64;
+    if ($signed(tick - now) < tick_lead_min) tick = now + 32'(tick_lead_min);
     return tick;
   endfunction
 
@@ -1402,6 +1403,7 @@
       if ($realtime > deadline) fail("last beat of the burst never presented");
     end
     read_reg(REG_STAT_GATE, closures_before);
+    judge_gate(index, closures_before);
     if (sleep) begin
       bus_acquire();
       h_running = 1'b0;
@@ -1425,7 +1427,53 @@
     gaps_checked++;
   endtask
 
+  // Gate over a burst: the core clock gate stays open from the wake to the burst's end. STAT_GATE is read
+  // every 0.2 us from 2 us after the wake, once the status transfer has caught up, until the last beat is
+  // held, and must not move. check_gap then reads it at the last beat.
+  localparam int  WAKE_SETTLE_TICKS = 54;
+  localparam real IDLE_GAP_NS = 20000.0;
+
+  logic [31:0] wake_closures;
+  logic [31:0] moved_closures;
+  real         moved_ns = -1.0;
+  int          gate_reads = 0;
+
+  task automatic watch_gate(int index);
+    logic [31:0] closures;
+
+    moved_ns = -1.0;
+    while (ticks_since(expectations[index].tick - 32'(WAKE_LEAD - WAKE_SETTLE_TICKS)) < 0) @(posedge clk_ncr);
+    read_reg(REG_STAT_GATE, wake_closures);
+    gate_reads = 1;
+    while (!last_held) begin
+      #200;
+      read_reg(REG_STAT_GATE, closures);
+      gate_reads++;
+      if (closures[15:0] != wake_closures[15:0] && moved_ns < 0.0) begin
+        moved_ns = $realtime;
+        moved_closures = closures;
+      end
+    end
+  endtask
+
+  function automatic void judge_gate(int index, logic [31:0] closures_last);
+    real after_tick_us;
+
+    note($sformatf("gate over the burst of tick %0d: STAT_GATE %0d at the wake, %0d at the last beat, %0d reads",
+                   expectations[index].tick, wake_closures[15:0], closures_last[15:0], gate_reads));
+    if (moved_ns < 0.0 && closures_last[15:0] != wake_closures[15:0]) begin
+      moved_ns = $realtime;
+      moved_closures = closures_last;
+    end
+    if (moved_ns >= 0.0) begin
+      after_tick_us = (moved_ns - expectations[index].start_ns) / 1000.0;
+      fail($sformatf("core clock gate closed inside the burst of tick %0d: STAT_GATE %0d at the wake, %0d at %0.1f us after the tick",
+                     expectations[index].tick, wake_closures[15:0], moved_closures[15:0], after_tick_us));
+    end
+  endfunction
+
   // Run: stop_restart
+  // Each burst comes after an idle gap of 20 us and is pushed 500 ticks ahead of its tick.
   task automatic run_stop_restart();
     int passes;
 
@@ -1434,6 +1482,7 @@
     load_config();
     max_outstanding = 1;
     hold_last = 1'b1;
+    tick_lead_min = 500;
     fork
       fe_stopper(100);
       h_stopper(100);
@@ -1448,7 +1497,9 @@
       for (int b = 0; b < burst_count; b++) begin
         int index;
 
+        #(random_ns(IDLE_GAP_NS, IDLE_GAP_NS + 1000.0));
         schedule_burst(b, EXPECT_EXACT, index);
+        watch_gate(index);
         check_gap(index);
       end
       passes++;
@@ -2016,7 +2067,7 @@
     int b;
     int end_count;
 
-    watchdog_us = 3000.0;
+    watchdog_us = 4500.0;
     schedule_ignores_stops = 1'b1;
     load_case("gaps");
     load_config();
@@ -2069,6 +2120,59 @@
     wait_scheduled(burst_count - 1);
     wait_all_done(600.0, "mixed");
     stop_over_two_events();
+
+    // A short burst inside a full one: the stop waits for the full burst's window
+    wait_emitter(stream_length);
+    load_case("nested");
+    load_config();
+    start_segment();
+    max_outstanding = 2;
+    fork
+      play_segment(EXPECT_EXACT);
+    join_none
+    for (int b = 0; b + 1 < burst_count; b += 2) stop_in_nested_burst(b, b + 1);
+    wait_all_done(600.0, "nested");
+  endtask
+
+  // The nested case holds pairs of a full burst and a short one that starts inside it. A stop requested 2 us
+  // after the short burst's tick is held until the full burst's window has closed, once sample marker +
+  // 4,096 + 79 has been written, and is then granted at once. The markers come from the headers.
+  localparam int GRANT_LATE_SAMPLES = 20;
+
+  task automatic stop_in_nested_burst(int outer_b, int inner_b);
+    int outer;
+    int inner;
+    int ack_count;
+    int marker;
+    int window_end;
+
+    wait_scheduled(inner_b);
+    outer = segment_entry[outer_b];
+    inner = segment_entry[inner_b];
+    while (ticks_since(expectations[inner].tick + 32'd54) < 0) @(posedge clk_ncr);
+    if (expectations[outer].done) fail("full burst ended before the stop request inside it");
+    fork
+      fe_stop(500.0);
+      begin
+        wait (fe_stop_ack);
+        ack_count = fe_count;
+      end
+    join
+    wait_done(outer, 400.0, "full burst around a short one");
+    wait_done(inner, 400.0, "short burst inside a full one");
+
+    // The last sample of the window is marker + length + 79, and the bench counts samples as it sends them.
+    marker = ack_count + int'($signed(16'(expectations[outer].marker - 16'(ack_count))));
+    window_end = marker + burst_length(outer_b) + 79;
+    if (ack_count <= window_end)
+      fail($sformatf("fe_stop_ack rose at sample count %0d, before sample %0d closed the window of tick %0d (short burst at tick %0d)",
+                     ack_count, window_end, expectations[outer].tick, expectations[inner].tick));
+    if (ack_count > window_end + GRANT_LATE_SAMPLES)
+      fail($sformatf("fe_stop_ack rose %0d samples after the window of tick %0d closed", ack_count - window_end - 1,
+                     expectations[outer].tick));
+    note($sformatf("stop 2 us into the short burst of tick %0d (%0d symbols, %0d samples into the full one): granted at sample count %0d, window end %0d",
+                   expectations[inner].tick, burst_nsym[inner_b], burst_start[inner_b] - burst_start[outer_b], ack_count,
+                   window_end));
   endtask
 
   // Two start events come in during a stop held over both ticks. The request is dropped on the first
@@ -2822,12 +2926,13 @@
 
   // Four bursts behind the held one fill the descriptor queue, and the front end holds no descriptor.
   // Three start events then come in during a stop held over their ticks, and the request is dropped on
-  // the first edge after the restart, so the start queue's synchronizer passes them on at the second
-  // edge and the first is taken at the third. rst_core_n is asserted 3 ns after that edge and clears
-  // the descriptor queue before the first event's descriptor has been pending at any edge, so the two
-  // events behind it never waited behind a full descriptor queue and neither may come back lost. The
-  // held burst and the four queued descriptors are cleared. The first event's descriptor meets the
-  // queue still in reset and is dropped, and the second one's may be.
+  // the first edge after the restart. The start queue's synchronizer passes them on at the second edge,
+  // its empty flop falls at the third, and the first event is taken at the fourth. rst_core_n is
+  // asserted 3 ns after that edge and clears the descriptor queue before the first event's descriptor
+  // has been pending at any edge, so the two events behind it never waited behind a full descriptor
+  // queue and neither may come back lost. The held burst and the four queued descriptors are cleared.
+  // The first event's descriptor meets the queue still in reset and is dropped, and the second one's
+  // may be.
   task automatic long_stall_stop_core_reset();
     expect_kind_t kinds [$];
     int held;
@@ -2874,7 +2979,7 @@
     fe_running = 1'b1;
     @(posedge clk_fe);
     #1 fe_stop_req = 1'b0;
-    repeat (2) @(posedge clk_fe);
+    repeat (3) @(posedge clk_fe);
     #3;
 
     // rst_core_n abandons the held burst and clears the queued descriptors
@@ -2906,7 +3011,7 @@
     int longest;
 
     // Small margins first, from sample count 0, so that a stream index is also a ring sample address
-    watchdog_us = 4000.0;
+    watchdog_us = 7000.0;
     load_case("margins");
     load_config();
     if (fe_count % RING_SAMPLES != 0) fail($sformatf("margins case starts at sample count %0d", fe_count));
@@ -2951,6 +3056,16 @@
     push_late_entry(late, pushed_at);
     expectations[late].droppable = 1'b0;
     wait_all_done(1500.0, "mixed");
+
+    // Weak bursts, one a slot, at the reset DETECT and LOOP, with the decoder always ready
+    ready_mode = READY_ALWAYS;
+    wait_emitter(stream_length);
+    load_case("weak");
+    load_config();
+    start_segment();
+    max_outstanding = 2;
+    play_segment(EXPECT_EXACT);
+    wait_all_done(600.0, "weak");
   endtask
 
   // Run: sleep_reset
--- a/tb/merak_tb_pkg.sv
+++ b/tb/merak_tb_pkg.sv
@@ -48,6 +48,7 @@
   // Time plan
   localparam int TP_QUEUE_DEPTH = 8;
   localparam int WINDOW_LEAD    = 256;
+  localparam int WAKE_LEAD      = 128;
   localparam int PREAMBLE_TICKS = 173;
   localparam int RECORD_WORDS   = 40;
   localparam int RECORD_OFFSETS = 17;
