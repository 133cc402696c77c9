--- /dev/null
+++ b/model/loop_levels.py
@@ -0,0 +1,97 @@
+#!/usr/bin/env python3
+"""Share of detected bursts with a wrong symbol decision, by burst level, with the loop error scaling and without."""
+
+import argparse
+import math
+import multiprocessing
+import pathlib
+import sys
+
+import numpy as np
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
+import gen_cases  # noqa: E402
+import merak_model as model  # noqa: E402
+
+LEVELS = [6, 8, 10, 12, 15, 20, 30, 40, 60, 90, 120, 160]
+NSYM = 12
+CORRELATORS = 8
+NOISE = 12.0
+START = 200
+MAX_OFFSET = 40
+
+
+def burst(level, number, seed, fraction):
+    """One burst of +1-chip complex magnitude level, its decisions with release 4.1's loops and with release 4.0's."""
+    rng = np.random.RandomState([seed, level, number])
+    code = int(rng.randint(0, 1 << 32)) | int(rng.randint(0, 1 << 32)) << 32
+    symbols = [int(v) for v in rng.randint(0, 4, size=NSYM)]
+    freq = rng.uniform(-224.0, 224.0)
+    phase = rng.uniform(0.0, 2.0 * math.pi)
+    offset = int(rng.randint(-MAX_OFFSET, MAX_OFFSET + 1))
+    delay = rng.uniform(0.0, 1.0) if fraction else 0.0
+
+    length = START + model.PREAMBLE + model.SYMBOL * NSYM + 200
+    signal = rng.normal(0.0, NOISE, length) + 1j * rng.normal(0.0, NOISE, length)
+    waveform = gen_cases.burst_signal(code, symbols, freq, phase, START, delay=delay,
+                                      amplitude=level / math.sqrt(2.0))
+    signal[START:START + len(waveform)] += waveform
+    stream = gen_cases.quantize(signal)
+
+    # the burst starts offset samples after its marker
+    config = model.make_config([code] * 8)
+    window_start = START - offset - model.WINDOW_LEAD
+    found = model.pick(model.search_energies(stream, window_start, code, CORRELATORS), config["threshold"])
+    if not found["detected"]:
+        return None
+    wrong = {}
+    for rule, scaled in (("scaled", True), ("unscaled", False)):
+        result = model.track(stream, window_start + found["phase"], code, NSYM, found["freq_seed"], found["tau_seed"],
+                             config["kp"], config["kf"], config["kt"], config["shift"], found["gain_shift"],
+                             level_scaled=scaled)
+        wrong[rule] = [model.hard_decision(s) for s in result["symbols"]] != symbols
+    return found["gain_shift"], found["peak"], wrong
+
+
+def run(task):
+    return task[0], burst(*task)
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--bursts", type=int, default=500, help="bursts a level")
+    parser.add_argument("--levels", type=int, nargs="+", default=LEVELS, help="+1-chip complex magnitudes")
+    parser.add_argument("--seed", type=int, default=41)
+    parser.add_argument("--jobs", type=int, default=4)
+    parser.add_argument("--whole", action="store_true", help="start on a whole sample, no fractional delay")
+    args = parser.parse_args(argv)
+
+    tasks = [(level, number, args.seed, not args.whole) for level in args.levels for number in range(args.bursts)]
+    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
+        results = pool.map(run, tasks, chunksize=16)
+
+    print(f"{args.bursts} bursts a level, noise {NOISE:g} per component, nsym {NSYM}, reset DETECT and LOOP, "
+          f"{'whole-sample' if args.whole else 'fractional'} start within {MAX_OFFSET} samples of the marker")
+    print(f"{'level':>5}  {'detected':>8}  {'Emax median':>11}  {'g':>5}  {'m x 2^g':>7}  "
+          f"{'wrong, scaled':>13}  {'wrong, 4.0':>12}")
+    for level in args.levels:
+        found = [result for task_level, result in results if task_level == level and result is not None]
+        if not found:
+            print(f"{level:>5}  {0:>8}")
+            continue
+        gains = [gain for gain, _, _ in found]
+        peaks = sorted(peak for _, peak, _ in found)
+        shares = {}
+        for rule in ("scaled", "unscaled"):
+            count = sum(wrong[rule] for _, _, wrong in found)
+            shares[rule] = f"{count} ({100.0 * count / len(found):.1f}%)"
+        spread = f"{min(gains)}" if min(gains) == max(gains) else f"{min(gains)}..{max(gains)}"
+        scaled_level = f"{level << min(gains)}" if min(gains) == max(gains) else \
+            f"{level << min(gains)}..{level << max(gains)}"
+        print(f"{level:>5}  {len(found):>8}  {peaks[len(peaks) // 2]:>11}  {spread:>5}  {scaled_level:>7}  "
+              f"{shares['scaled']:>13}  {shares['unscaled']:>12}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/merak_model.py
+++ b/model/merak_model.py
@@ -18,6 +18,10 @@
 WINDOW_LEAD = 64
 ADJ_MIN = -16
 ADJ_MAX = 15
+GAIN_SHIFT_MAX = 6
+PREAMBLE_FREQ_EXTRA = 1
+PAYLOAD_PHASE_EXTRA = 1
+PAYLOAD_FREQ_EXTRA = 4
 
 BIN_INC = [32 * (2 * b - 7) for b in range(BINS)]
 
@@ -147,11 +151,17 @@
         "phase": peak_phase,
         "freq_seed": freq_seed,
         "tau_seed": tau_seed,
+        "gain_shift": loop_gain_shift(peak),
         "peak": peak,
         "mean": mean,
     }
 
 
