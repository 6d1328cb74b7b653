diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 import psd_model as m
 
 ROOT = pathlib.Path(__file__).resolve().parent.parent
-CASES = ROOT / "tests" / "cases"
+CASES = ROOT / "tests" / "cases" / "revb"
 FIRST_LINE = "// made by model/gen_cases.py, remake with: python3 model/gen_cases.py"
 
 # WORKLOAD SETTINGS
@@ -21,7 +21,6 @@
 GAIN = 12000
 ALPHA = 16384                   # 0.25
 DRIVE_SCALE = 0x1400            # 20.0
-CLIPPING_SCALE = 0x8000         # 128.0, from the last slot on
 NOISE_RMS = 3500
 TONE_AMPLITUDE = 4096
 TONE_BIN = 20
@@ -29,6 +28,14 @@
 MARKER_PAIRS = (0, 2)
 MASK64 = 2**64 - 1
 
+# CLAMP SETTINGS
+# The workload's loops played at 128.0. Slots are longer than the workload's, so that the abort falls
+# after the last loop has committed even at the loop limit, and model and engine agree on every table.
+CLAMP_SCALE = 0x8000            # 128.0
+CLAMP_PAIRS = 512 + 256 * 2 + 192
+CLAMP_SLOT_CYCLES = 144
+LOOP_LIMIT = 23000
+
 
 # PSEUDO-RANDOM SOURCE
 
@@ -48,11 +55,6 @@
         z = self.next()
         return sum((z >> (16 * i)) & 0xFFFF for i in range(4)) - 2 * 65536
 
-    def word(self):
-        # Payload words never take the escape value, whose meaning inside a packet is not specified.
-        value = self.next() & m.MASK32
-        return value if value != m.ESCAPE else 0
-
 
 # INPUT PROCESS
 
@@ -172,7 +174,6 @@
 
     pairs = input_pairs(PAIR_COUNT)
     slots = [m.sample_words([pair]) for pair in pairs]
-    slots[-1] = m.set_scale(CLIPPING_SCALE) + slots[-1]
     drive = []
     for slot, words in enumerate(slots, start=1):
         engine.feed_all(words)
@@ -185,63 +186,61 @@
         drive.append(engine.request())
 
     assert engine.loop_count == LOOPS and not engine.overrun and not engine.aborted
-    # The pair played right after the last slot was fetched before the scale changed.
+    assert engine.longest_clamp_run == 0, "the workload drive reaches the clamp"
     halves = [word for _, half in engine.halves for word in half]
-    changed = PAIR_COUNT - m.FRAME + 1 - m.HOP
-    expected = [0] * m.HOP
-    expected += [m.scale_pair(word, DRIVE_SCALE) for word in halves[:changed]]
-    expected += [m.scale_pair(word, CLIPPING_SCALE) for word in halves[changed:]]
-    expected += [0] * m.HOP
+    expected = [0] * m.HOP + [m.scale_pair(word, DRIVE_SCALE) for word in halves] + [0] * m.HOP
     assert drive == expected, "played drive differs from the committed halves"
 
     end = (m.readback(m.TABLE_SPECTRUM0, 0, 512) + m.readback(m.TABLE_SPECTRUM1, 0, 512)
            + m.readback(m.TABLE_FACTOR, 0, 512) + m.readback(m.TABLE_OUTPUT, 0, 512) + m.status())
     engine.feed_all(end)
     return {"in": setup, "pairs": sum(slots, []), "end": end, "responses": engine.responses,
-            "drive": drive, "halves": halves, "loops": LOOPS, "slot_cycles": SLOT_CYCLES}
+            "drive": drive, "halves": halves, "loops": LOOPS, "slot_cycles": SLOT_CYCLES,
+            "longest_clamp_run": engine.longest_clamp_run}
 
 
-def tables_case():
-    source = SplitMix64(0x7461_626C_6573)
+def clamp_case():
     engine = m.Engine()
