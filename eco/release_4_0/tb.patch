--- a/tb/README.rst
+++ b/tb/README.rst
@@ -335,6 +335,15 @@
   edge more between the restart and the first take, the reset would come before the take and the part would no
   longer tell a full-queue mark from the rule.
 
+Release 4.0 runs both parts at 8.51 ns, where the two searches of zeros are too slow for the ring. The second
+event's window start falls about 6,080 samples behind the writer before its search ends, and the overrun guard ends
+that burst with the overrun flag and no symbols, as the design plan requires (Core sequencing). The window start's
+age at the end grows by about 670 samples per nanosecond of core period and reaches the guard near 8.3 ns. In
+release 4.0's bench these events therefore expect the header alone, without the detected and lost flags and with H3
+zero, and the overrun flag exactly when the window start is at least 6,080 samples behind the writer as the header
+ends. A header without the flag may be up to 4 samples past that, since the core sees the write count late. At
+7.5 ns this still requires no flag (5,538 samples behind), and STAT_EVENTS must move by the overruns seen.
+
 In O3 the 17-bit distance wraps to about 1,500 samples, below the overrun limit, so the burst is searched with no
 flag. The interface document gives the limit as 6.55 ms, which is 131,072 samples at 20 Msps. On every clk_fe edge
 the writer reaches it in 1.64 ms. The writer sends zeros from 20 ticks after the burst's tick on, so the burst's own
--- a/tb/merak_demod_tb.sv
+++ b/tb/merak_demod_tb.sv
@@ -934,6 +934,31 @@
       return -1;
     end
 
+    // A search of zeros whose window start may fall behind the writer. The overrun flag must follow the
+    // guard, judged from the window start's age when the header ends. The core sees the write count a
+    // few samples late, so a header without the flag may come up to 4 samples past the guard.
+    if (entry.kind == EXPECT_UNDETECTED_AGED) begin
+      int age;
+
+      age = 64 - int'($signed(h5 - 16'(fe_count)));
+      if (h0[H0_DETECTED] || h0[H0_LOST])
+        fail($sformatf("%s: H0 0x%04h, expected a header without the detected and lost flags", where, h0));
+      if (burst_beat_count != 6) fail($sformatf("%s: %0d beats, expected the header alone", where, burst_beat_count));
+      if (burst_beats[3][15:0] != 0) fail({where, ": H3 set in a burst that was not detected"});
+      if (h0[H0_OVERRUN]) begin
+        if (burst_beats[4][15:0] != 0) fail({where, ": overrun header with H4 set"});
+        if (age < OVERRUN_LIMIT)
+          fail($sformatf("%s: overrun flag with the window start %0d samples behind the writer", where, age));
+        overruns_seen++;
+        outcome = $sformatf("not detected, overrun with the window start %0d samples behind", age);
+      end else begin
+        if (age >= OVERRUN_LIMIT + 4)
+          fail($sformatf("%s: no overrun flag with the window start %0d samples behind the writer", where, age));
+        outcome = $sformatf("not detected, no flag, window start %0d samples behind", age);
+      end
+      return -1;
+    end
+
     // A burst searched where none of its samples lie gives the header alone, with no flag
     if (entry.kind == EXPECT_UNDETECTED) begin
       if (h0[H0_DETECTED] || h0[H0_OVERRUN])
@@ -2053,11 +2078,13 @@
   task automatic stop_over_two_events();
     logic [31:0] tick;
     logic [31:0] events_before;
+    int overruns_before;
     int first;
     int second;
 
     zero_enable = 1'b1;
     read_reg(REG_STAT_EVENTS, events_before);
+    overruns_before = overruns_seen;
     tick = ncr_now + 32'(WINDOW_LEAD + 64);
     bus_acquire();
     u_ahb.clear();
@@ -2067,8 +2094,8 @@
     u_ahb.add_write(REG_TP_PUSH, tp_push_word(burst_code[0], burst_nsym[0]));
     bus_run();
     for (int i = 0; i < 4; i++) if (u_ahb.list_resp[i] != u_ahb.RESP_OKAY) fail("time-plan entry refused");
-    first = add_expectation(0, tick, burst_code[0], burst_nsym[0], EXPECT_UNDETECTED, 1'b0);
-    second = add_expectation(0, tick + 32'd8, burst_code[0], burst_nsym[0], EXPECT_UNDETECTED, 1'b0);
+    first = add_expectation(0, tick, burst_code[0], burst_nsym[0], EXPECT_UNDETECTED_AGED, 1'b0);
+    second = add_expectation(0, tick + 32'd8, burst_code[0], burst_nsym[0], EXPECT_UNDETECTED_AGED, 1'b0);
     bus_release();
 
     // From just before the window to 10 ticks after the second tick
@@ -2076,9 +2103,9 @@
     fe_stop(280.0 * NCR_PERIOD, 400.0, 1);
     wait_done(first, 400.0, "first start event after a stop over two ticks");
     wait_done(second, 400.0, "second start event after a stop over two ticks");
-    check_events_moved(events_before, 0, 0, "after a stop over two start events");
+    check_events_moved(events_before, 0, overruns_seen - overruns_before, "after a stop over two start events");
     zero_enable = 1'b0;
-    note($sformatf("stop over two start events: both searched without a flag, markers %0d samples apart",
+    note($sformatf("stop over two start events: neither lost, markers %0d samples apart",
                    int'(expectations[second].marker - expectations[first].marker)));
   endtask
 
@@ -2829,7 +2856,7 @@
     bus_run();
     for (int i = 0; i < 6; i++) if (u_ahb.list_resp[i] != u_ahb.RESP_OKAY) fail("time-plan entry refused");
     for (int k = 0; k < 3; k++)
-      taken[k] = add_expectation(0, tick + 32'(8 * k), burst_code[0], burst_nsym[0], EXPECT_UNDETECTED, k < 2);
+      taken[k] = add_expectation(0, tick + 32'(8 * k), burst_code[0], burst_nsym[0], EXPECT_UNDETECTED_AGED, k < 2);
     bus_release();
 
     while (ticks_since(tick - 32'd262) < 0) @(posedge clk_ncr);
@@ -2865,7 +2892,7 @@
     check_counters("after rst_core_n on a take in front of a full descriptor queue");
     headers = 0;
     foreach (taken[k]) if (expectations[taken[k]].beats > 0) headers++;
-    note($sformatf("rst_core_n on a take in front of a full descriptor queue: %0d of three start events gave a header, without a flag",
+    note($sformatf("rst_core_n on a take in front of a full descriptor queue: %0d of three start events gave a header, none lost",
                    headers));
     zero_enable = 1'b0;
     pad_enable = 1'b0;
--- a/tb/merak_tb_pkg.sv
+++ b/tb/merak_tb_pkg.sv
@@ -69,7 +69,8 @@
     EXPECT_OVERRUN,
     EXPECT_EXACT_OR_OVERRUN,
     EXPECT_FORBIDDEN,
-    EXPECT_UNDETECTED
+    EXPECT_UNDETECTED,
+    EXPECT_UNDETECTED_AGED
   } expect_kind_t;
 
   // One time-plan entry as the bench pushed it
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -16,7 +16,7 @@
 mapfile -t runs < <(field '["bench"]["plusargs"]')
 
 models=(
-  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
+  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
