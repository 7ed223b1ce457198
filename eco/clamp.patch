diff --git a/model/README.rst b/model/README.rst
index 9e5a52b..2802dd0 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -16,9 +16,10 @@ with NumPy. It follows the data path of the specification step by step: CIC
 decimation modulo 2^28 with registered integrators, the timing interpolator,
 the NCO and derotator, the matched filter, the differential branch metrics,
 add-compare-select with normalization, the register-exchange reliability
-update, exit values, survivor words, traceback, soft bits, the choice of the
-best hypothesis and the output beats. Burst framing (limit, cut and dropped bursts) is modelled
-on the accepted sample stream.
+update with the metric difference clamped at the ring's ceiling, exit
+values, survivor words, traceback, soft bits, the choice of the best
+hypothesis and the output beats. Burst framing (limit, cut and dropped
+bursts) is modelled on the accepted sample stream.
 
 The model reads its constants from the RTL packages, so that it follows the
 RTL: the reliability depth L from ``RELIABILITY_DEPTH`` in
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 25fca1c..27873d2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -52,8 +52,8 @@ class Case:
         self.gap = gap
 
 
-def config(doppler, timing, hypotheses, limit):
-    return model.Config(doppler, timing, hypotheses, limit)
+def config(doppler, timing, hypotheses, limit, ceiling=model.DEFAULT_CEILING):
+    return model.Config(doppler, timing, hypotheses, limit, ceiling)
 
 
 def spread(rng, hypotheses, limit, step=900):
@@ -152,6 +152,13 @@ def case_list():
              Plan(2, 35, cut=True, extra=0, hypothesis=2, noise=8000.0), Plan(2, 48, hypothesis=1, noise=8000.0),
              Plan(3, 33, cut=True, extra=14, hypothesis=7, noise=8000.0), Plan(3, 34, hypothesis=4, noise=8000.0)]
     cases.append(Case("hypotheses", 22, settings, plans))
+
+    # ceiling: the reset value first, then three clamps
+    settings = [config([-1300, 1700], [22, 45], 2, 48, ceiling) for ceiling in [15, 7, 2, 0]]
+    plans = []
+    for index in range(len(settings)):
+        plans += [Plan(index, 48, hypothesis=0, noise=8000.0), Plan(index, 48, hypothesis=1, noise=8000.0)]
+    cases.append(Case("ceiling", 23, settings, plans))
     return cases
 
 
@@ -198,6 +205,7 @@ def build(case, tables, depth):
         raise AssertionError("%s: framing found %d bursts" % (case.name, len(framed)))
     rows = []
     results = []
+    clamped = 0
     for (index, start, count, plan), (frame_start, received, symbols, dropped, cut) in zip(bursts, framed):
         if frame_start != start or cut != plan.cut:
             raise AssertionError("%s: framing mismatch at sample %d" % (case.name, start))
@@ -206,9 +214,21 @@ def build(case, tables, depth):
         if not dropped:
             si = np.array([s[1] for s in samples[start:start + count]], dtype=np.int64)
             sq = np.array([s[2] for s in samples[start:start + count]], dtype=np.int64)
-            result = model.search(si, sq, symbols, case.configs[index], tables, depth)
+            setting = case.configs[index]
+            result = model.search(si, sq, symbols, setting, tables, depth)
             expect.extend(result.beats)
             results.append((plan, symbols, result))
+
+            # a lowered ceiling must change some beat, or the clamp goes untested
+            if setting.ceiling != model.DEFAULT_CEILING:
+                unclamped = model.Config(setting.doppler, setting.timing, setting.hypotheses,
+                                         setting.burst_limit)
+                reference = model.search(si, sq, symbols, unclamped, tables, depth)
+                changed = sum(1 for a, b in zip(result.beats, reference.beats) if a != b)
+                if changed == 0:
+                    raise AssertionError("%s: ceiling %d changes no beat of the burst at sample %d"
+                                         % (case.name, setting.ceiling, start))
+                clamped += changed
         rows.append((index, start, count, expect_start, len(expect) - expect_start, flags))
 
     built = Built()
@@ -216,6 +236,7 @@ def build(case, tables, depth):
     built.rows = rows
     built.expect = expect
     built.results = results
+    built.clamped = clamped
     return built
 
 