-    words = []
-    starts = [3, 40, 130, 255, 256, 300, 385, 448, 500, 508]
-    for table, address in enumerate(starts):
-        words += m.load(table, address, [source.word() for _ in range(6)])
-    words += m.load(m.TABLE_REFERENCE, 510, [source.word() for _ in range(4)])   # wraps to 0 and 1
-    words += m.load(m.TABLE_FACTOR, 130, [])
-    words += m.load(m.TABLE_TRANSFORM, 42, [source.word() for _ in range(2)])    # overwrites two words
-
-    for table, address in enumerate(starts):
-        words += m.readback(table, address, 6)
-    words += m.readback(m.TABLE_REFERENCE, 510, 4)
-    words += m.readback(m.TABLE_OUTPUT, 0, 0)
-    engine.feed_all(words)
-    assert all(mask == m.MASK32 for _, mask in engine.responses), "readback of an unloaded word"
-    return {"in": words, "responses": engine.responses}
+    setup = []
+    for table, words in workload_tables().items():
+        setup += m.load(table, 0, words)
+    setup += m.set_gain(GAIN, ALPHA) + m.set_scale(CLAMP_SCALE) + m.start()
+    engine.feed_all(setup)
+
+    pairs = input_pairs(PAIR_COUNT)[:CLAMP_PAIRS]
+    slots = [m.sample_words([pair]) for pair in pairs]
+    drive = []
+    runs = []
+    frame_slot = None
+    abort_slot = None
+    for slot, words in enumerate(slots, start=1):
+        frames = len(engine.frames)
+        engine.feed_all(words)
+        if len(engine.frames) > frames:
+            frame_slot = slot
+        run = engine.clamp_run
+        value = engine.request()
+        clamped = engine.clamp_run == run + 1
+        if engine.clamp_aborts and abort_slot is None:
+            abort_slot = slot
+            clamped = True
+        elif run and not engine.clamp_run:
+            runs.append(run)
+        # The bench takes a channel at the limit for a clamped pair.
+        assert clamped == (m.CLAMP_LIMIT in map(abs, m.unpack_signed(value))), "unclamped pair at the limit"
+        if slot >= m.FRAME:
+            drive.append(value)
+    drive += [engine.request() for _ in range(16)]
 
+    assert engine.clamp_aborts == 1 and engine.aborted and not engine.overrun and engine.loop_count == 3
+    assert max(runs) == 3 and 1 in runs, "no shorter runs ahead of the abort"
+    assert (abort_slot - frame_slot) * CLAMP_SLOT_CYCLES > LOOP_LIMIT, "the abort may meet a running loop"
+    assert not any(drive[abort_slot - m.FRAME + 1:]), "drive after the abort"
 
-def link_case():
-    engine = m.Engine()
-    bad_pattern = m.header(m.OP_LOAD, m.TABLE_REFERENCE, 0, 2) ^ (1 << 27)
-    words = m.status()
-    words += [0x0001_FFFF, 0x7FFF_8001]
-    words += m.literal()
-    words += [0x1234_5678]
-    words += [m.ESCAPE, bad_pattern, 0x0000_0011, 0x0000_0022]
-    words += [m.ESCAPE, m.ESCAPE, 0x0000_0033]
-    words += [m.ESCAPE, m.header(m.OP_LOAD, 12, 0, 3), 0x0000_0044, m.ESCAPE, m.header(m.OP_LITERAL)]
-    words += [m.ESCAPE, m.header(m.OP_READBACK, 10, 0, 4)]
-    words += [m.ESCAPE, m.header(m.OP_LOAD, m.TABLE_REFERENCE, 0, 513), 0x0000_0055]
-    words += [0x8000_8001, 0x0000_8000, 0x8000_0000, 0xFFFF_FFFF]
-    words += m.literal()
-    words += m.readback(m.TABLE_RING, 0, 15)
-    words += m.status()
-    words += m.abort() + m.status()
-    words += m.start() + m.status()
-    engine.feed_all(words)
-    assert engine.wp == 15
-    return {"in": words, "responses": engine.responses}
+    end = m.readback(m.TABLE_FACTOR, 0, 512) + m.readback(m.TABLE_OUTPUT, 0, 512) + m.status()
+    engine.feed_all(end)
+    return {"in": setup, "pairs": sum(slots, []), "end": end, "responses": engine.responses,
+            "drive": drive, "loops": engine.loop_count, "slot_cycles": CLAMP_SLOT_CYCLES}
 
 
 # OUTPUT FILES
