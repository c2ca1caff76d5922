Release 1.3: OPTIONS.FULL_RANGE (address 0x06) in the reference model, tested at both settings
(model/ulc_model.py, model/test_ulc_model.py).  Applied after the release 1.1 patches.

--- a/model/ulc_model.py
+++ b/model/ulc_model.py
@@ -28,6 +28,7 @@
 REG_STATUS      = 0x03
 REG_SOS_EARLY   = 0x04
 REG_SOS_MISSING = 0x05
+REG_OPTIONS     = 0x06
 REG_GAIN0       = 0x08
 
 GAIN_RESET    = 0x000E_4000
@@ -106,9 +107,10 @@
     return max(-2048, min(2047, value))
 
 
-# Symmetric, so that the negation of every layer sample fits 16 bits
-def sat16(value):
-    return max(-32767, min(32767, value))
+# Symmetric, so that the negation of every layer sample fits 16 bits, unless
+# OPTIONS.FULL_RANGE asks for the two's-complement range
+def sat16(value, full_range=0):
+    return max(-32768 if full_range else -32767, min(32767, value))
 
 
 def round12(value):
@@ -123,11 +125,11 @@
     return (round12(value[0]), round12(value[1]))
 
 
-def apply_gain(total, gain, shift):
+def apply_gain(total, gain, shift, full_range=0):
     product = gain * total
     if shift == 0:
-        return sat16(product)
-    return sat16((product + (1 << (shift - 1))) >> shift)
+        return sat16(product, full_range)
+    return sat16((product + (1 << (shift - 1))) >> shift, full_range)
 
 
 # ----------------------------------------------------------------------------
@@ -258,12 +260,13 @@
     return totals
 
 
-def combine_subcarrier(samples, weights, gains):
+def combine_subcarrier(samples, weights, gains, full_range=0):
     """Layer outputs (I, Q) of one subcarrier; gains[l] = (G, S)."""
     outputs = []
     for layer, total in enumerate(four_way_sum(samples, weights)):
         gain, shift = gains[layer]
-        outputs.append((apply_gain(total[0], gain, shift), apply_gain(total[1], gain, shift)))
+        outputs.append((apply_gain(total[0], gain, shift, full_range),
+                        apply_gain(total[1], gain, shift, full_range)))
     return outputs
 
 
@@ -328,6 +331,7 @@
         self.slot = 0
         self.nprb = NPRB_RESET
         self.gains = [(GAIN_RESET & 0xFFFF, GAIN_RESET >> 16)] * LAYERS
+        self.full_range = 0
         self.sos_early = 0
         self.sos_missing = 0
         self.framed = False
@@ -367,6 +371,8 @@
             self.sos_missing = 0
         elif REG_GAIN0 <= address < REG_GAIN0 + LAYERS:
             self.gains[address - REG_GAIN0] = (data & 0xFFFF, (data >> 16) & 0x3F)
+        elif address == REG_OPTIONS:
+            self.full_range = data & 1
 
     def read_register(self, address):
         if address == REG_ID:
@@ -381,6 +387,8 @@
             return self.sos_early
         if address == REG_SOS_MISSING:
             return self.sos_missing
+        if address == REG_OPTIONS:
+            return self.full_range
         if REG_GAIN0 <= address < REG_GAIN0 + LAYERS:
             gain, shift = self.gains[address - REG_GAIN0]
             return gain | (shift << 16)
@@ -475,7 +483,7 @@
         weights = self.buffer[half]
         output = LayerOutput(
             sos=self.beat_sos,
-            layers=combine_subcarrier(samples, weights.weights, self.gains),
+            layers=combine_subcarrier(samples, weights.weights, self.gains, self.full_range),
             symbol_index=self.symbol_index,
             group=weights.group,
             group_index=self.group_index,
--- a/model/test_ulc_model.py
+++ b/model/test_ulc_model.py
@@ -36,7 +36,7 @@
 
 def expected_layers(model, samples, slot, group):
     weights = m.expand_group(model.store, slot, group)
-    return m.combine_subcarrier(samples, weights, model.gains)
+    return m.combine_subcarrier(samples, weights, model.gains, model.full_range)
 
 
 def framed_model(rng, nprb, groups, slot=0):
@@ -184,6 +184,13 @@
             (3, 100, 0, 300)]
     for gain, total, shift, result in rows:
         assert m.apply_gain(total, gain, shift) == result
