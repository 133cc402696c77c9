--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -45,12 +45,17 @@
 UNDETECTED_PEAK_CYCLES = 526
 TRACK_OVERHEAD = 12
 
-# Weak bursts. The +1 chip has a complex magnitude of 12 before noise, and a start up to 32 samples from the
-# plan lies within 40 samples of the marker at every marker offset.
-WEAK_MAGNITUDE = 12.0
-WEAK_BURSTS = 12
+# Weak bursts, by turns at a +1-chip complex magnitude of 8 and 12 before noise, at frequencies over the search's
+# range (units of 2^-16 cycles a sample). A start up to 32 samples from the plan lies within 40 samples of the
+# marker at every marker offset.
+WEAK_MAGNITUDES = (8.0, 12.0)
+WEAK_BURSTS = 24
 WEAK_NSYM = 12
 WEAK_DELAY = 32.0
+WEAK_FREQ = 240.0
+
+# Words of a burst's record in the payload file: the magnitude, then the symbols sent
+PAYLOAD_WORDS = 32
 
 # Nested bursts, as samples into the full burst and symbols of the short one. Pairs stand far enough apart for
 # the core to finish both before the next pair's window opens.
@@ -87,7 +92,7 @@
 
     delay moves the waveform by that many samples (a fraction too) against start. freq and phase,
     when given, replace the random ones. A decoy is sent but never planned, a weak burst may go
-    either way at detection, and the payload symbols in fade are sent silent.
+    either way at detection and in its decisions, and the payload symbols in fade are sent silent.
     """
 
     def __init__(self, start, code, nsym, absent=False, decoy=False, weak=False, freq=None, phase=None,
@@ -185,14 +190,17 @@
     held = Burst(12001, int(rng.randint(8)), 8)
     overrun.append(held)
 
-    # Weak bursts, one in each slot, at random phase, frequency, start offset, code and payload
+    # Weak bursts, one in each slot, at random phase, frequency, start offset, code and payload. Every record is
+    # written whatever the model decides, and the bench judges the decisions against the payload sent.
     weak_rng = np.random.RandomState(12)
     weak = []
     for n in range(WEAK_BURSTS):
+        magnitude = WEAK_MAGNITUDES[n % len(WEAK_MAGNITUDES)]
         code = int(weak_rng.randint(8))
         delay = float(weak_rng.uniform(-WEAK_DELAY, WEAK_DELAY))
-        weak.append(Burst(LEAD_IN + SLOT * n, code, WEAK_NSYM, amplitude=WEAK_MAGNITUDE / math.sqrt(2.0),
-                          delay=delay))
+        freq = float(weak_rng.uniform(-WEAK_FREQ, WEAK_FREQ))
+        weak.append(Burst(LEAD_IN + SLOT * n, code, WEAK_NSYM, weak=True, freq=freq, delay=delay,
+                          amplitude=magnitude / math.sqrt(2.0)))
 
     # A short burst inside the span of a full one, on another code
     nested_rng = np.random.RandomState(13)
@@ -299,18 +307,6 @@
     return problems
 
 
-def fade_ties(stream, marker, burst, config, correlators):
-    """Loop updates in the fade whose prompt sum lies within one of the line |PI| = |PQ|."""
-    result = tracked(stream, marker, burst, config, correlators)
-    ties = 0
-    for update in result["updates"]:
-        symbol = (update["step"] - model.PREAMBLE) // model.SYMBOL
-        prompt_i, prompt_q = update["prompt"]
-        if update["step"] >= model.PREAMBLE and symbol in burst.fade and abs(abs(prompt_i) - abs(prompt_q)) <= 1:
-            ties += 1
-    return ties
-
-
 def burst_cycles(detected, nsym, correlators):
     """Core cycles of a burst with the decoder always ready, as the plan's Throughput section counts them."""
     search = 2 * math.ceil(model.PHASES / correlators) * model.PASS_LENGTH + SEARCH_OVERHEAD
@@ -380,8 +376,6 @@
             record += [0] * (RECORD_WORDS - len(record))
             if detected:
                 record[LAST_SAMPLE_WORD] = last_sample(stream, marker, burst, config, correlators) & 0xFFFF