@@ -286,8 +285,7 @@
     folder.mkdir(parents=True, exist_ok=True)
     trace = [] if trace_folder else None
     write_case(folder, "workload", workload_case(trace))
-    write_case(folder, "tables", tables_case())
-    write_case(folder, "link", link_case())
+    write_case(folder, "clamp", clamp_case())
     if trace_folder:
         write_trace(trace_folder, trace)
 
@@ -308,12 +306,13 @@
     for name, peak, limit, clipped in rows:
         headroom = 20 * math.log10(limit / peak) if peak else float("inf")
         print(f"{name:12} {peak:12d} {limit:12d} {headroom:12.1f} {clipped:8d}")
+    print(f"longest run of drive pairs beyond {m.CLAMP_LIMIT}: {case['longest_clamp_run']}")
     m.ranges = None
 
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--check", action="store_true", help="compare tests/cases with a fresh run")
+    parser.add_argument("--check", action="store_true", help="compare tests/cases/revb with a fresh run")
     parser.add_argument("--out", type=pathlib.Path, default=CASES)
     parser.add_argument("--trace", type=pathlib.Path, help="also write per-loop intermediate tables here")
     parser.add_argument("--ranges", action="store_true", help="print peak values of the workload")
diff -ru a/model/psd_model.py b/model/psd_model.py
--- a/model/psd_model.py
+++ b/model/psd_model.py
@@ -33,6 +33,8 @@
 HOP = 256
 BINS = 256
 SCALE_RESET = 0x0100
+CLAMP_LIMIT = 28672             # seven eighths of full scale
+CLAMP_RUN = 4                   # clamped pairs in a row that raise the abort
 XORSHIFT_SEED = 0x2545_F491
 MASK32 = 0xFFFF_FFFF
 
@@ -463,6 +465,13 @@
     return pack(scale_sample(ch0, scale), scale_sample(ch1, scale))
 
 
+def clamp_pair(word):
+    """Played pair after the drive-limit clamp, and whether either channel was beyond the limit."""
+    channels = unpack_signed(word)
+    clamped = any(abs(x) > CLAMP_LIMIT for x in channels)
+    return pack(*(max(-CLAMP_LIMIT, min(CLAMP_LIMIT, x)) for x in channels)), clamped
+
+
 # PACKETS
 
 def header(opcode, table=0, address=0, count=0):
@@ -520,6 +529,8 @@
         self.halves = []
         self.frames = []
         self.trace = None
+        self.longest_clamp_run = 0
+        self.clamp_aborts = 0
         self.reset()
 
     def reset(self):
@@ -543,6 +554,7 @@
         self.port_index = 0
         self.port_zero = True
         self.prefetched = 0
+        self.clamp_run = 0
         self.decode = ("data",)
 
     # LINK DECODE
@@ -639,6 +651,7 @@
         self.pair_count = 0
         self.xorshift = XORSHIFT_SEED
         self.port_waiting = True
+        self.clamp_run = 0
 
     def abort(self):
         self.aborted = True
@@ -646,6 +659,7 @@
         self.tail_written = False
         self.committed = [False, False]
         self.port_waiting = True
+        self.clamp_run = 0
 
     # FRAMING
 
@@ -745,8 +759,15 @@
 
     def request(self):
         if not self.running or self.aborted or self.port_waiting:
+            self.clamp_run = 0
             return 0
