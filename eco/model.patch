--- a/model/fallow_fac_model.py
+++ b/model/fallow_fac_model.py
@@ -814,8 +814,19 @@
             elif memory in (8, 9):
                 self.check_readout_quiet("estimate read-back")
                 self.readback = self.equalizer.word(memory - 8, word)
+            elif memory < self.lanes:
+                raise TimingAmbiguity("read-back of a lane word past 63")
             else:
-                raise TimingAmbiguity("read-back of an unmapped memory")
+                # Release 1.1: a memory that does not exist never answers. readback_done
+                # stays low and READBACK_LO/HI keep what they held before the write took
+                # effect, which is known only once the older read-back has surely answered.
+                tracker = self.readback_tracker
+                if tracker is not None and tracker.low < READBACK_CYCLES:
+                    raise TimingAmbiguity("missing memory named while an older read-back may still answer")
+                if tracker is not None:
+                    self.trackers.remove(tracker)
+                self.readback_tracker = None
+                return
             if self.readback_tracker is not None:
                 self.trackers.remove(self.readback_tracker)
             self.readback_tracker = self.track()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -134,6 +134,38 @@
         state = model.lfsr_step(state)
 
 
+# READ-BACK (RELEASE 1.1)
+def test_readback_missing_memory():
+    block = model.FallowFac(lanes=3)
+    block.write(model.READBACK_SEL, 0x8003)
+    block.idle(model.READBACK_CYCLES)
+    assert block.read(model.STATUS) >> 10 & 1 == 1
+    low = block.read(model.READBACK_LO)
+    high = block.read(model.READBACK_HI)
+    # a lane number past NUM_LANES and two numbers above the equalizers
+    for memory in (3, 10, 15):
+        block.write(model.READBACK_SEL, memory << 12 | 7)
+        block.idle(model.READBACK_CYCLES)
+        assert block.read(model.STATUS) >> 10 & 1 == 0, memory
+        assert (block.read(model.READBACK_HI), block.read(model.READBACK_LO)) == (high, low), memory
+        assert block.read(model.READBACK_SEL) == memory << 12 | 7, memory
+    # the memory named last answers
+    block.write(model.READBACK_SEL, 0x9000)
+    block.idle(model.READBACK_CYCLES)
+    assert block.read(model.STATUS) >> 10 & 1 == 1
+
+
+def test_readback_missing_memory_behind_a_read_back():
+    # What the data registers keep depends on whether the older word came before the write.
+    block = model.FallowFac(lanes=3)
+    block.write(model.READBACK_SEL, 0x8003)
+    try:
+        block.write(model.READBACK_SEL, 0xF007)
+    except model.TimingAmbiguity:
+        return
+    raise AssertionError("a missing memory right behind a read-back is not ambiguous")
+
+
 if __name__ == "__main__":
     failed = 0
     for name, function in sorted(globals().items()):
