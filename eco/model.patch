diff --git a/model/gen_cases.py b/model/gen_cases.py
index cf4ac79..9183df8 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -41,6 +41,9 @@ LANE_COUNTS = (4, 8, 12, 16)
 slots = []
 modelled = {}
 
+# SAT_COUNT of each accepted data half, in the order the halves end
+half_clipped = []
+
 
 # shift rule
 
@@ -241,6 +244,9 @@ def write_case(name, writes, stream, expect, comment, second_writes=None):
     write_lines(os.path.join(folder, "expect.memh"), expect, 18, comment)
     write_lines(os.path.join(folder, "counts.memh"), [len(regs), len(stream), len(expect)], 8,
                 "lines in regs.memh, stream.memh, expect.memh")
+    assert len(expect) == len(half_clipped) * 4 * jd.SYMBOLS, (len(expect), len(half_clipped))
+    write_lines(os.path.join(folder, "sat.memh"), half_clipped, 3,
+                "SAT_COUNT after each data half, in the order the halves end (I and Q parts clipped by sat8)")
     irq, records = model_checks(stream, expect)
     write_lines(os.path.join(folder, "irq.memh"), [irq], 1,
                 "IRQ_STATUS after the case: HALF_DONE, FIELD_ERROR, SINGULAR in bits 0 to 2")
@@ -282,6 +288,7 @@ def slot_expect(carrier, soft, halves=(0, 1)):
     expect = []
     for half in halves:
         expect += expect_beats(carrier, half, soft[half])
+        half_clipped.append(trace["clipped"][half])
     return expect
 
 
@@ -820,6 +827,7 @@ def build(names):
     for name in names:
         slots.clear()
         modelled.clear()
+        half_clipped.clear()
         traces = CASE_BUILDERS[name]()
         traces = traces if isinstance(traces, list) else [traces]
         for line in summary(name, traces):
diff --git a/model/jd_model.py b/model/jd_model.py
index bbd1f0d..f38a8f3 100644
--- a/model/jd_model.py
+++ b/model/jd_model.py
@@ -63,6 +63,12 @@ def sat8(value):
     return sat(value, 8)
 
 
+def clipped_parts(value, shift):
+    """Parts whose rounded value lies outside the 8-bit range, so that sat8 changes them."""
+    rounded = rnd(value, shift)
+    return int(np.count_nonzero(sat8(rounded) != rounded))
+
+
 def shr(value, shift):
     if shift >= 1:
         return rnd(value, shift)
@@ -521,7 +527,7 @@ def run_slot(config, fields, correction="strong", tail_correction="plan", keep=F
     trace = {"shifts": (config.mf_shift, config.gram_shift, config.sol_shift, config.out_shift),
              "hc": hc, "omega": omega, "strong": strong, "tail": tail, "head": head, "b": b,
              "t0": t0, "t1": t1, "raw_t0": raw0, "estimate": est, "y0": [], "y": [], "z": [], "singular": 0,
-             "singular_inactive": 0, "singular_blocks": [], "x": [], "blocks": [],
+             "singular_inactive": 0, "singular_blocks": [], "x": [], "blocks": [], "clipped": [0, 0],
              "conj": negative_full_scale(q0, reference, (t0[0][upper], t0[1][upper]), t1)}
     for half in range(2):
         x = half_chips(half, fields, tail, head, saturation)
@@ -536,6 +542,7 @@ def run_slot(config, fields, correction="strong", tail_correction="plan", keep=F
             d = np.stack([d[0].reshape(count, CODES), d[1].reshape(count, CODES)], axis=-1)
             d_all[half, first:first + count] = d
             soft[half, first:first + count] = saturation("soft", rnd(d, config.out_shift), 8)
+            trace["clipped"][half] += clipped_parts(d, config.out_shift)
             trace["y0"].append(y0)
             trace["y"].append(y)
             column_active = np.tile(active, count)
diff --git a/model/selftest.py b/model/selftest.py
index a5a2098..85cfffe 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -12,7 +12,9 @@ import jd_model as jd
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = ("workload", "codes1", "codes16_km16", "km2", "offset_pos", "offset_neg", "fullscale",
          "zero", "tail", "malformed", "rewrite")
-WIDTHS = {"regs.memh": 12, "stream.memh": 34, "expect.memh": 18, "counts.memh": 8}
+WIDTHS = {"regs.memh": 12, "stream.memh": 34, "expect.memh": 18, "counts.memh": 8, "sat.memh": 3}
+BEATS_PER_HALF = 4 * jd.SYMBOLS
+HALF_PARTS = 2 * jd.CODES * jd.SYMBOLS
 
 failures = []
 counted = [0]
@@ -43,6 +45,10 @@ def operators():
     check("shr(3, -2)", jd.shr(3, -2), 12)
     check("shr(20000, -1)", jd.shr(20000, -1), 32767)
 
+    # 254 and -257 round to 127 and -128, which sat8 keeps
+    check("clipped_parts(out_shift 1)", jd.clipped_parts([255, 254, -256, -257, -258], 1), 2)
+    check("clipped_parts(out_shift 0)", jd.clipped_parts([127, 128, -128, -129], 0), 2)
+
 
 def tables():
     check("S[0], S[1], S[256], S[511], S[512]",
@@ -292,6 +298,14 @@ def formulas():
     check("soft of symbol 11, code 4", soft[half, first + 3, k],
           [jd.sat8(jd.rnd(value, config.out_shift)) for value in expected])
 
+    # SAT_COUNT of each half
+    clipped = [0, 0]
+    for h in range(2):
+        for value in trace["d"][h].ravel():
+            rounded = int(jd.rnd(int(value), config.out_shift))
+            clipped[h] += int(rounded < -128 or rounded > 127)
+    check("clipped parts of each half", trace["clipped"], clipped)
+
 
 def estimation_loops(config, field, trace):
     """Steps 3 to 6 of the midamble estimation for window 1, as plain loops over integers."""
@@ -359,6 +373,12 @@ def vectors():
             actual = [len(lines[name]) for name in ("regs.memh", "stream.memh", "expect.memh")]
             if counts != actual:
                 failures.append(f"{case}: counts {counts} but files have {actual} lines")
+            halves = len(lines["expect.memh"]) // BEATS_PER_HALF
+            if len(lines["sat.memh"]) != halves:
+                failures.append(f"{case}: sat.memh has {len(lines['sat.memh'])} lines for {halves} halves")
+            high = [row for row in lines["sat.memh"] if int(row, 16) > HALF_PARTS]
+            if high:
+                failures.append(f"{case}/sat.memh: count {high[0]} above {HALF_PARTS}")
 
 
 def inject(fault):