+def loop_gain_shift(peak):
+    """Loop error scaling g = max(6 - (floor(log2(Emax)) >> 1), 0): 6 for Emax below 4, 0 from 4,096 up."""
+    return max(GAIN_SHIFT_MAX - ((max(peak, 1).bit_length() - 1) >> 1), 0)
+
+
 def carrier_error(partial_i, partial_q, preamble):
     if preamble:
         if partial_i >= 0:
@@ -178,8 +188,15 @@
     return tau, adj
 
 
-def track(stream, start, code, nsym, freq_seed, tau_seed, kp, kf, kt, shift):
-    """Carrier and chip-timing loops and payload despreading from the first preamble sample S0."""
+def track(stream, start, code, nsym, freq_seed, tau_seed, kp, kf, kt, shift, gain_shift, level_scaled=True):
+    """Carrier and chip-timing loops and payload despreading from the first preamble sample S0.
+
+    The loop errors are scaled by 2^gain_shift before their gains, so the loops see about the same
+    error at every burst level. The frequency gain takes PREAMBLE_FREQ_EXTRA more shift in the
+    preamble, and in the payload, where the loop only has to follow, the phase and frequency gains
+    take PAYLOAD_PHASE_EXTRA and PAYLOAD_FREQ_EXTRA more. level_scaled=False gives release 4.0's
+    loops (no scaling, no extra shifts), for comparisons only.
+    """
     steps = PREAMBLE + SYMBOL * nsym
     chips = [chip(code, k) for k in range(SYMBOL)]
 
@@ -245,10 +262,17 @@
 
         # loop update
         error = carrier_error(prompt_i, prompt_q, k < PREAMBLE)
-        new_freq = saturate(freq + ((16 * error) >> kf), 16)
-        new_dtheta = (16 * error) >> kp
+        if not level_scaled:
+            gain_shift = phase_extra = freq_extra = 0
+        elif k < PREAMBLE:
+            phase_extra, freq_extra = 0, PREAMBLE_FREQ_EXTRA
+        else:
+            phase_extra, freq_extra = PAYLOAD_PHASE_EXTRA, PAYLOAD_FREQ_EXTRA
+        scaled = (16 * error) << gain_shift
+        new_freq = saturate(freq + (scaled >> (kf + freq_extra)), 16)
+        new_dtheta = scaled >> (kp + phase_extra)
         timing_error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
