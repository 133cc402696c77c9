--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -1,4 +1,5 @@
-// Carrier loop: phase error from the prompt partial sum and a one-cycle filter
+// Carrier loop: coarse phase from the first partial sum, then a one-cycle filter whose gains fall as the burst
+// goes on. The preamble updates run on each 32-step partial sum and the payload's on each symbol sum.
 module carrier_loop (
   input  logic               clk,
   input  logic               rst_n,
@@ -13,10 +14,13 @@
   input  logic [2:0]         gain_shift,
   input  logic               update,
   input  logic               preamble,
+  input  logic               symbol_end,
   input  logic signed [14:0] prompt_i,
   input  logic signed [14:0] prompt_q,
   input  logic signed [14:0] negated_i,
   input  logic signed [14:0] negated_q,
+  input  logic signed [15:0] symbol_i,
+  input  logic signed [15:0] symbol_q,
   output logic signed [15:0] freq,
   output logic [15:0]        jump_step,
   output logic               ready
@@ -27,22 +31,43 @@
   logic signed [15:0] error;
   logic [15:0]        dtheta;
 
-  // phase error
+  // update position
+  logic [3:0] preamble_update;
+  logic [1:0] payload_symbol;
+  logic       coarse;
+  logic       coarse_next;
+
+  assign coarse_next = preamble && preamble_update == 4'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      preamble_update <= 4'd0;
+      payload_symbol <= 2'd0;
+    end else if (start) begin
+      preamble_update <= 4'd0;
+      payload_symbol <= 2'd0;
+    end else if (update) begin
+      if (preamble) begin
+        preamble_update <= preamble_update + 4'd1;
+      end else if (symbol_end && payload_symbol != 2'd3) begin
+        payload_symbol <= payload_symbol + 2'd1;
+      end
+    end
+  end
+
+  // preamble error, data aided on the +1 symbols
   logic               negative_i;
   logic               negative_q;
   logic [14:0]        magnitude_i;
   logic [14:0]        magnitude_q;
   logic signed [14:0] correction;
   logic signed [15:0] error_preamble;
-  logic signed [14:0] error_payload;
-  logic signed [15:0] error_next;
 
   assign negative_i = prompt_i[14];
   assign negative_q = prompt_q[14];
   assign magnitude_i = negative_i ? negated_i : prompt_i;
   assign magnitude_q = negative_q ? negated_q : prompt_q;
 
-  // data aided on the preamble's +1 symbols
   always_comb begin
     if (!negative_i) begin
       correction = 15'sd0;
@@ -55,16 +80,103 @@
 
   assign error_preamble = 16'(prompt_q) + 16'(correction);
 
-  // decision directed on the four payload points
+  // coarse phase, the eighth of a turn nearest the first partial sum (tan 22.5 degrees taken as 13/32)
+  logic [19:0] scaled_i;
+  logic [19:0] scaled_q;
+  logic [2:0]  octant_next;
+  logic [2:0]  octant;
+
+  assign scaled_i = 20'({magnitude_i, 3'b0}) + 20'({magnitude_i, 2'b0}) + 20'(magnitude_i);
+  assign scaled_q = 20'({magnitude_q, 3'b0}) + 20'({magnitude_q, 2'b0}) + 20'(magnitude_q);
+
   always_comb begin
