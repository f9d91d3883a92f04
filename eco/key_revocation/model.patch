diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py	2026-12-29 03:51:51.048671008 +0000
+++ b/model/engine.py	2026-12-29 04:06:28.575985461 +0000
@@ -168,6 +168,18 @@
         loads = [load for load in context.loads if load[0] != self.first_beats]
         context.loads = loads[-1:] + [(self.first_beats, keying)]
 
+    # Revoke registered now: the same boundary as a load, with no keying
+    # behind it, and both shares of the key and subkey erased.
+    def revoke(self, flow):
+        context = self.contexts[flow]
+        context.key_share0 = bytes(16)
+        context.key_share1 = bytes(16)
+        context.subkey_share0 = bytes(16)
+        context.subkey_share1 = bytes(16)
+        context.keyed = False
+        loads = [load for load in context.loads if load[0] != self.first_beats]
+        context.loads = loads[-1:] + [(self.first_beats, None)]
+
     def _keying(self, packet):
         # newest load whose boundary is not above the packet's sequence number
         for boundary, keying in reversed(self.contexts[packet.flow].loads):
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py	2026-12-29 03:51:51.046247191 +0000
+++ b/tests/model/test_model.py	2026-12-29 04:06:28.576735846 +0000
@@ -407,6 +407,42 @@
     check("sequence count modulo 512", sequence_wraps())
 
 
+def test_revoke():
+    generator = random.Random(29)
+    engine = Engine()
+    key = random_bytes(generator, 16)
+    iv = random_bytes(generator, 12)
+    engine.load_key(6, *split_key(generator, key))
+    engine.load_key(7, *split_key(generator, key))
+    engine.write_iv(6, iv_word_for(iv, 0))
+    engine.write_iv(7, iv_word_for(iv, 0))
+
+    # a packet open at the revoke keeps the key, the next one has none
+    first = packet_beats(6, False, b"ad", b"p" * 20)
+    out = engine.run(first[:1])
+    engine.revoke(6)
+    out += engine.run(first[1:])
+    check("packet before revoke uses old key",
+          egress_segment(out, SEGMENT_TAG) == gcm_encrypt(key, iv, b"p" * 20, b"ad")[1])
+    out = engine.run(packet_beats(6, False, b"", b"q"))
+    check("packet after revoke has no key", is_short(out, 6, STATUS_NO_KEY))
+    check("revoke clears flow-valid bit", not engine.flow_keyed(6))
+    check("revoke erases key and subkey shares",
+          engine.contexts[6].key_share0 == bytes(16) and engine.contexts[6].key_share1 == bytes(16)
+          and engine.subkey(6) == bytes(16) and engine.contexts[6].subkey_share1 == bytes(16))
+    check("packet after revoke uses no counter", engine.read_iv(6) == iv_word_for(iv, 0) + 1)
+    out = engine.run(packet_beats(7, False, b"", b"q"))
+    check("other flow keeps its key", statuses(out) == [STATUS_PASS] * 2)
+
+    # a flow with no key, and a load after the revoke
+    engine.revoke(8)
+    check("revoke of a flow with no key", not engine.flow_keyed(8))
+    engine.load_key(6, *split_key(generator, key))
+    out = engine.run(packet_beats(6, False, b"", b"r"))
+    check("key load after revoke", egress_segment(out, SEGMENT_TEXT)
+          == gcm_encrypt(key, iv_from(iv_word_for(iv, 0) + 1), b"r", b"")[0])
+
+
 def iv_from(word):
     return ((word >> 32) ^ (word & 0xFFFFFFFF)).to_bytes(12, "big")
 
@@ -488,6 +524,7 @@
     test_malformed()
     test_key_load_order()
     test_core_reset()
+    test_revoke()
     test_random_traffic()
     test_mask_vectors()
     print(f"{passed} passed, {failed} failed")