-        tau, new_adj = timing_update(tau, adj, timing_error, kt)
+        tau, new_adj = timing_update(tau, adj, timing_error << gain_shift, kt)
         pending = (k + LOOP_DELAY, new_freq, new_dtheta, new_adj)
         updates.append({
             "step": k,
@@ -314,7 +338,7 @@
 
     result = track(stream, window_start + found["phase"], code_value, nsym,
                    found["freq_seed"], found["tau_seed"],
-                   config["kp"], config["kf"], config["kt"], config["shift"])
+                   config["kp"], config["kf"], config["kt"], config["shift"], found["gain_shift"])
     words = [
         first | DETECTED,
         0,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,6 +9,7 @@
 
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 import gen_cases  # noqa: E402
+import loop_levels  # noqa: E402
 import merak_model as model  # noqa: E402
 
 CODE = 0x9E3779B97F4A7C15
@@ -170,7 +171,7 @@
     found = model.pick(model.search_energies(stream, START - 64, CODE, 12), 64)
     assert found["freq_seed"] in (48, 80)
     result = model.track(stream, START - 64 + found["phase"], CODE, 0,
-                         found["freq_seed"], found["tau_seed"], 2, 8, 4, 7)
+                         found["freq_seed"], found["tau_seed"], 2, 8, 4, 7, found["gain_shift"])
     assert abs(result["freq_header"] - freq) < 16
     for update in result["updates"][-4:]:
         prompt_i, prompt_q = update["prompt"]
@@ -180,7 +181,7 @@
 def test_loop_update_lands_at_step_k_plus_8():
     symbols = [1, 3, 0]
     stream = burst_stream(symbols, -100.0)
-    result = model.track(stream, START, CODE, len(symbols), -80, 0, 2, 8, 4, 7)
+    result = model.track(stream, START, CODE, len(symbols), -80, 0, 2, 8, 4, 7, 0)
     trace = result["trace"]
     landing = {}
     for update in result["updates"]:
@@ -204,7 +205,7 @@
 def test_timing_loop_takes_back_a_late_start():
     symbols = [0, 1, 2, 3]
     stream = burst_stream(symbols, 10.0, sigma=4.0)
-    result = model.track(stream, START + 1, CODE, len(symbols), 10, 0, 2, 8, 0, 7)
+    result = model.track(stream, START + 1, CODE, len(symbols), 10, 0, 2, 8, 0, 7, 0)
     changes = [k for k in range(1, len(result["trace"])) if result["trace"][k][2] != result["trace"][k - 1][2]]
     assert changes and result["trace"][changes[0]][2] == -1
     assert all(k % 32 == 7 for k in changes)
@@ -216,7 +217,7 @@
     symbols = [0, 1, 2, 3]
     stream = burst_stream(symbols, -20.0, phase=0.0, sigma=0.0)
     found = model.pick(model.search_energies(stream, START - 64, CODE, 12), 64)
-    result = model.track(stream, START, CODE, len(symbols), found["freq_seed"], 0, 2, 8, 4, 3)
+    result = model.track(stream, START, CODE, len(symbols), found["freq_seed"], 0, 2, 8, 4, 3, found["gain_shift"])
     assert [model.hard_decision(s) for s in result["symbols"]] == symbols
     assert {max(abs(s_i), abs(s_q)) for s_i, s_q in result["symbols"]} <= {127, 128}
 
@@ -230,6 +231,71 @@
     assert model.timing_update(0, 0, -17, 4) == (-2, 0)
 
 
+def test_loop_gain_shift():
+    assert [model.loop_gain_shift(peak) for peak in (1, 3, 4, 15, 16, 255, 256, 4095, 4096, 65535)] == \
+        [6, 6, 5, 5, 4, 3, 2, 1, 0, 0]
+    energies = [1] * 1024
+    energies[300] = 700
+    assert model.pick(energies, 64)["gain_shift"] == 2
+
+
+def test_gain_shift_scales_the_loop_errors():
+    # The first update of each loop runs on the seeds alone, so its errors are the same for every g.
+    symbols = [1, 2]
+    stream = burst_stream(symbols, 50.0, sigma=12.0)
+    plain = model.track(stream, START, CODE, len(symbols), 48, 2048, 3, 7, 5, 7, 0)
+    for gain in (0, 1, 3, 6):
+        scaled = model.track(stream, START, CODE, len(symbols), 48, 2048, 3, 7, 5, 7, gain)
+        first = scaled["updates"][0]
+        assert first["error"] == plain["updates"][0]["error"]
+        assert first["timing_error"] == plain["updates"][0]["timing_error"]
+        assert first["dtheta"] == (16 * first["error"] << gain) >> 3
+        assert first["freq"] == model.saturate(48 + ((16 * first["error"] << gain) >> (7 + 1)), 16)
+        assert first["tau"] == model.timing_update(2048, 0, first["timing_error"] << gain, 5)[0]
+
+        # the payload's loop is narrower: one more shift for the phase and four more for the frequency
+        payload = scaled["updates"][16]
+        previous = scaled["updates"][15]["freq"]
+        assert payload["step"] == model.PREAMBLE + 31
+        assert payload["dtheta"] == (16 * payload["error"] << gain) >> (3 + 1)
+        assert payload["freq"] == model.saturate(previous + ((16 * payload["error"] << gain) >> (7 + 4)), 16)
+
+
+def test_release_4_0_loops():
+    # level_scaled=False is the plain arithmetic of releases up to 4.0
+    symbols = [3, 0]
+    stream = burst_stream(symbols, -70.0, sigma=12.0)
+    old = model.track(stream, START, CODE, len(symbols), -64, 0, 2, 8, 4, 7, 5, level_scaled=False)
+    for update in old["updates"]:
+        assert update["dtheta"] == (16 * update["error"]) >> 2
+
+
+def test_burst_beats_take_gain_shift_from_the_peak():
+    symbols = [0, 3, 1]
+    stream = burst_stream(symbols, -130.0, phase=1.1)
+    stream = np.clip(stream // 4, -128, 127)
+    found = model.pick(model.search_energies(stream, START - 2 - 64, CODE, 12), model.DEFAULT_DETECT & 0xFF)
+    assert found["detected"] and found["gain_shift"] == 2
+    result = model.track(stream, START - 2 - 64 + found["phase"], CODE, len(symbols), found["freq_seed"],
+                         found["tau_seed"], 2, 8, 4, 7, found["gain_shift"])
+    beats = model.burst_beats(stream, START - 2, 0, len(symbols), model.make_config([CODE] * 8), 12)
+    assert [data for _, _, data in beats[6:]] == [(i & 0xFF) << 8 | (q & 0xFF) for i, q in result["symbols"]]
+    assert beats[3][2] == result["freq_header"] & 0xFFFF
+
+
+@pytest.mark.parametrize("level, scaled_most, unscaled_least", [(15, 3, 12), (20, 0, 8), (120, 0, 0)])
+def test_weak_bursts_decide_right(level, scaled_most, unscaled_least):
+    # 40 bursts at reset DETECT and LOOP: weak ones mostly fail unscaled, and g = 0 leaves strong ones alone
+    found = [loop_levels.burst(level, number, seed=7, fraction=True) for number in range(40)]
+    found = [result for result in found if result is not None]
+    assert len(found) == 40
+    wrong = {rule: sum(result[2][rule] for result in found) for rule in ("scaled", "unscaled")}
+    assert wrong["scaled"] <= scaled_most
+    assert wrong["unscaled"] >= unscaled_least
+    if level >= 120:
+        assert {result[0] for result in found} == {0}
+
+
 def test_carrier_error():
     assert model.carrier_error(100, 7, True) == 7
     assert model.carrier_error(-100, 7, True) == 107
--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -10,6 +10,7 @@
   input  logic signed [15:0] freq_seed,
   input  logic [3:0]         kp,
   input  logic [3:0]         kf,
+  input  logic [2:0]         gain_shift,
   input  logic               update,
   input  logic               preamble,
   input  logic signed [14:0] prompt_i,
@@ -65,22 +66,43 @@
 
   assign error_next = preamble ? error_preamble : 16'(error_payload);
 
+  // error scaling, fixed per burst
+  logic [2:0] gain;
+  logic [4:0] phase_shift;
+  logic [4:0] freq_shift;
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      gain <= gain_shift;
+    end
+  end
+
+  // (16 e 2^g) >>> k is (e << 10) >>> (6 - g + k) for g up to 6, so one right shifter serves each gain. The
+  // frequency gain takes one more in the preamble, and the payload's narrower loop one more for the phase and four
+  // more for the frequency.
+  always_ff @(posedge clk) begin
+    if (update) begin
+      phase_shift <= 5'd6 - {2'b00, gain} + {1'b0, kp} + {4'd0, ~preamble};
+      freq_shift <= 5'd7 - {2'b00, gain} + {1'b0, kf} + {3'd0, ~preamble, ~preamble};
+    end
+  end
+
   // filter with power-of-two gains, one cycle
