diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 import psd_model as m
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
-CASES = ROOT / "tests" / "cases" / "revb"
+CASES = ROOT / "tests" / "cases" / "revc1"
 FIRST_LINE = "// made by model/gen_cases.py, remake with: python3 model/gen_cases.py"
 
 # WORKLOAD SETTINGS
@@ -29,9 +29,12 @@
 MASK64 = 2**64 - 1
 
 # CLAMP SETTINGS
-# The workload's loops played at 128.0. Slots are longer than the workload's, so that the abort falls
-# after the last loop has committed even at the loop limit, and model and engine agree on every table.
-CLAMP_SCALE = 0x8000            # 128.0
+# The workload's loops played at 100.0, which takes the drive past three quarters of full scale but
+# never four pairs in a row past seven eighths, so that only the rev C1 limit raises the abort. Slots
+# are longer than the workload's, so that the abort falls after the last loop has committed even at the
+# loop limit, and model and engine agree on every table.
+CLAMP_SCALE = 0x6400            # 100.0
+REVC_LIMIT = 28672              # seven eighths of full scale
 CLAMP_PAIRS = 512 + 256 * 2 + 192
 CLAMP_SLOT_CYCLES = 144
 LOOP_LIMIT = 23000
@@ -213,11 +216,16 @@
     runs = []
     frame_slot = None
     abort_slot = None
+    revc_run = 0
     for slot, words in enumerate(slots, start=1):
         frames = len(engine.frames)
         engine.feed_all(words)
         if len(engine.frames) > frames:
             frame_slot = slot
+        if engine.running and not engine.aborted and not engine.port_waiting:
+            beyond = any(abs(x) > REVC_LIMIT for x in m.unpack_signed(engine.prefetched))
+            revc_run = revc_run + 1 if beyond else 0
+            assert revc_run < m.CLAMP_RUN, "the rev C limit would abort the clamp case"
         run = engine.clamp_run
         value = engine.request()
         clamped = engine.clamp_run == run + 1
@@ -312,7 +320,7 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--check", action="store_true", help="compare tests/cases/revb with a fresh run")
+    parser.add_argument("--check", action="store_true", help="compare tests/cases/revc1 with a fresh run")
     parser.add_argument("--out", type=pathlib.Path, default=CASES)
     parser.add_argument("--trace", type=pathlib.Path, help="also write per-loop intermediate tables here")
     parser.add_argument("--ranges", action="store_true", help="print peak values of the workload")
diff -ru a/model/psd_model.py b/model/psd_model.py
--- a/model/psd_model.py
+++ b/model/psd_model.py
@@ -33,12 +33,13 @@
 HOP = 256
 BINS = 256
 SCALE_RESET = 0x0100
-CLAMP_LIMIT = 28672             # seven eighths of full scale
+CLAMP_LIMIT = 24576             # three quarters of full scale
 CLAMP_RUN = 4                   # clamped pairs in a row that raise the abort
 XORSHIFT_SEED = 0x2545_F491
+METAL_REVISION = 1              # STATUS word 1 bits 15:12
 MASK32 = 0xFFFF_FFFF
 
-STATUS_MASK = (0xFFFF_00FF, 0x0000_0000)
+STATUS_MASK = (0xFFFF_FEFF, 0x0000_0000)
 
 # Reciprocal square root seeds for i = 16..63, half to even as Python round() does.
 SEED = tuple(round(2**14 / math.sqrt((i + 0.5) / 64)) for i in range(16, 64))
@@ -637,7 +638,7 @@
                 self.tail_written, self.committed[0], self.committed[1],
                 not self.port_waiting and self.port_half == 1]
         word = sum(int(bit) << i for i, bit in enumerate(bits))
-        return [word | ((self.loop_count & 0xFFFF) << 16), 0]
+        return [word | (METAL_REVISION << 12) | ((self.loop_count & 0xFFFF) << 16), 0]
 
     # CONTROL
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -236,6 +236,47 @@
     return ok, f"{wrong} of {len(played)} played pairs differ, abort at pair {aborted_at} of the half (expected {fourth})"
 
 
+def check_clamp_band(broken):
+    # Pairs between three quarters and seven eighths of full scale, which only the rev C1 limit clamps
+    limit = 24576
+    band = [(24577, 0), (-24577, 0), (0, 24577), (0, -24577), (28672, 0), (-28672, 0), (0, 28672),
+            (0, -28672), (26000, -100), (100, -27000)]
+    content = []
+    for ch0, ch1 in band:
+        content += [m.pack(ch0, ch1), m.pack(limit, -limit)]
+    content += [m.pack(25000, 0), m.pack(0, -28672), m.pack(-26500, 26500), m.pack(28000, 3)]
+    fourth = len(content) - 1
+    content += [m.pack(7, 7)] * (256 - len(content))
+
+    def seven_eighths(word):
+        channels = m.unpack_signed(word)
+        clamped = any(abs(x) > 28672 for x in channels)
+        return m.pack(*(max(-28672, min(28672, x)) for x in channels)), clamped
+
+    played, aborted_at = played_half(content, seven_eighths if broken else None)
+    want = [m.pack(*(max(-limit, min(limit, x)) for x in m.unpack_signed(word))) for word in content[:fourth + 1]]
+    want += [0] * (len(played) - len(want))
+    wrong = sum(a != b for a, b in zip(played, want))
+    ok = wrong == 0 and aborted_at == fourth
+    return ok, f"{wrong} of {len(played)} played pairs differ, abort at pair {aborted_at} of the half (expected {fourth})"
+
+
+def check_revision_code(broken):
+    engine = m.Engine()
+    kept = m.METAL_REVISION
+    if broken:
+        m.METAL_REVISION = 0
+    try:
+        engine.feed_all(m.status())
+    finally:
+        m.METAL_REVISION = kept
+    word, mask = engine.responses[1]
+    code = (word >> 12) & 0xF
+    reserved = (word >> 9) & 0x7
+    ok = code == 1 and reserved == 0 and (mask >> 9) & 0x7F == 0x7F
+    return ok, f"STATUS word 1 bits 15:12 hold {code}, bits 11:9 hold {reserved}, compared under {mask:08X}"
+
+
 # DRIVE SYNTHESIS
 
 def synthesis_factor():
@@ -359,6 +400,8 @@
     ("correction", check_correction),
     ("drive scaling", check_scale),
     ("drive-limit clamp", check_clamp),
+    ("clamp between the two limits", check_clamp_band),
+    ("metal revision code", check_revision_code),
     ("drive spectrum shape", check_drive_shape),
     ("taper", check_taper),
     ("half boundaries", check_boundaries),