-            if detected and burst.fade and fade_ties(stream, marker, burst, config, correlators) < 2:
-                problems.append(f"{scene.name} burst {number} d {offset:+d}: fewer than two near ties in the fade")
             # bits 16:0 the count, bits 31:17 how far below it the burst may count
             record[CYCLES_WORD] = burst_cycles(detected, burst.nsym, correlators) | cycles_shortfall(detected, burst.nsym) << 17
             expect += record
@@ -393,11 +387,17 @@
         table += [code & 0xFFFFFFFF, code >> 32]
     packed = [(int(i) & 0xFF) << 8 | (int(q) & 0xFF) for i, q in stream]
 
+    payload = []
+    for burst in planned:
+        record = [round(burst.amplitude * math.sqrt(2.0))] + burst.symbols
+        payload += record + [0] * (PAYLOAD_WORDS - len(record))
+
     files = {
         f"{scene.name}.stream.hex": hex_lines(packed, 4),
         f"{scene.name}.plan.hex": hex_lines(plan, 8),
         f"{scene.name}.config.hex": hex_lines(table + [scene.detect, scene.loop], 8),
         f"{scene.name}.expect.hex": hex_lines(expect, 8),
+        f"{scene.name}.payload.hex": hex_lines(payload, 8),
     }
     return {name: BANNER + "\n" + text for name, text in files.items()}, problems
 
--- a/tb/merak_tb_pkg.sv
+++ b/tb/merak_tb_pkg.sv
@@ -58,6 +58,9 @@
   localparam int LAST_SAMPLE_WORD = 38;
   localparam int CYCLES_WORD      = 39;
 
+  // Payload record of a burst: the +1 chip's complex magnitude before noise, then the symbols sent
+  localparam int PAYLOAD_WORDS = 32;
+
   // Ring and overrun limit, in samples
   localparam int RING_SAMPLES  = 6144;
   localparam int OVERRUN_LIMIT = 6080;
--- a/tb/merak_demod_tb.sv
+++ b/tb/merak_demod_tb.sv
@@ -146,6 +146,7 @@
 
   // Reporting
   string test_name = "workload";
+  string part = "";
   real   watchdog_us = 3000.0;
 
   // +failures=N lets a run report N failures before it stops. The run still ends failed.
@@ -158,6 +159,13 @@
     if (failures >= failure_limit) $fatal(1, "%s", reason);
   endfunction
 
+  // Like fail(), through $error. Verilator stops at its first $error unless +verilator+error+limit+N is given.
+  function automatic void fail_error(string reason);
+    $error("BENCH FAIL %s: %s (at %0.3f us)", test_name, reason, $realtime / 1000.0);
+    failures++;
+    if (failures >= failure_limit) $fatal(1, "%s", reason);
+  endfunction
+
   function automatic void note(string text);
     $display("[%10.3f us] %s", $realtime / 1000.0, text);
   endfunction
@@ -177,14 +185,16 @@
   end
 
   // Test cases
-  localparam int STREAM_WORDS = 65536;
-  localparam int EXPECT_WORDS = 16384;
-  localparam int MAX_BURSTS   = 16;
-
-  logic [16:0] stream_mem [STREAM_WORDS];
-  logic [31:0] plan_mem   [64];
-  logic [31:0] config_mem [32];
-  logic [31:0] expect_mem [EXPECT_WORDS];
+  localparam int STREAM_WORDS = 131072;
+  localparam int MAX_BURSTS   = 32;
+  localparam int EXPECT_WORDS = MAX_BURSTS * RECORD_OFFSETS * RECORD_WORDS;
+
+  logic [16:0] stream_mem  [STREAM_WORDS];
+  logic [31:0] plan_mem    [1 + 4 * MAX_BURSTS];
+  logic [31:0] config_mem  [32];
+  logic [31:0] expect_mem  [EXPECT_WORDS];
+  logic [31:0] payload_mem [MAX_BURSTS * PAYLOAD_WORDS];
+  string       cases_folder = "build/r42/src/tests/cases";
   string       case_name = "";
   int          stream_length = 0;
   int          burst_count = 0;