@@ -233,7 +254,8 @@ def write_case(case, built, root):
     os.makedirs(folder, exist_ok=True)
     info = (len(built.rows) << 80) | (len(case.configs) << 64) | (len(built.samples) << 32) | len(built.expect)
     write_lines(os.path.join(folder, "info.hex"), ["%024x" % info])
-    write_lines(os.path.join(folder, "cfg.hex"), ["%047x" % c.chain() for c in case.configs])
+    digits = model.RING_LENGTH // 4
+    write_lines(os.path.join(folder, "cfg.hex"), ["%0*x" % (digits, c.chain()) for c in case.configs])
     lines = []
     for index, start, count, expect_start, expect_count, flags in built.rows:
         word = ((index << 88) | (start << 64) | (count << 48) | (expect_start << 24)
@@ -283,8 +305,9 @@ def main():
         cycles = estimate_cycles(case, built)
         total += cycles
         winners = " ".join(str(r.best_index) for _, _, r in built.results)
-        print("%-12s bursts %2d  samples %6d  beats %5d  cycles ~%6d  best %s"
-              % (case.name, len(built.rows), len(built.samples), len(built.expect), cycles, winners))
+        print("%-12s bursts %2d  samples %6d  beats %5d  cycles ~%6d  best %s  clamped %d"
+              % (case.name, len(built.rows), len(built.samples), len(built.expect), cycles, winners,
+                 built.clamped))
     print("total cycles ~%d" % total)
 
 
diff --git a/model/sova_model.py b/model/sova_model.py
index ec8ea0c..657b586 100644
--- a/model/sova_model.py
+++ b/model/sova_model.py
@@ -34,6 +34,8 @@ SCORE_LIMIT = 1 << 17
 HEADER_SCORE_SHIFT = 4
 HYPOTHESIS_COUNT = 8
 NOMINAL_AMPLITUDE = 8192
+RING_LENGTH = 192
+DEFAULT_CEILING = 15
 
 # Soft bit k of a burst decides transmitted bit k. The burst generator
 # places the Laurent main pulse of symbol k - 1 at the centre of matched
@@ -221,7 +223,11 @@ BRANCH_0 = NEXT_STATES
 BRANCH_1 = NEXT_STATES + 8
 
 
-def trellis(bm, depth):
+def clamp_limit(ceiling):
+    return ((ceiling & 15) << 2) | 3
+
+
+def trellis(bm, depth, ceiling=DEFAULT_CEILING):
     symbols = len(bm)
     metrics = np.zeros(STATE_COUNT, dtype=np.int64)
     hard = np.zeros((STATE_COUNT, depth), dtype=np.int64)
@@ -249,12 +255,13 @@ def trellis(bm, depth):
         if metrics.max() >= 1024:
             raise AssertionError("path metric out of range at step %d" % k)
 
-        # register exchange
+        # register exchange with the clamped delta
+        used = np.minimum(delta, clamp_limit(ceiling))
         p = np.where(dec, PREDECESSOR_1, PREDECESSOR_0)
         q = np.where(dec, PREDECESSOR_0, PREDECESSOR_1)
         shifted_hard = hard[p]
         differ = shifted_hard != hard[q]
-        shifted_rel = np.where(differ, np.minimum(rel[p], delta[:, None]), rel[p])
+        shifted_rel = np.where(differ, np.minimum(rel[p], used[:, None]), rel[p])
         best = int(np.argmin(metrics))
         exit_hard[k] = shifted_hard[best, depth - 1]
         exit_rel[k] = shifted_rel[best, depth - 1]
@@ -303,13 +310,15 @@ def trellis(bm, depth):
 # ----------------------------------------------------------------------
 
 class Config:
-    def __init__(self, doppler=None, timing=None, hypotheses=1, burst_limit=DEFAULT_LIMIT):
+    def __init__(self, doppler=None, timing=None, hypotheses=1, burst_limit=DEFAULT_LIMIT,
+                 ceiling=DEFAULT_CEILING):
         self.doppler = list(doppler or [0] * HYPOTHESIS_COUNT)
         self.timing = list(timing or [0] * HYPOTHESIS_COUNT)
         self.doppler += [0] * (HYPOTHESIS_COUNT - len(self.doppler))
         self.timing += [0] * (HYPOTHESIS_COUNT - len(self.timing))
         self.hypotheses = int(hypotheses)
         self.burst_limit = int(burst_limit)
+        self.ceiling = int(ceiling)
 
     def limit(self):
         return min(MAX_SYMBOLS, max(MIN_SYMBOLS, self.burst_limit))
@@ -321,13 +330,15 @@ class Config:
             value |= (self.timing[h] & 0x3F) << (22 * h + 16)
         value |= ((self.hypotheses - 1) & 7) << 176
         value |= (self.burst_limit & 0x1FF) << 179
+        value |= (self.ceiling & 0xF) << 188
         return value
 
     @staticmethod
     def from_chain(value):
         doppler = [int(to_signed((value >> (22 * h)) & 0xFFFF, 16)) for h in range(HYPOTHESIS_COUNT)]
         timing = [(value >> (22 * h + 16)) & 0x3F for h in range(HYPOTHESIS_COUNT)]
-        return Config(doppler, timing, ((value >> 176) & 7) + 1, (value >> 179) & 0x1FF)
+        return Config(doppler, timing, ((value >> 176) & 7) + 1, (value >> 179) & 0x1FF,
+                      (value >> 188) & 0xF)
 
 
 # ----------------------------------------------------------------------
@@ -344,7 +355,7 @@ def search(samples_i, samples_q, symbols, config, tables, depth):
     best_index = 0
     for h in range(config.hypotheses):
         front = front_end(decimated_i, decimated_q, symbols, config.timing[h], config.doppler[h], tables)
-        result = trellis(front.bm, depth)
+        result = trellis(front.bm, depth, config.ceiling)
         result.front = front
         burst.hypotheses.append(result)
         if h > 0 and result.score < burst.hypotheses[best_index].score:
diff --git a/model/test_model.py b/model/test_model.py
index ef65b85..0e0abd9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -164,14 +164,32 @@ def test_framing():
 
 
 def test_ring_image():
-    setting = model.Config([-1, 2, 3], [63, 1], 8, 511)
+    setting = model.Config([-1, 2, 3], [63, 1], 8, 511, 9)
     chain = setting.chain()
-    assert chain >> 179 == 511
+    assert chain >> model.RING_LENGTH == 0
+    assert chain >> 188 == 9
+    assert (chain >> 179) & 0x1FF == 511
     assert (chain >> 176) & 7 == 7
     assert chain & 0x3FFFFF == 0x3FFFFF
     back = model.Config.from_chain(chain)
     assert back.doppler[:3] == [-1, 2, 3] and back.timing[:2] == [63, 1]
     assert back.limit() == model.MAX_SYMBOLS
+    assert back.ceiling == 9
+    assert model.Config().chain() >> 188 == model.DEFAULT_CEILING
+
+
+def test_clamp():
+    rng = np.random.default_rng(307)
+    metrics = rng.integers(0, 128, (200, 16))
+    free = model.trellis(metrics, DEPTH)
+    assert model.trellis(metrics, DEPTH, model.DEFAULT_CEILING).soft.tolist() == free.soft.tolist()
+    for ceiling in [0, 5, 14]:
+        limit = 4 * ceiling + 3
+        result = model.trellis(metrics, DEPTH, ceiling)
+        magnitudes = np.abs(result.soft)
+        assert np.all((magnitudes <= limit) | (magnitudes == model.RELIABILITY_MAX))
+        assert result.decisions.tolist() == free.decisions.tolist()
+        assert np.any(magnitudes != np.abs(free.soft))
 
 
 def test_cases_current():
diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
index 757818b..495cb43 100644
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -15,7 +15,8 @@ module config_ring
   output logic [HYPOTHESIS_COUNT*DOPPLER_BITS-1:0] doppler,
   output logic [HYPOTHESIS_COUNT*TIMING_BITS-1:0]  timing,
   output logic [2:0]                               hypotheses,
-  output logic [SYMBOL_COUNT_BITS-1:0]             burst_limit
+  output logic [SYMBOL_COUNT_BITS-1:0]             burst_limit,
+  output logic [CEILING_BITS-1:0]                  ceiling
 );
 
   // ----------------------------------------------------------------------
