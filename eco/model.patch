diff --git a/model/gully_model.py b/model/gully_model.py
index 89642d8..6939f18 100644
--- a/model/gully_model.py
+++ b/model/gully_model.py
@@ -18,11 +18,18 @@ def zero_matrix():
 # Demand accumulation
 
 class DemandCounters:
-    """One demand set of 16-bit saturating counters and the sticky SATURATED bit."""
+    """The collecting demand set of 16-bit saturating counters, with SATURATED
+    and FRAME_SATURATED.
+
+    A report taken in the frame-sync cycle belongs to the ending frame, so it
+    is given before freeze(). One taken in cycle 1 or later comes after it.
+    """
 
     def __init__(self):
         self.counts = zero_matrix()
         self.saturated = False
+        self.frame_flag = False
+        self.frame_saturated = False
 
     def report(self, src, dst, count):
         assert 0 <= src < SIZE and 0 <= dst < SIZE
@@ -31,14 +38,28 @@ class DemandCounters:
         if total >= COUNTER_MAX:
             total = COUNTER_MAX
             self.saturated = True
+            self.frame_flag = True
         self.counts[src][dst] = total
 
     def freeze(self):
-        """Return the counts and clear the set. SATURATED stays set."""
+        """Frame sync: return the counts and clear the set. SATURATED stays
+        set, and FRAME_SATURATED takes the in-frame flag, which starts again.
+
+        Every frame sync freezes a set, whether it is then decomposed,
+        abandoned by an overrun or skipped.
+        """
         frozen = self.counts
         self.counts = zero_matrix()
+        self.frame_saturated = self.frame_flag
+        self.frame_flag = False
         return frozen
 
+    def core_reset(self):
+        self.counts = zero_matrix()
+        self.saturated = False
+        self.frame_flag = False
+        self.frame_saturated = False
+
 
 def accumulate(reports, saturated=False):
     counters = DemandCounters()
diff --git a/model/test_model.py b/model/test_model.py
index b0acc10..cb1a21a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -85,6 +85,107 @@ def test_accumulation_of_exact_maximum_sets_flag():
     assert demand[0][0] == 65534 and not saturated
 
 
+def saturating_frame(counters):
+    counters.report(2, 3, 40000)
+    counters.report(2, 3, 40000)
+
+
+def test_frame_saturated_by_report_in_sync_cycle():
+    counters = gm.DemandCounters()
+    counters.report(1, 1, 100)
+    counters.report(2, 3, 40000)
+    counters.report(2, 3, 30000)
+    counters.freeze()
+    assert counters.frame_saturated and counters.saturated
+    counters.report(2, 3, 100)
+    counters.freeze()
+    assert not counters.frame_saturated and counters.saturated
+
+
+def test_frame_saturated_by_report_in_cycle_one():
+    counters = gm.DemandCounters()
+    counters.report(2, 3, 60000)
+    counters.freeze()
+    counters.report(2, 3, 65535)
+    assert not counters.frame_saturated and counters.saturated
+    counters.freeze()
+    assert counters.frame_saturated
+    counters.freeze()
+    assert not counters.frame_saturated
+
+
+def test_clean_frame_after_saturated_one_reads_zero():
+    counters = gm.DemandCounters()
+    saturating_frame(counters)
+    counters.freeze()
+    assert counters.frame_saturated
+    for i in range(SIZE):
+        counters.report(i, i, 60000)
+    counters.freeze()
+    assert not counters.frame_saturated and counters.saturated
+
+
+def test_frame_saturated_at_exact_maximum():
+    counters = gm.DemandCounters()
+    counters.report(15, 16, 65000)
+    counters.report(15, 16, 534)
+    counters.freeze()
+    assert not counters.frame_saturated and not counters.saturated
+    counters.report(15, 16, 65000)
+    counters.report(15, 16, 535)
+    counters.freeze()
+    assert counters.frame_saturated and counters.saturated
+    counters.report(15, 17, 65535)
+    counters.freeze()
+    assert counters.frame_saturated
+
+
+def test_frame_saturated_renewed_at_overrun():
+    # Overruns abandon the decomposition but still freeze the collecting set.
+    counters = gm.DemandCounters()
+    saturating_frame(counters)
+    counters.freeze()
+    counters.report(4, 4, 10)
+    counters.freeze()
+    assert not counters.frame_saturated
+    saturating_frame(counters)
+    counters.freeze()
+    assert counters.frame_saturated
+
+
+def test_frame_saturated_renewed_at_skipped_frame():
+    # A set frozen while its clear is still running took no reports.
+    counters = gm.DemandCounters()
+    saturating_frame(counters)
+    counters.freeze()
+    assert counters.frame_saturated
+    counters.freeze()
+    assert not counters.frame_saturated and counters.saturated
+
+
+def test_frame_saturated_before_first_set():
+    # Syncs before the first configuration set are skipped, and their sets
+    # still count.
+    counters = gm.DemandCounters()
+    counters.freeze()
+    assert not counters.frame_saturated
+    saturating_frame(counters)
+    counters.freeze()
+    assert counters.frame_saturated
+
+
+def test_core_reset_clears_frame_saturated_and_flag():
+    counters = gm.DemandCounters()
+    saturating_frame(counters)
+    counters.freeze()
+    saturating_frame(counters)
+    counters.core_reset()
+    assert not counters.frame_saturated and not counters.saturated
+    assert counters.counts == gm.zero_matrix()
+    counters.freeze()
+    assert not counters.frame_saturated
+
+
 # Register clamping
 
 @pytest.mark.parametrize("name, written, held", [