-        value = self.prefetched
+        value, clamped = clamp_pair(self.prefetched)
+        self.clamp_run = self.clamp_run + 1 if clamped else 0
+        self.longest_clamp_run = max(self.longest_clamp_run, self.clamp_run)
+        if self.clamp_run == CLAMP_RUN:
+            self.clamp_aborts += 1
+            self.abort()
+            return value
         self.port_index += 1
         if self.port_index == 256:
             self.port_index = 0
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -179,6 +179,63 @@
     return wrong == 0, f"{wrong} of 4000 scaled pairs differ from round-half-up and clamp"
 
 
+def played_half(content, broken_clamp=None):
+    """Plays content as the second committed half 0 after START: the factor and g are 0, so the loop's
+    output is the transform tail, which is loaded with content. Returns the played pairs and the
+    request, counted from the first pair of content, at which the abort was seen."""
+    engine = m.Engine()
+    zeros = [0] * 512
+    tables = {m.TABLE_COEF: m.coef_table(), m.TABLE_SPECTRUM0: zeros, m.TABLE_SPECTRUM1: zeros,
+              m.TABLE_REFERENCE: zeros, m.TABLE_FACTOR: zeros, m.TABLE_INVERSE0: zeros, m.TABLE_INVERSE1: zeros}
+    for table, words in tables.items():
+        engine.feed_all(m.load(table, 0, words))
+    engine.feed_all(m.start())
+    engine.feed_all(random_pairs(512, 1000))
+    engine.feed_all(m.load(m.TABLE_TRANSFORM, 256, content))
+    engine.feed_all(random_pairs(256, 1000))
+    if broken_clamp:
+        m.clamp_pair, kept = broken_clamp, m.clamp_pair
+    try:
+        lead = [engine.request() for _ in range(512)]
+        played = []
+        aborted_at = None
+        for i in range(len(content) + 2):
+            played.append(engine.request())
+            if engine.aborted and aborted_at is None:
+                aborted_at = i
+    finally:
+        if broken_clamp:
+            m.clamp_pair = kept
+    assert not any(lead), "pairs before the loaded half"
+    return played, aborted_at
+
+
+def check_clamp(broken):
+    limit = m.CLAMP_LIMIT
+    edges = [(limit, 0), (limit + 1, 0), (-limit, 0), (-limit - 1, 0), (0, limit), (0, limit + 1),
+             (0, -limit), (0, -limit - 1), (32767, -32768), (100, -100)]
+    content = []
+    for ch0, ch1 in edges:
+        content += [m.pack(ch0, ch1), m.pack(5, -5)]
+    # three clamped in a row, an unclamped pair, then four in a row
+    content += [m.pack(30000, 0)] * 3 + [m.pack(limit, -limit)] + [m.pack(-30000, 0)] * 4
+    fourth = len(content) - 1
+    content += [m.pack(7, 7)] * (256 - len(content))
+
+    def wrong_clamp(word):
+        channels = m.unpack_signed(word)
+        return m.pack(*(max(-limit, min(limit, x)) for x in channels)), any(abs(x) >= limit for x in channels)
+
+    played, aborted_at = played_half(content, wrong_clamp if broken else None)
+    want = []
+    for word in content[:fourth + 1]:
+        want.append(m.pack(*(max(-limit, min(limit, x)) for x in m.unpack_signed(word))))
+    want += [0] * (len(played) - len(want))
+    wrong = sum(a != b for a, b in zip(played, want))
+    ok = wrong == 0 and aborted_at == fourth
+    return ok, f"{wrong} of {len(played)} played pairs differ, abort at pair {aborted_at} of the half (expected {fourth})"
+
+
 # DRIVE SYNTHESIS
 
 def synthesis_factor():
@@ -301,6 +358,7 @@
     ("factor", check_factor),
     ("correction", check_correction),
     ("drive scaling", check_scale),
+    ("drive-limit clamp", check_clamp),
     ("drive spectrum shape", check_drive_shape),
     ("taper", check_taper),
     ("half boundaries", check_boundaries),