@@ -197,7 +207,7 @@
   task automatic load_case(string name);
     string stem;
 
-    stem = {"build/r41/src/tests/cases/", name};
+    stem = {cases_folder, "/", name};
     foreach (stream_mem[i]) stream_mem[i] = 17'h1_0000;
     foreach (plan_mem[i]) plan_mem[i] = 32'hFFFF_FFFF;
     foreach (config_mem[i]) config_mem[i] = 32'hFFFF_FFFF;
@@ -877,6 +887,12 @@
     return -1;
   endfunction
 
+  // Decisions against the payload sent, counted by the +1 chip's magnitude
+  bit judge_payload = 1'b0;
+  int magnitude_bursts [256];
+  int magnitude_judged [256];
+  int magnitude_wrong  [256];
+
   function automatic void finish_burst();
     logic [31:0] tick;
     int index;
@@ -891,6 +907,7 @@
     expectations[index].stalled = stall_seen || ready_mode != READY_ALWAYS;
     expectations[index].beats = burst_beat_count;
     stall_seen = 1'b0;
+    if (judge_payload && expectations[index].record >= 0) judge_decisions(expectations[index]);
     if (expectations[index].burst >= 0)
       note($sformatf("%s burst %0d, tick %0d: %s", case_name, expectations[index].burst, tick, outcome));
     if (cycles_check && expectations[index].record >= 0
@@ -1039,6 +1056,85 @@
     end
   endfunction
 
+  // Nearest of +1, +j, -1, -j as 0 to 3, a tie going to the real axis
+  function automatic logic [1:0] hard_decision(logic [15:0] symbol);
+    int soft_i;
+    int soft_q;
+    int size_i;
+    int size_q;
+
+    soft_i = int'($signed(symbol[15:8]));
+    soft_q = int'($signed(symbol[7:0]));
+    size_i = soft_i < 0 ? -soft_i : soft_i;
+    size_q = soft_q < 0 ? -soft_q : soft_q;
+    if (size_i >= size_q) return soft_i >= 0 ? 2'd0 : 2'd2;
+    return soft_q >= 0 ? 2'd1 : 2'd3;
+  endfunction
+
+  // A whole burst, detected or not. Every symbol of a detected one is decided and compared with the one sent.
+  function automatic void judge_decisions(expect_t entry);
+    int first;
+    int magnitude;
+    int wrong;
+
+    first = entry.burst * PAYLOAD_WORDS;
+    magnitude = int'(payload_mem[first][7:0]);
+    magnitude_bursts[magnitude]++;
+    if (!burst_beats[0][H0_DETECTED]) return;
+
+    wrong = 0;
+    for (int i = 0; i < entry.nsym; i++)
+      if (hard_decision(burst_beats[6 + i][15:0]) != payload_mem[first + 1 + i][1:0]) wrong++;
+    magnitude_judged[magnitude]++;
+    outcome = $sformatf("%s, %0d of %0d symbols decided right", outcome, entry.nsym - wrong, entry.nsym);
+    if (wrong > 0) begin
+      magnitude_wrong[magnitude]++;
+      fail_error($sformatf("%s burst %0d (tick %0d, magnitude %0d): %0d of %0d symbols decided wrong", case_name,
+                           entry.burst, entry.tick, magnitude, wrong, entry.nsym));
+    end
+  endfunction
+
+  // Only the parts that judge decisions read the payload file.
+  task automatic load_payload();
+    string path;
+
+    path = {cases_folder, "/", case_name, ".payload.hex"};
+    foreach (payload_mem[i]) payload_mem[i] = 32'hFFFF_FFFF;
+    $readmemh(path, payload_mem);
+    for (int b = 0; b < burst_count; b++) begin
+      bit whole;
+
+      whole = payload_mem[b * PAYLOAD_WORDS] < 256;
+      for (int i = 1; i <= burst_nsym[b]; i++) if (payload_mem[b * PAYLOAD_WORDS + i] > 3) whole = 1'b0;
+      if (!whole) fail($sformatf("no payload of burst %0d in %s", b, path));
+    end
+    foreach (magnitude_bursts[m]) begin
+      magnitude_bursts[m] = 0;
+      magnitude_judged[m] = 0;
+      magnitude_wrong[m] = 0;
+    end
+  endtask
+
+  function automatic void report_decisions();
+    int bursts = 0;
+    int judged = 0;
+    int wrong = 0;
+
+    for (int m = 0; m < 256; m++) begin
+      if (magnitude_bursts[m] == 0) continue;
+      note($sformatf("%s, magnitude %0d: %0d bursts, %0d detected and judged, %0d of them decided wrong, %0d not detected",
+                     case_name, m, magnitude_bursts[m], magnitude_judged[m], magnitude_wrong[m],
+                     magnitude_bursts[m] - magnitude_judged[m]));
+      bursts += magnitude_bursts[m];
+      judged += magnitude_judged[m];
+      wrong += magnitude_wrong[m];
+    end
+    note($sformatf("%s: %0d of %0d bursts detected and judged, %0d decided wrong, %0d not detected", case_name,
+                   judged, burst_count, wrong, bursts - judged));
+    if (bursts != burst_count) fail($sformatf("%s: %0d of %0d bursts came back whole", case_name, bursts, burst_count));
+    if (judged == 0) fail($sformatf("%s: no burst detected, so no decision judged", case_name));
+  endfunction
+
   task automatic check_counters(string when);
     logic [31:0] bursts;
     logic [31:0] events;
@@ -3003,20 +3099,26 @@
     max_outstanding = 2;
   endtask
 
-  // Run: mixed
+  // Run: mixed, or one of its parts alone with +part=margins, +part=mixed or +part=weak
   task automatic run_mixed();
-    int late;
-    time pushed_at;
+    watchdog_us = 12000.0;
+    cycles_check = 1'b1;
+    if (part != "" && part != "margins" && part != "mixed" && part != "weak")
+      fail({"the mixed run has no part ", part});
+    if (part == "" || part == "margins") mixed_margins();
+    if (part == "" || part == "mixed") mixed_case();
+    if (part == "" || part == "weak") mixed_weak();
+  endtask
+
+  // Small margins, from sample count 0, so that a stream index is also a ring sample address
+  task automatic mixed_margins();
     int longest;
 
-    // Small margins first, from sample count 0, so that a stream index is also a ring sample address
-    watchdog_us = 7000.0;
     load_case("margins");
     load_config();
     if (fe_count % RING_SAMPLES != 0) fail($sformatf("margins case starts at sample count %0d", fe_count));
     start_segment();
     max_outstanding = 2;
-    cycles_check = 1'b1;
     fork
       play_segment(EXPECT_EXACT);
     join_none
@@ -3041,7 +3143,14 @@
     ready_mode = READY_ALWAYS;
     wait_emitter(stream_length);
     note($sformatf("margins: %0d STAT_CYCLES reads checked", cycles_checked));
+  endtask
 
+  // An absent burst, random dec_ready, an entry pushed after its tick and back-to-back bursts
+  task automatic mixed_case();
+    int late;
+    time pushed_at;
+
+    wait_emitter(stream_length);
     load_case("mixed");
     load_config();
     start_segment();
@@ -3055,16 +3164,23 @@
     push_late_entry(late, pushed_at);
     expectations[late].droppable = 1'b0;
     wait_all_done(1500.0, "mixed");
+  endtask
 
-    // Weak bursts, one a slot, at the reset DETECT and LOOP, with the decoder always ready
+  // Weak bursts, one a slot, at the reset DETECT and LOOP, with the decoder always ready. Each is bit exact, and a
+  // detected one must also decide every symbol as sent.
+  task automatic mixed_weak();
     ready_mode = READY_ALWAYS;
     wait_emitter(stream_length);
     load_case("weak");
     load_config();
+    load_payload();
     start_segment();
     max_outstanding = 2;
+    judge_payload = 1'b1;
     play_segment(EXPECT_EXACT);
     wait_all_done(600.0, "weak");
+    judge_payload = 1'b0;
+    report_decisions();
   endtask
 
   // Run: sleep_reset
@@ -3343,10 +3459,13 @@
 
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("part=%s", part));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("failures=%d", failure_limit));
     u_ahb.failure_limit = failure_limit;
     note($sformatf("run %s, clk_core period %0.3f ns", test_name, core_period));