+        assert m.apply_gain(total, gain, shift, 0) == result
+
+    # Full range
+    rows = [(16384, 40000, 14, 32767), (16384, -32767, 14, -32767), (16384, -32768, 14, -32768),
+            (16384, -40000, 14, -32768)]
+    for gain, total, shift, result in rows:
+        assert m.apply_gain(total, gain, shift, 1) == result
 
 
 def test_gain_shift_sixty_three():
@@ -192,6 +199,57 @@
     assert m.apply_gain(-1, 1, 63) == 0
 
 
+def test_sat16_full_range():
+    assert m.sat16(-32768, 1) == -32768
+    assert m.sat16(-32769, 1) == -32768
+    assert m.sat16(-(1 << 40), 1) == -32768
+    assert m.sat16(-32767, 1) == -32767
+    assert m.sat16(32767, 1) == 32767
+    assert m.sat16(32768, 1) == 32767
+    assert m.sat16(1 << 40, 1) == 32767
+    for value in range(-70000, 70000, 7):
+        if value <= -32768:
+            assert (m.sat16(value, 0), m.sat16(value, 1)) == (-32767, -32768)
+        else:
+            assert m.sat16(value, 1) == m.sat16(value, 0)
+
+
+def test_gain_full_range():
+    # Rounded to exactly -32768, the tie included, and below it
+    for total, gain, shift in ((-32768, 1, 0), (-1, 0xFFFF, 0), (-65536, 1, 1), (-65537, 1, 1),
+                               (-32768, 0x4000, 14), (-65537, 8192, 14), (-40000, 16384, 14),
+                               (-(1 << 33), 0xFFFF, 14), (-2147483649, 0xFFFF, 32)):
+        assert m.apply_gain(total, gain, shift, 0) == -32767
+        assert m.apply_gain(total, gain, shift, 1) == -32768
+
+    # Every other result as with the symmetric range
+    for total, gain, shift, result in ((-65535, 1, 1, -32767), (-65535, 8192, 14, -32767),
+                                       (-32767, 0x4000, 14, -32767), (40000, 16384, 14, 32767),
+                                       (-5, 8192, 14, -2), (12345, 0, 0, 0), (-(1 << 33), 0xFFFF, 63, 0),
+                                       (-2147483648, 0xFFFF, 32, -32767)):
+        assert m.apply_gain(total, gain, shift, 0) == result
+        assert m.apply_gain(total, gain, shift, 1) == result
+
+
+def test_workload_layer4_full_range():
+    # Layer 4 of subcarrier 1 in the bench's workload run: Q rounds to -43532
+    h_word = 0xF11223F4A0D8DE31CA0D3E9D7FF7FF7457FF9554AB953E8E
+    vp_word = 0x801B3B3E824EEC97E01D2D0D
+    beats = [0x8B8F7FFF9387E89939EC5154362FC089, 0xFB8980017FFF7728800157297AC38001,
+             0xC26BB8702C99E9418000370880000E30, 0xB34DC46BA154B43221EE495486364024,
+             0x8D507CF7C8AA8000DE7FF66A432566AC, 0x878E930D59F2DF2F7475E7E244DB0255,
+             0x3642096037B197D7275A5D1874BBB93A, 0x8E3B2447E8E5E954CEB713796C0CBC44]
+    samples = [sample for beat in beats for sample in m.unpack_beat(beat)]
+    horizontal = [[m.field24(h_word, h) for h in range(8)]] * m.LAYERS
+    vertical = [[m.field24(vp_word, 0), m.field24(vp_word, 1)]] * m.LAYERS
+    polar = [[m.field24(vp_word, 2), m.field24(vp_word, 3)]] * m.LAYERS
+    total = m.four_way_sum(samples, m.expand_weights(horizontal, vertical, polar))[4]
+    assert total == (-64555589, -95440953)
+    for full_range, word in ((0, 0x8001_8CFC), (1, 0x8000_8CFC)):
+        layer = tuple(m.apply_gain(part, 0x7791, 26, full_range) for part in total)
+        assert m.pack_layer(layer) == word
+
+
 # ----------------------------------------------------------------------------
 # Factor layout and expansion
 # ----------------------------------------------------------------------------