-    if (magnitude_i >= magnitude_q) begin
-      error_payload = negative_i ? negated_q : prompt_q;
+    if ({magnitude_q, 5'b0} <= scaled_i) begin
+      octant_next = negative_i ? 3'd4 : 3'd0;
+    end else if ({magnitude_i, 5'b0} <= scaled_q) begin
+      octant_next = negative_q ? 3'd6 : 3'd2;
+    end else if (!negative_q) begin
+      octant_next = negative_i ? 3'd3 : 3'd1;
     end else begin
-      error_payload = negative_q ? prompt_i : negated_i;
+      octant_next = negative_i ? 3'd5 : 3'd7;
     end
   end
 
-  assign error_next = preamble ? error_preamble : 16'(error_payload);
+  // payload error, decision directed on the symbol sum
+  logic               symbol_negative_i;
+  logic               symbol_negative_q;
+  logic signed [15:0] symbol_negated_i;
+  logic signed [15:0] symbol_negated_q;
+  logic [15:0]        symbol_magnitude_i;
+  logic [15:0]        symbol_magnitude_q;
+  logic signed [15:0] error_payload;
+
+  assign symbol_negative_i = symbol_i[15];
+  assign symbol_negative_q = symbol_q[15];
+  assign symbol_negated_i = -symbol_i;
+  assign symbol_negated_q = -symbol_q;
+  assign symbol_magnitude_i = symbol_negative_i ? symbol_negated_i : symbol_i;
+  assign symbol_magnitude_q = symbol_negative_q ? symbol_negated_q : symbol_q;
+
+  always_comb begin
+    if (symbol_magnitude_i >= symbol_magnitude_q) begin
+      error_payload = symbol_negative_i ? symbol_negated_q : symbol_q;
+    end else begin
+      error_payload = symbol_negative_q ? symbol_i : symbol_negated_i;
+    end
+  end
+
+  // The coarse step and the payload between symbol ends leave the filter alone, so their error is 0.
+  logic signed [15:0] error_next;
+
+  always_comb begin
+    if (coarse_next) begin
+      error_next = 16'sd0;
+    end else if (preamble) begin
+      error_next = error_preamble;
+    end else if (symbol_end) begin
+      error_next = error_payload;
+    end else begin
+      error_next = 16'sd0;
+    end
+  end
+
+  // gains: extra shifts over kf and kp by preamble update and payload symbol
+  logic [2:0] freq_extra;
+  logic [1:0] phase_extra;
+
+  always_comb begin
+    if (preamble) begin
+      if (preamble_update[3]) begin
+        freq_extra = 3'd3;
+        phase_extra = 2'd1;
+      end else if (preamble_update[2]) begin
+        freq_extra = 3'd2;
+        phase_extra = 2'd1;
+      end else begin
+        freq_extra = 3'd1;
+        phase_extra = 2'd0;
+      end
+    end else begin
+      case (payload_symbol)
+        2'd0: begin
+          freq_extra = 3'd4;
+          phase_extra = 2'd2;
+        end
+        2'd1: begin
+          freq_extra = 3'd5;
+          phase_extra = 2'd2;
+        end
+        2'd2: begin
+          freq_extra = 3'd5;
+          phase_extra = 2'd3;
+        end
+        default: begin
+          freq_extra = 3'd6;
+          phase_extra = 2'd3;
+        end
+      endcase
+    end
+  end
 
   // error scaling, fixed per burst
   logic [2:0] gain;
@@ -77,27 +189,33 @@
     end
   end
 
-  // (16 e 2^g) >>> k is (e << 10) >>> (6 - g + k) for g up to 6, so one right shifter serves each gain. The
-  // frequency gain takes one more in the preamble, and the payload's narrower loop one more for the phase and four
-  // more for the frequency.
+  // (16 e 2^g) >>> k is (e << 10) >>> (6 - g + k) for g up to 6, so one right shifter serves each gain
   always_ff @(posedge clk) begin
     if (update) begin
-      phase_shift <= 5'd6 - {2'b00, gain} + {1'b0, kp} + {4'd0, ~preamble};
-      freq_shift <= 5'd7 - {2'b00, gain} + {1'b0, kf} + {3'd0, ~preamble, ~preamble};
+      phase_shift <= 5'd6 - {2'b00, gain} + {1'b0, kp} + {3'd0, phase_extra};
+      freq_shift <= 5'd6 - {2'b00, gain} + {1'b0, kf} + {2'd0, freq_extra};
+      coarse <= coarse_next;
+      octant <= octant_next;
     end
   end
 
-  // filter with power-of-two gains, one cycle
+  // filter with power-of-two gains and increments rounded half up, one cycle
   logic signed [25:0] error_wide;
+  logic signed [31:0] error_extended;
   logic signed [25:0] freq_gain;
   logic [15:0]        phase_gain;
+  logic               freq_round;
+  logic               phase_round;
   logic signed [26:0] freq_sum;
   logic signed [15:0] freq_next;
 
   assign error_wide = {error, 10'b0};
+  assign error_extended = 32'(error_wide);
   assign freq_gain = error_wide >>> freq_shift;
   assign phase_gain = 16'(error_wide >>> phase_shift);
-  assign freq_sum = 27'(freq) + 27'(freq_gain);
+  assign freq_round = freq_shift != 5'd0 && error_extended[freq_shift - 5'd1];
+  assign phase_round = phase_shift != 5'd0 && error_extended[phase_shift - 5'd1];
+  assign freq_sum = 27'(freq) + 27'(freq_gain) + {26'd0, freq_round};
 
   always_comb begin
     if (freq_sum > 27'sd32767) begin
@@ -128,7 +246,7 @@
       error_valid <= update;
       filter_valid <= error_valid;
       ready <= filter_valid;
-      if (error_valid) begin
+      if (error_valid && !coarse) begin
         freq <= freq_next;
       end
     end
@@ -140,7 +258,7 @@
       error <= error_next;
     end
     if (error_valid) begin
-      dtheta <= phase_gain;
+      dtheta <= coarse ? {octant, 13'd0} : phase_gain + {15'd0, phase_round};
     end
     if (filter_valid) begin
       jump_step <= freq + dtheta;
--- a/rtl/tracking.sv
+++ b/rtl/tracking.sv
@@ -2,10 +2,11 @@
 //
 // We read the burst from the ring one step per cycle at most, derotate each
 // sample with the carrier NCO and despread it with the early, prompt and late
-// chips. Every 32 steps the carrier and timing loops update from the
-// segment's partial sums, and the issue of step k + 8 waits until that update
-// is known, so stalls never change the arithmetic. Payload symbol sums are
-// scaled to 8 bits and leave on the sym_ port.
+// chips. Every 32 steps the timing loop updates from the segment's partial
+// sums, and so does the carrier loop in the preamble, while in the payload it
+// updates once per symbol from the symbol sum. The issue of step k + 8 waits
+// until that update is known, so stalls never change the arithmetic. Payload
+// symbol sums are scaled to 8 bits and leave on the sym_ port.
 module tracking (
   input  logic        clk,
   input  logic        rst_n,
@@ -243,7 +244,7 @@
       last_period <= nsym + 5'd3;
       sample_addr <= start_addr;
       sample_count <= start_count;
-      theta <= 16'd0;
+      theta <= 16'd512;
       phase_step <= 16'd0;
       carrier_held <= 1'b0;
       timing_held <= 1'b0;
@@ -476,10 +477,13 @@
     .gain_shift (gain_shift),
     .update     (update),
     .preamble   (sum_preamble),
+    .symbol_end (sum_symbol_end),
     .prompt_i   (prompt_i),
     .prompt_q   (prompt_q),
     .negated_i  (prompt_negated_i),
     .negated_q  (prompt_negated_q),
+    .symbol_i   (symbol_i),
+    .symbol_q   (symbol_q),
     .freq       (freq),
     .jump_step  (jump_step),
     .ready      (carrier_ready)
--- a/model/merak_model.py
+++ b/model/merak_model.py
@@ -19,9 +19,12 @@
 ADJ_MIN = -16
 ADJ_MAX = 15
 GAIN_SHIFT_MAX = 6
-PREAMBLE_FREQ_EXTRA = 1
-PAYLOAD_PHASE_EXTRA = 1
-PAYLOAD_FREQ_EXTRA = 4
+THETA_SEED = 512
+
+# Extra (frequency, phase) shifts over kf and kp, by preamble update and by payload symbol. Update 0
+# sets the coarse phase instead.
+PREAMBLE_SHIFTS = [None] + [(1, 0)] * 3 + [(2, 1)] * 4 + [(3, 1)] * 8
+PAYLOAD_SHIFTS = [(4, 2), (5, 2), (5, 3), (6, 3)]
 
 BIN_INC = [32 * (2 * b - 7) for b in range(BINS)]
 
@@ -174,6 +177,33 @@
     return -partial_i if partial_q >= 0 else partial_i
 
 
+def coarse_octant(partial_i, partial_q):
+    """Eighth of a turn (0 to 7) nearest the angle of the first preamble partial sum."""
+    magnitude_i = abs(partial_i)
+    magnitude_q = abs(partial_q)
+    if 32 * magnitude_q <= 13 * magnitude_i:
+        return 0 if partial_i >= 0 else 4
+    if 32 * magnitude_i <= 13 * magnitude_q:
+        return 2 if partial_q >= 0 else 6
+    if partial_q >= 0:
+        return 1 if partial_i >= 0 else 3
+    return 7 if partial_i >= 0 else 5
+
+
+def loop_shifts(update, symbol):
+    """Extra (frequency, phase) shifts of preamble update 1 to 15, or of payload symbol symbol's update."""
+    if symbol is None:
+        return PREAMBLE_SHIFTS[update]
+    return PAYLOAD_SHIFTS[min(symbol, len(PAYLOAD_SHIFTS) - 1)]
+
+
+def round_shift(value, amount):
+    """value >> amount, rounded half up."""
+    if amount == 0:
+        return value
+    return (value + (1 << (amount - 1))) >> amount
+
+
 def timing_update(tau, adj, timing_error, kt):
     """New timing fraction and adjustment; one sample step at most per update."""
     tau = saturate(tau + (timing_error >> kt), 18)
@@ -188,14 +218,13 @@
     return tau, adj
 
 
-def track(stream, start, code, nsym, freq_seed, tau_seed, kp, kf, kt, shift, gain_shift, level_scaled=True):
+def track(stream, start, code, nsym, freq_seed, tau_seed, kp, kf, kt, shift, gain_shift):
     """Carrier and chip-timing loops and payload despreading from the first preamble sample S0.
 
-    The loop errors are scaled by 2^gain_shift before their gains, so the loops see about the same
-    error at every burst level. The frequency gain takes PREAMBLE_FREQ_EXTRA more shift in the
-    preamble, and in the payload, where the loop only has to follow, the phase and frequency gains
-    take PAYLOAD_PHASE_EXTRA and PAYLOAD_FREQ_EXTRA more. level_scaled=False gives release 4.0's
-    loops (no scaling, no extra shifts), for comparisons only.
+    The first update turns the NCO by the eighth of a turn nearest the first partial sum's angle.
+    The other preamble updates run on each 32-step partial sum and the payload's on each symbol
+    sum, with gains that fall as the burst goes on (loop_shifts). Errors are scaled by
+    2^gain_shift and the filter increments are rounded.
     """
     steps = PREAMBLE + SYMBOL * nsym
     chips = [chip(code, k) for k in range(SYMBOL)]
@@ -206,7 +235,7 @@
         raise IndexError("tracking reads before the stream")
     reach = [(int(i), int(q)) for i, q in stream[base:start + steps + ADJ_MAX]]
 
-    theta = 0
+    theta = THETA_SEED
     freq = freq_seed
     adj = 0
     tau = tau_seed
@@ -253,30 +282,36 @@
         if k >= PREAMBLE:
             symbol_i += c_prompt * y_i
             symbol_q += c_prompt * y_q
-            if position == SYMBOL - 1:
-                symbols.append((saturate(symbol_i >> shift, 8), saturate(symbol_q >> shift, 8)))
-                symbol_i = symbol_q = 0
 
         if k % SEGMENT != SEGMENT - 1:
             continue
 
-        # loop update
-        error = carrier_error(prompt_i, prompt_q, k < PREAMBLE)
-        if not level_scaled:
-            gain_shift = phase_extra = freq_extra = 0
-        elif k < PREAMBLE:
-            phase_extra, freq_extra = 0, PREAMBLE_FREQ_EXTRA
-        else:
-            phase_extra, freq_extra = PAYLOAD_PHASE_EXTRA, PAYLOAD_FREQ_EXTRA
-        scaled = (16 * error) << gain_shift
-        new_freq = saturate(freq + (scaled >> (kf + freq_extra)), 16)
-        new_dtheta = scaled >> (kp + phase_extra)
+        # carrier loop
+        update = k // SEGMENT
+        error = 0
+        new_freq = freq
+        new_dtheta = 0
+        if update == 0:
+            new_dtheta = coarse_octant(prompt_i, prompt_q) << 13
+        elif k < PREAMBLE or position == SYMBOL - 1:
+            if k < PREAMBLE:
+                error = carrier_error(prompt_i, prompt_q, True)
+                freq_extra, phase_extra = loop_shifts(update, None)
+            else:
+                error = carrier_error(symbol_i, symbol_q, False)
+                freq_extra, phase_extra = loop_shifts(update, (k - PREAMBLE) // SYMBOL)
+            scaled = (16 * error) << gain_shift
+            new_freq = saturate(freq + round_shift(scaled, kf + freq_extra), 16)
+            new_dtheta = round_shift(scaled, kp + phase_extra)
+
+        # timing loop
         timing_error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
         tau, new_adj = timing_update(tau, adj, timing_error << gain_shift, kt)
         pending = (k + LOOP_DELAY, new_freq, new_dtheta, new_adj)
         updates.append({
             "step": k,
             "prompt": (prompt_i, prompt_q),
+            "symbol": (symbol_i, symbol_q),
             "error": error,
             "timing_error": timing_error,
             "freq": new_freq,
@@ -288,6 +323,9 @@
             freq_header = new_freq
             adj_header = new_adj
 
+        if k >= PREAMBLE and position == SYMBOL - 1:
+            symbols.append((saturate(symbol_i >> shift, 8), saturate(symbol_q >> shift, 8)))
+            symbol_i = symbol_q = 0
         prompt_i = prompt_q = 0
         early_i = early_q = 0
         late_i = late_q = 0
--- a/model/loop_levels.py
+++ b/model/loop_levels.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Share of detected bursts with a wrong symbol decision, by burst level, with the loop error scaling and without."""
+"""Share of detected bursts with a wrong symbol decision, by burst level, for the loops and for a locked despreader."""
 
 import argparse
 import math
@@ -15,18 +15,34 @@
 
 LEVELS = [6, 8, 10, 12, 15, 20, 30, 40, 60, 90, 120, 160]
 NSYM = 12
-CORRELATORS = 8
 NOISE = 12.0
 START = 200
 MAX_OFFSET = 40
+FREQ_RANGE = 240.0
 
 
-def burst(level, number, seed, fraction):
-    """One burst of +1-chip complex magnitude level, its decisions with release 4.1's loops and with release 4.0's."""
+def locked_decisions(stream, code, freq, phase, delay):
+    """Decisions of a despreader on the true carrier and the nearest whole-sample start."""
+    first = START + int(math.floor(delay + 0.5))
+    decisions = []
+    for symbol in range(NSYM):
+        begin = first + model.PREAMBLE + model.SYMBOL * symbol
+        index = np.arange(begin, begin + model.SYMBOL)
+        samples = stream[index, 0] + 1j * stream[index, 1]
+        carrier = np.exp(-1j * (2.0 * math.pi * freq * (START + index - first) / 65536.0 + phase))
+        chips = np.array([model.chip(code, k) for k in range(model.SYMBOL)])
+        value = np.sum(samples * carrier * chips)
+        decisions.append(model.hard_decision((value.real, value.imag)))
+    return decisions
+
+
+def burst(level, number, seed, fraction, correlators):
+    """One burst of +1-chip complex magnitude level: its gain shift, and whether the loops and a locked
+    despreader decide a symbol wrong."""
     rng = np.random.RandomState([seed, level, number])
     code = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
     symbols = [int(v) for v in rng.randint(0, 4, size=NSYM)]
-    freq = rng.uniform(-224.0, 224.0)
+    freq = rng.uniform(-FREQ_RANGE, FREQ_RANGE)
     phase = rng.uniform(0.0, 2.0 * math.pi)
     offset = int(rng.randint(-MAX_OFFSET, MAX_OFFSET + 1))
     delay = rng.uniform(0.0, 1.0) if fraction else 0.0
@@ -41,16 +57,14 @@
     # the burst starts offset samples after its marker
     config = model.make_config([code] * 8)
     window_start = START - offset - model.WINDOW_LEAD
-    found = model.pick(model.search_energies(stream, window_start, code, CORRELATORS), config["threshold"])
+    found = model.pick(model.search_energies(stream, window_start, code, correlators), config["threshold"])
     if not found["detected"]:
         return None
-    wrong = {}
-    for rule, scaled in (("scaled", True), ("unscaled", False)):
-        result = model.track(stream, window_start + found["phase"], code, NSYM, found["freq_seed"], found["tau_seed"],
-                             config["kp"], config["kf"], config["kt"], config["shift"], found["gain_shift"],
-                             level_scaled=scaled)
-        wrong[rule] = [model.hard_decision(s) for s in result["symbols"]] != symbols
-    return found["gain_shift"], found["peak"], wrong
+    result = model.track(stream, window_start + found["phase"], code, NSYM, found["freq_seed"], found["tau_seed"],
+                         config["kp"], config["kf"], config["kt"], config["shift"], found["gain_shift"])
+    loops = [model.hard_decision(s) for s in result["symbols"]] != symbols
+    locked = locked_decisions(stream, code, freq, phase, delay) != symbols
+    return found["gain_shift"], loops, locked
 
 
 def run(task):
@@ -61,35 +75,33 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--bursts", type=int, default=500, help="bursts a level")
     parser.add_argument("--levels", type=int, nargs="+", default=LEVELS, help="+1-chip complex magnitudes")
-    parser.add_argument("--seed", type=int, default=41)
+    parser.add_argument("--seed", type=int, default=42)
     parser.add_argument("--jobs", type=int, default=4)
+    parser.add_argument("--correlators", type=int, default=8)
     parser.add_argument("--whole", action="store_true", help="start on a whole sample, no fractional delay")
     args = parser.parse_args(argv)
 
-    tasks = [(level, number, args.seed, not args.whole) for level in args.levels for number in range(args.bursts)]
-    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
+    tasks = [(level, number, args.seed, not args.whole, args.correlators)
+             for level in args.levels for number in range(args.bursts)]
+    with multiprocessing.Pool(args.jobs) as pool:
         results = pool.map(run, tasks, chunksize=16)
 
     print(f"{args.bursts} bursts a level, noise {NOISE:g} per component, nsym {NSYM}, reset DETECT and LOOP, "
-          f"{'whole-sample' if args.whole else 'fractional'} start within {MAX_OFFSET} samples of the marker")
-    print(f"{'level':>5}  {'detected':>8}  {'Emax median':>11}  {'g':>5}  {'m x 2^g':>7}  "
-          f"{'wrong, scaled':>13}  {'wrong, 4.0':>12}")
+          f"C = {args.correlators}, {'whole-sample' if args.whole else 'fractional'} start within {MAX_OFFSET} "
+          f"samples of the marker")
+    print(f"{'level':>5}  {'detected':>8}  {'g':>5}  {'wrong, loops':>14}  {'wrong, locked':>14}")
     for level in args.levels:
         found = [result for task_level, result in results if task_level == level and result is not None]
         if not found:
             print(f"{level:>5}  {0:>8}")
             continue
         gains = [gain for gain, _, _ in found]
-        peaks = sorted(peak for _, peak, _ in found)
-        shares = {}
-        for rule in ("scaled", "unscaled"):
-            count = sum(wrong[rule] for _, _, wrong in found)
-            shares[rule] = f"{count} ({100.0 * count / len(found):.1f}%)"
         spread = f"{min(gains)}" if min(gains) == max(gains) else f"{min(gains)}..{max(gains)}"
-        scaled_level = f"{level << min(gains)}" if min(gains) == max(gains) else \
-            f"{level << min(gains)}..{level << max(gains)}"
-        print(f"{level:>5}  {len(found):>8}  {peaks[len(peaks) // 2]:>11}  {spread:>5}  {scaled_level:>7}  "
-              f"{shares['scaled']:>13}  {shares['unscaled']:>12}")
+        shares = []
+        for column in (1, 2):
+            count = sum(result[column] for result in found)
+            shares.append(f"{count} ({100.0 * count / len(found):.1f}%)")
+        print(f"{level:>5}  {len(found):>8}  {spread:>5}  {shares[0]:>14}  {shares[1]:>14}")
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -240,34 +240,63 @@
 
 
 def test_gain_shift_scales_the_loop_errors():
-    # The first update of each loop runs on the seeds alone, so its errors are the same for every g.
+    # The coarse step runs on the seeds alone, so the first partial sums are the same for every g.
     symbols = [1, 2]
     stream = burst_stream(symbols, 50.0, sigma=12.0)
     plain = model.track(stream, START, CODE, len(symbols), 48, 2048, 3, 7, 5, 7, 0)
     for gain in (0, 1, 3, 6):
         scaled = model.track(stream, START, CODE, len(symbols), 48, 2048, 3, 7, 5, 7, gain)
         first = scaled["updates"][0]
-        assert first["error"] == plain["updates"][0]["error"]
-        assert first["timing_error"] == plain["updates"][0]["timing_error"]
-        assert first["dtheta"] == (16 * first["error"] << gain) >> 3
-        assert first["freq"] == model.saturate(48 + ((16 * first["error"] << gain) >> (7 + 1)), 16)
+        assert first["prompt"] == plain["updates"][0]["prompt"]
+        assert first["error"] == 0 and first["freq"] == 48
+        assert first["dtheta"] == model.coarse_octant(*first["prompt"]) << 13
         assert first["tau"] == model.timing_update(2048, 0, first["timing_error"] << gain, 5)[0]
 
-        # the payload's loop is narrower: one more shift for the phase and four more for the frequency
-        payload = scaled["updates"][16]
-        previous = scaled["updates"][15]["freq"]
-        assert payload["step"] == model.PREAMBLE + 31
-        assert payload["dtheta"] == (16 * payload["error"] << gain) >> (3 + 1)
-        assert payload["freq"] == model.saturate(previous + ((16 * payload["error"] << gain) >> (7 + 4)), 16)
+        second = scaled["updates"][1]
+        assert second["dtheta"] == model.round_shift(16 * second["error"] << gain, 3)
+        assert second["freq"] == model.saturate(48 + model.round_shift(16 * second["error"] << gain, 7 + 1), 16)
+
+        # the payload's first symbol end: two more shifts for the phase and four more for the frequency
+        payload = scaled["updates"][19]
+        previous = scaled["updates"][18]["freq"]
+        assert payload["step"] == model.PREAMBLE + model.SYMBOL - 1
+        assert payload["error"] == model.carrier_error(*payload["symbol"], False)
+        assert payload["dtheta"] == model.round_shift(16 * payload["error"] << gain, 3 + 2)
+        assert payload["freq"] == model.saturate(previous + model.round_shift(16 * payload["error"] << gain, 7 + 4), 16)
 
 
-def test_release_4_0_loops():
-    # level_scaled=False is the plain arithmetic of releases up to 4.0
-    symbols = [3, 0]
+def test_payload_carrier_updates_at_symbol_ends():
+    symbols = [3, 0, 1, 2, 1]
     stream = burst_stream(symbols, -70.0, sigma=12.0)
-    old = model.track(stream, START, CODE, len(symbols), -64, 0, 2, 8, 4, 7, 5, level_scaled=False)
-    for update in old["updates"]:
-        assert update["dtheta"] == (16 * update["error"]) >> 2
+    result = model.track(stream, START, CODE, len(symbols), -64, 0, 2, 8, 4, 7, 2)
+    previous = result["updates"][15]["freq"]
+    for update in result["updates"][16:]:
+        if update["step"] % model.SYMBOL != model.SYMBOL - 1:
+            assert update["error"] == 0 and update["dtheta"] == 0 and update["freq"] == previous
+        previous = update["freq"]
+    ends = [update for update in result["updates"][16:] if update["step"] % model.SYMBOL == model.SYMBOL - 1]
+    assert len(ends) == len(symbols) and all(update["error"] != 0 for update in ends)
+    assert [model.loop_shifts(0, symbol) for symbol in range(5)] == [(4, 2), (5, 2), (5, 3), (6, 3), (6, 3)]
+    assert [model.loop_shifts(update, None) for update in (1, 3, 4, 7, 8, 15)] == \
+        [(1, 0), (1, 0), (2, 1), (2, 1), (3, 1), (3, 1)]
+
+
+def test_coarse_octant():
+    for octant in range(8):
+        for offset in (-21.0, 0.0, 21.0):
+            angle = math.radians(45.0 * octant + offset)
+            assert model.coarse_octant(round(1000 * math.cos(angle)), round(1000 * math.sin(angle))) == octant
+    # the bound between an axis and a diagonal is 13/32, about tan(22.1 degrees)
+    assert model.coarse_octant(320, 130) == 0
+    assert model.coarse_octant(320, 131) == 1
+    assert model.coarse_octant(-130, -320) == 6
+    assert model.coarse_octant(-131, -320) == 5
+
+
+def test_round_shift():
+    assert [model.round_shift(value, 2) for value in (-7, -6, -5, -3, -2, -1, 0, 1, 2, 5, 6)] == \
+        [-2, -1, -1, -1, 0, 0, 0, 0, 1, 1, 2]
+    assert model.round_shift(-5, 0) == -5
 
 
 def test_burst_beats_take_gain_shift_from_the_peak():
@@ -283,17 +312,17 @@
     assert beats[3][2] == result["freq_header"] & 0xFFFF
 
 
-@pytest.mark.parametrize("level, scaled_most, unscaled_least", [(15, 3, 12), (20, 0, 8), (120, 0, 0)])
-def test_weak_bursts_decide_right(level, scaled_most, unscaled_least):
-    # 40 bursts at reset DETECT and LOOP: weak ones mostly fail unscaled, and g = 0 leaves strong ones alone
-    found = [loop_levels.burst(level, number, seed=7, fraction=True) for number in range(40)]
+@pytest.mark.parametrize("level, loops_most", [(8, 3), (12, 0), (20, 0), (120, 0)])
+def test_weak_bursts_decide_right(level, loops_most):
+    # 40 bursts at reset DETECT and LOOP, each with a random fraction of a sample in its start. At level 8 the
+    # loops miss about 2% of bursts (release 4.1's about 30%), so a few may still fail there.
+    found = [loop_levels.burst(level, number, seed=7, fraction=True, correlators=8) for number in range(40)]
     found = [result for result in found if result is not None]
     assert len(found) == 40
-    wrong = {rule: sum(result[2][rule] for result in found) for rule in ("scaled", "unscaled")}
-    assert wrong["scaled"] <= scaled_most
-    assert wrong["unscaled"] >= unscaled_least
+    assert sum(loops for _, loops, _ in found) <= loops_most
+    assert not any(locked for _, _, locked in found)
     if level >= 120:
-        assert {result[0] for result in found} == {0}
+        assert {gain for gain, _, _ in found} == {0}
 
 
 def test_carrier_error():