+    if (part != "" && test_name != "mixed") fail({"only the mixed run has parts, not ", test_name});
 
     power_on_reset();
     run_go = 1'b1;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,25 +69,22 @@
 3      15700   2.6 rms, below the detection threshold at the usual offsets, peak on an odd phase at odd
                marker offsets
 4      18700   2.4 rms, one sample late, just above the threshold, peak on an odd phase at even offsets
-5      21700   28 symbols with symbols 6 to 21 silent, so the payload loop runs on noise and comes
-               within one of ``|PI| = |PQ|``; the ``mixed`` run also stalls the decoder on it
+5      21700   28 symbols with symbols 6 to 21 silent, so the payload loop runs on noise; the ``mixed``
+               run also stalls the decoder on it
 6      25900   bin 0, 1.4 samples late, 12 symbols, taken by the lagging decoder
 =====  ======  ======================================================================================
 
 The fractional delays interpolate between neighbouring samples, so the early and late replicas see the offset, the
 timing seed comes out at -2048 and ``adj`` steps ahead during the burst. The integer parts put the peak of the bin 0
 and bin 4 bursts on different correlators of a pass. The generator checks that the wrap window crosses the ring's
-end and that the faded burst meets the tie at least twice.
+end. Ties of the payload decision (``|SI| = |SQ|`` on a symbol sum) are reached by the tracking unit test's
+``symbol_ties`` case.
 
