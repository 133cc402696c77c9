--- a/model/merak_model.py
+++ b/model/merak_model.py
@@ -1,6 +1,7 @@
 """Bit-exact reference model of the Merak-Demod search, peak picker, tracking and decoder link."""
 
 import math
+from collections import namedtuple
 
 import numpy as np
 
@@ -329,6 +330,30 @@
     return beats
 
 
+# One clk_fe edge of fe_ingest as the start-event rule sees it: the start queue reads empty, a
+# descriptor is pending, the descriptor queue is full, and a start event is taken.
+FrontEdge = namedtuple("FrontEdge", "empty pending full take")
+
+
+def lost_takes(edges):
+    """Indices of the edges whose take leaves as lost because the event waited behind a full queue.
+
+    A start event is taken as lost if, at an edge after the last one at which the start queue read
+    empty and before its take, the start queue held an event while a descriptor was pending and the
+    descriptor queue was full. The queues themselves are not modelled: the trace gives their flags.
+    """
+    marked = False
+    lost = []
+    for index, edge in enumerate(edges):
+        if edge.take:
+            if edge.empty or edge.pending:
+                raise ValueError(f"edge {index}: a take needs an event in the start queue and no pending descriptor")
+            if marked:
+                lost.append(index)
+        marked = not edge.empty and (marked or (edge.pending and edge.full))
+    return lost
+
+
 def _header_beats(words, last):
     beats = [(1, False, word) for word in words]
     beats[-1] = (1, last, words[-1])
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -273,6 +273,79 @@
     assert len(empty) == 6 and empty[5][1] and empty[0][2] & model.DETECTED
 
 
+# start events behind a full descriptor queue
+
+# One letter per clk_fe edge: idle (.), a descriptor pending behind the full descriptor queue with
+# the start queue empty (p), an event waiting behind it (W), an event waiting while the pending
+# descriptor leaves (w), and a take (T).
+EDGE_LETTERS = {
+    ".": model.FrontEdge(empty=True, pending=False, full=False, take=False),
+    "p": model.FrontEdge(empty=True, pending=True, full=True, take=False),
+    "W": model.FrontEdge(empty=False, pending=True, full=True, take=False),
+    "w": model.FrontEdge(empty=False, pending=True, full=False, take=False),
+    "T": model.FrontEdge(empty=False, pending=False, full=False, take=True),
+}
+
+
+def front_edges(text):
+    return [EDGE_LETTERS[letter] for letter in text.replace(" ", "")]
+
+
+def takes(text):
+    return [index for index, edge in enumerate(front_edges(text)) if edge.take]
+
+
+def test_ordinary_takes_are_not_lost():
+    text = "..T.. ....T. .T...."
+    assert model.lost_takes(front_edges(text)) == []
+
+
+def test_full_descriptor_queue_alone_marks_nothing():
+    # The fifth descriptor waits behind the full queue for a long stall, but no event waits
+    text = "T" + "p" * 40 + "...T..T"
+    assert model.lost_takes(front_edges(text)) == []
+
+
+def test_event_behind_the_full_queue_is_lost():
+    # O2: the pending descriptor leaves when the stall ends and the waiting event is taken
+    text = "T ppp" + "W" * 30 + "w T ... T"
+    first, waited, after = takes(text)
+    assert model.lost_takes(front_edges(text)) == [waited]
+    assert first not in model.lost_takes(front_edges(text))
+    assert after not in model.lost_takes(front_edges(text))
+
+
+def test_every_waiting_event_is_lost():
+    text = "T pp" + "W" * 30 + "w T w T w T wT" + ".." + "T"
+    found = takes(text)
+    assert model.lost_takes(front_edges(text)) == found[1:5]
+
+
+def test_event_that_leaves_before_the_queue_fills_is_not_lost():
+    # An event that is taken while the descriptor queue still has room is not marked
+    text = "T ww T" + "p" * 10 + "W" * 5 + "w T"
+    found = takes(text)
+    assert model.lost_takes(front_edges(text)) == [found[2]]
+
+
+def test_emptied_start_queue_drops_the_mark():
+    # rst_ncr_n alone empties the start queue while the front end keeps its pending descriptor
+    text = "T p" + "W" * 20 + "p" * 5 + "..." + "T"
+    assert model.lost_takes(front_edges(text)) == []
+
+
+def test_event_joining_during_the_drain_is_lost():
+    # A known limit of the rule: an event that joins while marked events still drain is marked too,
+    # because the start queue never reads empty between them
+    text = "T p" + "W" * 20 + "w T" + "w" * 3 + "T"
+    assert model.lost_takes(front_edges(text)) == takes(text)[1:]
+
+
+def test_take_needs_an_event_and_no_pending_descriptor():
+    with pytest.raises(ValueError):
+        model.lost_takes([model.FrontEdge(empty=True, pending=False, full=False, take=True)])
+
+
 # generator
 
 def test_burst_cycles_match_the_plan():