@@ -24,9 +25,11 @@ module config_ring
 
   localparam int HYPOTHESES_LSB  = HYPOTHESIS_COUNT * HYPOTHESIS_BITS;
   localparam int BURST_LIMIT_LSB = HYPOTHESES_LSB + 3;
+  localparam int CEILING_LSB     = BURST_LIMIT_LSB + SYMBOL_COUNT_BITS;
 
   localparam logic [RING_LENGTH-1:0] RESET_IMAGE =
-    RING_LENGTH'(DEFAULT_SYMBOLS) << BURST_LIMIT_LSB;
+    (RING_LENGTH'(DEFAULT_SYMBOLS) << BURST_LIMIT_LSB)
+    | (RING_LENGTH'(DEFAULT_CEILING) << CEILING_LSB);
 
   logic [RING_LENGTH-1:0] chain;
   logic                   held_sync;
@@ -75,5 +78,6 @@ module config_ring
 
   assign hypotheses  = chain[HYPOTHESES_LSB +: 3];
   assign burst_limit = chain[BURST_LIMIT_LSB +: SYMBOL_COUNT_BITS];
+  assign ceiling     = chain[CEILING_LSB +: CEILING_BITS];
 
 endmodule
diff --git a/rtl/reliability_update.sv b/rtl/reliability_update.sv
index d2e9c36..3168d57 100644
--- a/rtl/reliability_update.sv
+++ b/rtl/reliability_update.sv
@@ -12,6 +12,7 @@ module reliability_update
   input  logic                                                   trellis_clk,
   input  logic [STATE_COUNT-1:0]                                 decision,
   input  logic [STATE_COUNT*RELIABILITY_BITS-1:0]                delta,
+  input  logic [CEILING_BITS-1:0]                                ceiling,
   input  logic [2:0]                                             best_state,
   input  logic [2:0]                                             tail_state,
   output logic [RELIABILITY_BITS-1:0]                            exit_reliability,
@@ -31,6 +32,14 @@ module reliability_update
   logic [STORED_COUNT-1:0]                       hard        [STATE_COUNT];
   logic [STORED_COUNT-1:0][RELIABILITY_BITS-1:0] reliability [STATE_COUNT];
   logic [RELIABILITY_BITS-1:0]                   exit_value  [STATE_COUNT];
+  logic [RELIABILITY_BITS-1:0]                   delta_limit;
+
+  // ==================================================================
+  // Metric difference clamp
+  // ==================================================================
+
+  // The reset ceiling of 15 clamps at 63, which no delta exceeds.
+  assign delta_limit = {ceiling, 2'b11};
 
   // ==================================================================
   // Row update
@@ -40,9 +49,11 @@ module reliability_update
     localparam int UPPER = (state >> 1) | 4;
     localparam int LOWER = state >> 1;
 
+    logic [RELIABILITY_BITS-1:0] registered_delta;
     logic [RELIABILITY_BITS-1:0] state_delta;
 
-    assign state_delta = delta[state*RELIABILITY_BITS +: RELIABILITY_BITS];
+    assign registered_delta = delta[state*RELIABILITY_BITS +: RELIABILITY_BITS];
+    assign state_delta      = (registered_delta > delta_limit) ? delta_limit : registered_delta;
 
     always_ff @(posedge trellis_clk) begin
       hard[state][0]        <= decision[state];
diff --git a/rtl/sova.sv b/rtl/sova.sv
index 7dfa243..d892687 100644
--- a/rtl/sova.sv
+++ b/rtl/sova.sv
@@ -62,6 +62,7 @@ module sova
   logic [HYPOTHESIS_COUNT*TIMING_BITS-1:0]  timing;
   logic [2:0]                               hypotheses;
   logic [SYMBOL_COUNT_BITS-1:0]             burst_limit;
+  logic [CEILING_BITS-1:0]                  ceiling;
   logic                                     hold_sync;
   logic                                     held;
 
@@ -75,7 +76,8 @@ module sova
     .doppler     (doppler),
     .timing      (timing),
     .hypotheses  (hypotheses),
-    .burst_limit (burst_limit)
+    .burst_limit (burst_limit),
+    .ceiling     (ceiling)
   );
 
   sync_2ff u_hold_sync (
@@ -376,6 +378,7 @@ module sova
     .trellis_clk      (trellis_clk),
     .decision         (decision),
     .delta            (delta),
+    .ceiling          (ceiling),
     .best_state       (best_state),
     .tail_state       (tail_state),
     .exit_reliability (exit_reliability),
diff --git a/rtl/sova_pkg.sv b/rtl/sova_pkg.sv
index a20c686..8635f5d 100644
--- a/rtl/sova_pkg.sv
+++ b/rtl/sova_pkg.sv
@@ -9,7 +9,7 @@ package sova_pkg;
   localparam int RELIABILITY_DEPTH = 28;
 
   // configuration ring
-  localparam int RING_LENGTH       = 188;
+  localparam int RING_LENGTH       = 192;
   localparam int HYPOTHESIS_COUNT  = 8;
   localparam int HYPOTHESIS_BITS   = 22;
   localparam int DOPPLER_BITS      = 16;
@@ -19,6 +19,8 @@ package sova_pkg;
   localparam int MAX_SYMBOLS       = 504;
   localparam int DEFAULT_SYMBOLS   = 256;
   localparam int GUARD_SYMBOLS     = 5;
+  localparam int CEILING_BITS      = 4;
+  localparam int DEFAULT_CEILING   = 15;
 
   // sample path
   localparam int SAMPLE_BITS       = 16;
diff --git a/tb/sova_tb.sv b/tb/sova_tb.sv
index 03aca7e..e0d09e1 100644
--- a/tb/sova_tb.sv
+++ b/tb/sova_tb.sv
@@ -11,7 +11,7 @@ module sova_tb;
   // Constants
   // ====================================================================
 
-  localparam int  RING_LENGTH        = 188;
+  localparam int  RING_LENGTH        = 192;
   localparam int  MAX_BURSTS         = 256;
   localparam int  MAX_CONFIGS        = 64;
   localparam int  MAX_SAMPLES        = 1 << 17;
@@ -36,7 +36,7 @@ module sova_tb;
   localparam real RING_PERIOD_NS     = 100.0;
   localparam real RING_PHASE_NS      = 3.331;
 
-  localparam logic [RING_LENGTH-1:0] RESET_IMAGE = {9'd256, 179'd0};
+  localparam logic [RING_LENGTH-1:0] RESET_IMAGE = {4'd15, 9'd256, 179'd0};
 
   // run kinds
   localparam int RUN_WORKLOAD    = 0;
@@ -51,6 +51,7 @@ module sova_tb;
   localparam int RUN_BOTH_RESETS = 9;
   localparam int RUN_RESET_SWEEP = 10;
   localparam int RUN_HYPOTHESES  = 11;
+  localparam int RUN_CEILING     = 12;
 
   // ring host states
   localparam int HOST_IDLE         = 0;
@@ -393,6 +394,8 @@ module sova_tb;
       run_kind      = RUN_HYPOTHESES;
       gap_percent   = 10;
       ready_percent = 70;
+    end else if (test_name == "ceiling") begin
+      run_kind = RUN_CEILING;
     end else begin
       stop_run($sformatf("no run is named %s", test_name));
     end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7a55838..2b7c83c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -34,7 +34,7 @@ File             Digits Content
 ================ ====== ====================================================
 ``info.hex``     24     one line: burst count, configuration count, sample
                         total, expected beat total
-``cfg.hex``      47     ring images ``chain[187:0]``, one a configuration
+``cfg.hex``      48     ring images ``chain[191:0]``, one a configuration
 ``bursts.hex``   24     one descriptor a burst, in arrival order
 ``samples.hex``  9      ``{first, i[15:0], q[15:0]}`` a sample
 ``expect.hex``   5      ``{last, data[15:0]}`` a beat, header first
@@ -108,6 +108,7 @@ both_resets     2     36    36 (three bursts)             both resets from a ran
 reset_sweep     1     32    32 (eight bursts)             core reset released in each cycle
 hypotheses      1-8   33-48 32c, 33, 37c, 40, 35c, 48,    H = 1, 2, 3 and 8, odd and even N,
                             33c, 34                       a tied score kept by the earlier
+ceiling         2     48    48 (eight bursts)             ceiling 15, 7, 2 and 0, two bursts each
 =============== ===== ===== ============================= ========================================
 
 The bursts are GMSK at a constant envelope of 8192, each matched in Doppler
@@ -118,6 +119,11 @@ hypothesis. In ``hypotheses`` the third configuration repeats one hypothesis,
 and the burst that matches it ends in a tie that the earlier hypothesis
 keeps.
 
+Every case but ``ceiling`` keeps the ceiling at its reset value 15, which
+clamps nothing. In ``ceiling`` the generator checks that each lowered
+ceiling changes at least one beat of each of its bursts. Its run is not
+among the twelve runs of the design's bench list and is started on its own.
+
 Bursts with ``cfg_index`` 0 in ``ring_nohold`` come before the shift and
 those with index 1 after it. Both images carry the same burst limit, but the
 limit field passes through other values during a shift, so the length of a
