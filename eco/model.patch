--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -167,9 +167,9 @@
     ]
 
     # The third overrun burst is held not ready after its header. With eight symbols tracking
-    # has read its last sample when the link fills, so the overrun is measured from that
-    # sample. The odd start puts it on an even sample, where the write count, which moves a
-    # word at a time, meets the limit exactly.
+    # has read its last sample when the link fills, so the burst needs nothing more from the
+    # ring and must outlast a stall of any length. The odd start puts that sample on an even
+    # count, where release 1.0's overrun point fell on a whole ring word.
     held = Burst(12001, int(rng.randint(8)), 8)
     overrun.append(held)
 