-  logic signed [19:0] error_x16;
-  logic signed [19:0] freq_gain;
+  logic signed [25:0] error_wide;
+  logic signed [25:0] freq_gain;
   logic [15:0]        phase_gain;
-  logic signed [20:0] freq_sum;
+  logic signed [26:0] freq_sum;
   logic signed [15:0] freq_next;
 
-  assign error_x16 = {error, 4'b0000};
-  assign freq_gain = error_x16 >>> kf;
-  assign phase_gain = 16'(error_x16 >>> kp);
-  assign freq_sum = 21'(freq) + 21'(freq_gain);
+  assign error_wide = {error, 10'b0};
+  assign freq_gain = error_wide >>> freq_shift;
+  assign phase_gain = 16'(error_wide >>> phase_shift);
+  assign freq_sum = 27'(freq) + 27'(freq_gain);
 
   always_comb begin
-    if (freq_sum > 21'sd32767) begin
+    if (freq_sum > 27'sd32767) begin
       freq_next = 16'sh7fff;
-    end else if (freq_sum < -21'sd32768) begin
+    end else if (freq_sum < -27'sd32768) begin
       freq_next = -16'sh8000;
     end else begin
       freq_next = freq_sum[15:0];
--- a/rtl/merak_demod.sv
+++ b/rtl/merak_demod.sv
@@ -587,6 +587,7 @@
   logic [6:0]  peak_phase;
   logic [15:0] freq_seed;
   logic [17:0] tau_seed;
+  logic [2:0]  gain_shift;
   logic        track_start;
   logic [12:0] track_start_addr;
   logic [16:0] track_start_count;
@@ -743,7 +744,8 @@
     .peak_bin     (peak_bin),
     .peak_phase   (peak_phase),
     .freq_seed    (freq_seed),
-    .tau_seed     (tau_seed)
+    .tau_seed     (tau_seed),
+    .gain_shift   (gain_shift)
   );
 
   // Tracking and decoder link
@@ -763,6 +765,7 @@
     .nsym          (track_nsym),
     .freq_seed     (freq_seed),
     .tau_seed      (tau_seed),
+    .gain_shift    (gain_shift),
     .kp            (track_kp),
     .kf            (track_kf),
     .kt            (track_kt),
--- a/rtl/peak_picker.sv
+++ b/rtl/peak_picker.sv
@@ -20,7 +20,8 @@
   output logic [2:0]  peak_bin,
   output logic [6:0]  peak_phase,
   output logic [15:0] freq_seed,
-  output logic [17:0] tau_seed
+  output logic [17:0] tau_seed,
+  output logic [2:0]  gain_shift
 );
 
   typedef enum logic [2:0] {
@@ -300,12 +301,27 @@
 
   assign bin_increment = 16'({peak_bin, 6'd0}) - 16'd224;
 
+  // Loop gain shift g = max(6 - (floor(log2(Emax)) >> 1), 0), from the highest nonzero bit pair
+  logic [2:0] peak_half_exponent;
+  logic [2:0] gain_next;
+
+  always_comb begin
+    peak_half_exponent = 3'd0;
+    for (int pair = 1; pair < 8; pair++) begin
+      if (peak_energy[2 * pair +: 2] != 2'b00) begin
+        peak_half_exponent = 3'(pair);
+      end
+    end
+    gain_next = (peak_half_exponent >= 3'd6) ? 3'd0 : 3'd6 - peak_half_exponent;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       returned <= '0;
       held_energy <= '0;
       freq_seed <= '0;
       tau_seed <= '0;
+      gain_shift <= '0;
       detected <= 1'b0;
     end else if (state == IDLE && start) begin
       returned <= '0;
@@ -335,6 +351,7 @@
       end
       if (state == DECIDE) begin
         detected <= {5'd0, peak_energy, 7'd0} > {product_high, product_low};
+        gain_shift <= gain_next;
       end
     end
   end
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -9,6 +9,7 @@
   /* verilator lint_on SYMRSVDWORD */
   input  logic signed [17:0] tau_seed,
   input  logic [3:0]         kt,
+  input  logic [2:0]         gain_shift,
   input  logic               update,
   input  logic signed [14:0] early_i,
   input  logic signed [14:0] early_q,
@@ -25,7 +26,7 @@
   output logic               adjusted
 );
 
-  localparam logic signed [18:0] ONE_SAMPLE = 19'sd4096;
+  localparam logic signed [23:0] ONE_SAMPLE = 24'sd4096;
 
   logic               level_valid;
   logic               error_valid;
@@ -33,7 +34,7 @@
   logic [15:0]        late_level;
   logic signed [16:0] error;
   logic signed [17:0] tau;
-  logic signed [18:0] total;
+  logic signed [23:0] total;
   logic               later;
   logic               earlier;
 
@@ -48,26 +49,37 @@
   assign late_magnitude_i = late_i[14] ? late_negated_i : late_i;
   assign late_magnitude_q = late_q[14] ? late_negated_q : late_q;
 
+  // (et 2^g) >>> kt is (et << 6) >>> (6 - g + kt), with the shift fixed per burst
+  logic [4:0] error_shift;
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      error_shift <= 5'd6 - {2'b00, gain_shift} + {1'b0, kt};
+    end
+  end
+
   // tau step and sample decision
-  logic signed [16:0] error_scaled;
-  logic signed [18:0] total_next;
+  logic signed [22:0] error_wide;
+  logic signed [22:0] error_scaled;
+  logic signed [23:0] total_next;
   logic               later_next;
   logic               earlier_next;
 
-  assign error_scaled = error >>> kt;
-  assign total_next = 19'(tau) + 19'(error_scaled);
+  assign error_wide = {error, 6'b0};
+  assign error_scaled = error_wide >>> error_shift;
+  assign total_next = 24'(tau) + 24'(error_scaled);
   assign later_next = total_next >= ONE_SAMPLE;
   assign earlier_next = total_next <= -ONE_SAMPLE;
 
   // saturate to 18 bits, then move by one sample
-  logic signed [18:0] tau_saturated;
+  logic signed [23:0] tau_saturated;
   logic signed [17:0] tau_moved;
 
   always_comb begin
-    if (total > 19'sd131071) begin
-      tau_saturated = 19'sd131071;
-    end else if (total < -19'sd131072) begin
-      tau_saturated = -19'sd131072;
+    if (total > 24'sd131071) begin
+      tau_saturated = 24'sd131071;
+    end else if (total < -24'sd131072) begin
+      tau_saturated = -24'sd131072;
     end else begin
       tau_saturated = total;
     end
--- a/rtl/tracking.sv
+++ b/rtl/tracking.sv
@@ -16,6 +16,7 @@
   input  logic [4:0]  nsym,
   input  logic [15:0] freq_seed,
   input  logic [17:0] tau_seed,
+  input  logic [2:0]  gain_shift,
   input  logic [3:0]  kp,
   input  logic [3:0]  kf,
   input  logic [3:0]  kt,
@@ -465,22 +466,23 @@
   assign update = sum_valid && sum_segment_last;
 
   carrier_loop u_carrier_loop (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .start     (start),
-    .abort     (abort),
-    .freq_seed (freq_seed),
-    .kp        (kp),
-    .kf        (kf),
-    .update    (update),
-    .preamble  (sum_preamble),
-    .prompt_i  (prompt_i),
-    .prompt_q  (prompt_q),
-    .negated_i (prompt_negated_i),
-    .negated_q (prompt_negated_q),
-    .freq      (freq),
-    .jump_step (jump_step),
-    .ready     (carrier_ready)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .start      (start),
+    .abort      (abort),
+    .freq_seed  (freq_seed),
+    .kp         (kp),
+    .kf         (kf),
+    .gain_shift (gain_shift),
+    .update     (update),
+    .preamble   (sum_preamble),
+    .prompt_i   (prompt_i),
+    .prompt_q   (prompt_q),
+    .negated_i  (prompt_negated_i),
+    .negated_q  (prompt_negated_q),
+    .freq       (freq),
+    .jump_step  (jump_step),
+    .ready      (carrier_ready)
   );
 
   timing_loop u_timing_loop (
@@ -490,6 +492,7 @@
     .abort           (abort),
     .tau_seed        (tau_seed),
     .kt              (kt),
+    .gain_shift      (gain_shift),
     .update          (update),
     .early_i         (early_i),
     .early_q         (early_q),