-From release 4.1 on, the bench reads the cases of the release's own copy (``build/r41/src/tests/cases``), which the
-copy's generator writes with the copy's model, and two cases join them:
+From release 4.1 on, the bench reads the cases of the release's own copy, which the copy's generator writes with the
+copy's model. In release 4.2 that is ``build/r42/src/tests/cases``, and ``+cases=DIR`` names another folder. Two
+cases join them in release 4.1:
 
-- ``weak`` holds twelve bursts of 12 symbols, one in each slot, at the reset DETECT and LOOP. The +1 chip has a
-  complex magnitude of 12 before the noise of 12 in each of I and Q. Phase, frequency (anywhere over the bins'
-  span), code and payload are random, and each burst starts up to 32 samples before or after its plan, so within 40
-  samples of every marker that the records cover. The generator lists every detected burst whose hard decisions
-  differ from the payload sent, and then writes nothing, so the expected file itself shows that the arithmetic
-  decides right.
+- ``weak`` holds bursts of 12 symbols near the detection limit, one in each slot (section Weak bursts).
 - ``nested`` holds three pairs, each a full burst and a short one on another code that starts 1,500, 2,000 or 2,500
   samples into it with 0, 1 or 2 symbols. Pairs stand 7,168 samples apart, so that the core has finished both
   before the next pair's window opens.
@@ -95,8 +92,9 @@
 Runs
 ----
 
-Runs are selected with ``+test=NAME``. Times are wall-clock seconds of one run on this machine, without the build,
-in Verilator and in the team's simulator (``sim.``).
+Runs are selected with ``+test=NAME``. ``mixed`` also takes ``+part=margins``, ``+part=mixed`` or ``+part=weak``,
+which plays that case alone. Times are wall-clock seconds of one run on this machine, without the build, in
+Verilator and in the team's simulator (``sim.``).
 
 ===================  ================================================================================  =========  ====
 run                  what it checks                                                                    Verilator  sim.
@@ -145,7 +143,7 @@
                      until the link is full and a lagging decoder; then the ``mixed`` case: an
                      absent burst, random ``dec_ready``, an entry pushed after its tick (lost
                      header) and back-to-back bursts; then the ``weak`` case, bit exact with
-                     STAT_CYCLES
+                     STAT_CYCLES, and each detected burst's decisions against the payload sent
 ``sleep_reset``      rst_ncr_n alone while hclk is stopped, with one entry waiting and one burst in    0.4        1.3
                      flight; nothing replays once the restarted time passes the old ticks, and the
                      queue is empty
@@ -200,6 +198,40 @@
 it takes the full burst's marker from H5 and requires the grant after sample ``marker + 4,175`` has been sent and
 no more than 20 samples later, and both bursts bit exact. The stop lasts 0.5 us.
 