@@ -291,16 +349,17 @@
         x = np.array([complex(*s) for s in samples], dtype=object)
         w = np.array([[complex(*v) for v in row] for row in weights], dtype=object)
         direct = (x[:, None] * w).sum(axis=0)
-        outputs = m.combine_subcarrier(samples, weights, gains)
-        for layer in range(8):
-            gain, shift = gains[layer]
-            total = (int(direct[layer].real), int(direct[layer].imag))
-            assert m.four_way_sum(samples, weights)[layer] == total
-            for part in range(2):
-                scaled = gain * total[part]
-                if shift:
-                    scaled = (2 * scaled + (1 << shift)) // (1 << (shift + 1))
-                assert outputs[layer][part] == max(-32767, min(32767, scaled))
+        for full_range in (0, 1):
+            outputs = m.combine_subcarrier(samples, weights, gains, full_range)
+            for layer in range(8):
+                gain, shift = gains[layer]
+                total = (int(direct[layer].real), int(direct[layer].imag))
+                assert m.four_way_sum(samples, weights)[layer] == total
+                for part in range(2):
+                    scaled = gain * total[part]
+                    if shift:
+                        scaled = (2 * scaled + (1 << shift)) // (1 << (shift + 1))
+                    assert outputs[layer][part] == max(-32768 if full_range else -32767, min(32767, scaled))
 
 
 def test_lane_buffer_mapping():
@@ -549,15 +608,54 @@
     assert model.read_register(m.REG_NPRB) == 168
     model.write_register(m.REG_GAIN0 + 3, 0xFFFF_FFFF)
     assert model.read_register(m.REG_GAIN0 + 3) == 0x003F_FFFF
-    model.write_register(0x06, 5)
-    assert model.read_register(0x06) == 0
+
+    # OPTIONS holds FULL_RANGE in bit 0 alone, and the addresses after it stay unmapped
+    assert model.read_register(m.REG_OPTIONS) == 0
+    for value, result in ((0xFFFF_FFFF, 1), (0xFFFF_FFFE, 0), (5, 1)):
+        model.write_register(m.REG_OPTIONS, value)
+        assert model.read_register(m.REG_OPTIONS) == result
+    for address in (0x07, 0x10, 0x80, 0xFF):
+        model.write_register(address, 0xFFFF_FFFE)
+        assert model.read_register(address) == 0
+    assert model.read_register(m.REG_OPTIONS) == 1
+
+    # CTRL writes leave it
     model.write_register(m.REG_CTRL, 0xFF)
     assert model.read_register(m.REG_CTRL) == 3
+    model.write_register(m.REG_CTRL, 0xFFFF_FFFC)
+    assert model.read_register(m.REG_OPTIONS) == 1
     model.reset()
     assert model.read_register(m.REG_CTRL) == 0
+    assert model.read_register(m.REG_OPTIONS) == 0
     assert model.read_register(m.REG_GAIN0 + 3) == 0x000E_4000
 
 
+def test_full_range_outputs():
+    rng = random.Random(8)
+    model = framed_model(rng, 5, 2)
+
+    # G = 65535 and S = 0: every sum but zero saturates
+    for layer in range(m.LAYERS):
+        model.write_register(m.REG_GAIN0 + layer, 0xFFFF)
+    lowest = {0: set(), 1: set()}
+    for index in range(120):
+        # FULL_RANGE from subcarrier 20, then a slot change that keeps it
+        if index == 20:
+            model.write_register(m.REG_OPTIONS, 1)
+        if index == 50:
+            model.write_register(m.REG_CTRL, 3)
+            assert model.read_register(m.REG_OPTIONS) == 1
+        samples, output = run_subcarrier(model, rng, sos=index % 60 == 0)
+        full_range = int(index >= 20)
+        assert output.slot == int(index >= 60)
+        assert output.layers == expected_layers(model, samples, output.slot, output.group)
+        for layer in output.layers:
+            for value in layer:
+                if value < 0:
+                    lowest[full_range].add(value)
+    assert lowest == {0: {-32767}, 1: {-32768}}
+
+
 def test_vectors_current():
     for name, text in gen_vectors.generate().items():
         with open(os.path.join(CASES, name)) as handle:
