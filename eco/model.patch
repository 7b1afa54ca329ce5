diff -ruN a/model/mti_model.py b/model/mti_model.py
--- a/model/mti_model.py
+++ b/model/mti_model.py
@@ -650,12 +650,57 @@
     """An outcome that depends on timing, which the functional model does not predict."""
 
 
+REGISTER_ID = 0x000
 REGISTER_CMD = 0x010
 REGISTER_CASCADE_EXIT = (0x020, 0x024)
+REGISTER_ERROR = 0x034
 REGISTER_ROUTE = (0x100, 0x180)
 
+# revision 2 of the register map
+ID_VALUE = 0x4D544902
+
 ERROR_CASCADE = 1 << 8
 ERROR_DROPPED = 1 << 9
+ERROR_LONG_WAIT = 1 << 11
+ERROR_BITS = 0xFFF
+LONG_WAIT_CYCLES = 64
+
+
+# LONG WAITS AND ERROR
+
+def blocked_flags(waiting):
+    """BLOCKED bit 6 (or 22) in each clk cycle, for a head that waits in the cycles marked True."""
+    count = 0
+    flags = []
+    for waits in waiting:
+        flags.append(count >= LONG_WAIT_CYCLES)
+        count = min(count + 1, LONG_WAIT_CYCLES) if waits else 0
+    return flags
+
+
+class ErrorRegister:
+    """ERROR from one clk cycle to the next.
+
+    A write clears the bits that it holds at 1, and an event in the cycle of
+    the write sets its bit all the same.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def cycle(self, events=0, write=None):
+        kept = self.value if write is None else self.value & ~write
+        self.value = (kept | events) & ERROR_BITS
+        return self.value
+
+    def reset(self):
+        self.value = 0
+
+
+def long_wait_events(waiting):
+    """ERROR_LONG_WAIT in each cycle in which either channel's BLOCKED bit 6 is 1."""
+    flags = [blocked_flags(channel) for channel in waiting]
+    return [ERROR_LONG_WAIT if any(cycle) else 0 for cycle in zip(*flags)]
 
 
 class Cluster:
@@ -695,7 +740,9 @@
         the end of the run (descriptors sent in one burst), and "none" lets
         each operation end before the next descriptor of that core loads.
         The slot an operation gets is not predicted, because it depends on
-        when the station sees desc_done.
+        when the station sees desc_done.  Nor is ERROR bit 11, which depends
+        on how long a head waits: long_wait_events and ErrorRegister give it
+        from the cycles in which each channel's head waits.
         """
         assert overlap in ("all", "none")
         passes = {}
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -241,5 +241,49 @@
         self.assertEqual(outcome.descriptors[0].verdict, model.Verdict.REFUSED_BY_STATION)
 
 
+class Registers(unittest.TestCase):
+
+    def test_identification(self):
+        self.assertEqual(model.ID_VALUE, 0x4D544902)
+        self.assertEqual(model.ID_VALUE & 0xFF, 2)
+
+    def test_wait_of_63_cycles(self):
+        waiting = [True] * 63 + [False] * 8
+        self.assertFalse(any(model.blocked_flags(waiting)))
+        error = model.ErrorRegister()
+        for events in model.long_wait_events([waiting, [False] * len(waiting)]):
+            error.cycle(events)
+        self.assertEqual(error.value, 0)
+
+    def test_wait_of_64_cycles(self):
+        waiting = [True] * 64 + [False] * 8
+        flags = model.blocked_flags(waiting)
+        self.assertEqual([cycle for cycle, flag in enumerate(flags) if flag], [64])
+        error = model.ErrorRegister()
+        values = [error.cycle(events) for events in model.long_wait_events([[False] * len(waiting), waiting])]
+        self.assertEqual(values[63], 0)
+        self.assertTrue(all(value == model.ERROR_LONG_WAIT for value in values[64:]))
+
+    def test_flag_holds_while_the_head_waits(self):
+        flags = model.blocked_flags([True] * 100)
+        self.assertFalse(any(flags[:64]))
+        self.assertTrue(all(flags[64:]))
+
+    def test_write_one_to_clear(self):
+        error = model.ErrorRegister()
+        error.cycle(model.ERROR_LONG_WAIT | model.ERROR_DROPPED)
+        self.assertEqual(error.cycle(write=0), model.ERROR_LONG_WAIT | model.ERROR_DROPPED)
+        self.assertEqual(error.cycle(write=model.ERROR_LONG_WAIT), model.ERROR_DROPPED)
+        error.cycle(model.ERROR_LONG_WAIT)
+        self.assertEqual(error.cycle(model.ERROR_LONG_WAIT, write=0xFFFFFFFF), model.ERROR_LONG_WAIT)
+        self.assertEqual(error.cycle(write=0xFFFFFFFF), 0)
+
+    def test_reset_clears(self):
+        error = model.ErrorRegister()
+        error.cycle(model.ERROR_LONG_WAIT)
+        error.reset()
+        self.assertEqual(error.value, 0)
+
+
 if __name__ == "__main__":
     unittest.main()