+Weak bursts
+~~~~~~~~~~~
+
+Near the detection limit the loops can lose lock in the payload while the burst still comes back whole and flagged
+detected. The model then decides the same wrong symbols as the RTL, so the bit-exact check alone cannot see it, and
+the ``weak`` part of ``mixed`` also judges each burst against the payload that was sent.
+
+The ``weak`` case holds 24 bursts of 12 symbols, each alone in its 4,096-sample slot. The +1 chip has a complex
+magnitude of 8 in the even bursts and 12 in the odd ones, before noise of 12 in each of I and Q. Code, payload and
+carrier phase are random, the frequency is uniform over the search's range of -240 to +240 (units of 2^-16 cycles a
+sample), and each burst starts up to 32 samples before or after its plan at a random fraction of a sample, so within
+40 samples of every marker that the records cover. The seeds are fixed at 107 for the scene (noise, phase, payload)
+and 12 for the codes, starts and frequencies. DETECT and LOOP keep their reset values, and the decoder is always
+ready.
+
+The generator writes every record as the model gives it and refuses none of these bursts, whatever they decide. For
+every case it also writes ``NAME.payload.hex``, 32 words a burst: the +1 chip's magnitude rounded to a whole number,
+then the symbols sent (0 to 3 for +1, +j, -1 and -j). Only the ``weak`` part reads it, and a missing or short file
+fails the run.
+
+Every weak burst must be bit exact with its record. For each one that comes back detected and whole, the bench takes
+the hard decision of every soft symbol (the nearest of the four points, a tie going to the real axis, as in the
+model) and compares it with the symbol sent. A burst with a wrong symbol is an error (``$error``) that names the
+burst, its tick and magnitude and the count of wrong symbols, and the run fails. A burst that is not detected is
+counted but is not an error. At the end the part prints, for each magnitude, how many bursts were detected and
+judged, how many of those decided wrong and how many were not detected, and it fails if no burst was judged.
+
+Verilator stops at its first ``$error``. To see every wrong burst, give ``+failures=30 +verilator+error+limit+30``
+(the simulator needs only ``+failures``). The part runs alone on a copy from the copy's own folder, for example:
+
+.. code-block:: sh
+
+   BENCH_BUILD=$PWD/../bench BENCH_ARGS="+cases=tests/cases +part=weak" tb/run.sh mixed
+
 End stalls
 ~~~~~~~~~~
 
@@ -669,6 +701,29 @@
 (a word taken again, or shown after it was taken), and ``write_binary`` and the read-pointer synchronizer's second
 stage in the write half (``wr_free`` up to 15 in a queue of 8). On release 4.1's all 28 pass.
 
+Release 4.2
+~~~~~~~~~~~
+
+Release 4.2's bench replaces the ``weak`` case and judges its decisions (section Weak bursts). On release 4.1's RTL,
+with the cases written by release 4.1's model, all 24 weak bursts are detected and bit exact, every burst at
+magnitude 12 decides right, and two of the twelve at magnitude 8 decide wrong:
+
+=====  ======  =========  =============
+burst  tick    magnitude  wrong symbols
+=====  ======  =========  =============
+6      33980   8          11 of 12
+22     123452  8          8 of 12
+=====  ======  =========  =============
+
+The ticks are those of the ``weak`` part run alone in Verilator (33979 and 123451 in the simulator). The first line
+of that run is ``BENCH FAIL mixed: weak burst 6 (tick 33980, magnitude 8): 11 of 12 symbols decided wrong``. The part
+alone takes 8.4 s in Verilator and 7.4 s in the simulator. The whole ``mixed`` run takes 11.6 s in Verilator against
+6.7 s for release 4.1's bench on the same machine, since the case now spans 4.96 ms instead of 2.5 ms.
+
+On release 4.2's RTL and cases all 24 weak bursts are detected, bit exact and decided right (``weak: 24 of 24 bursts
+detected and judged, 0 decided wrong, 0 not detected``), and the whole bench passes 19 of 19 under sign-off, 42 s of
+simulation in all.
+
 Mutants that no run can catch
 -----------------------------
 
