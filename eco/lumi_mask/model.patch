Luminosity partition mask, reference model and top cases

--- a/model/make_top_cases.py
+++ b/model/make_top_cases.py
@@ -15,7 +15,7 @@
 from pcc_partition_model import (  # noqa: E402
     ORBIT_CROSSINGS, CROSSING_CYCLES, MODULE_BASE, MODULE_END, SLOT_HITS, STATUS_DONE,
     STATUS_ERROR, STATUS_BUSY, WORD_MASK, module_of)
-from pcc_top_model import PARTITIONS, Pins, TopModel  # noqa: E402
+from pcc_top_model import HEADER_CYCLES, PARTITIONS, Pins, TopModel  # noqa: E402
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases" / "top"
@@ -24,7 +24,7 @@
 # Event codes and values, the same as in tb/pcc_top_tb_pkg.sv
 OP_TRAFFIC, OP_BC0, OP_OC0, OP_HIT, OP_CORE_RESET, OP_RING_RESET, OP_RING = range(1, 8)
 OP_CHECK, OP_CARE, OP_BURST, OP_PACKET, OP_BIN, OP_LUMI, OP_WINDOW = range(8, 15)
-OP_SAME_START, OP_EPOCH, OP_TIMEOUT, OP_SWEEP, OP_END, OP_HELD, OP_LIMIT = range(15, 22)
+OP_SAME_START, OP_EPOCH, OP_TIMEOUT, OP_SWEEP, OP_END, OP_HELD, OP_LIMIT, OP_MASK = range(15, 23)
 MODE_IDLE, MODE_STREAM, MODE_RANDOM, MODE_PAIRS = range(4)
 STATUS_DONE_OR_ERROR = 0x4
 STATUS_DONE_OR_BUSY = 0x5
@@ -38,10 +38,14 @@
 RING_LOOKBACK = 100
 BIN_SAMPLE = 997
 TRUNCATION_PAIRS = 2400
-RING_REGISTERS = {(0, 0x0001), (0, 0x0002), (0, 0x0003)}
+RING_REGISTERS = {(0, 0x0001), (0, 0x0002), (0, 0x0003), (0, 0x0007)}
 TOP_SCRATCH = 0x5C0A0000
 PARTITION3_SCRATCH = 0x5C033333
 PARTITION5_SCRATCH = 0x5C055555
+LUMI_MASK = 0x0007
+MASK_SETTLE = 600
+MASK_SEGMENT = 2200
+MASK_TEST_CYCLES = 8000
 
 
 def mix32(value):
@@ -178,6 +182,11 @@
         self.add(fall, OP_RING_RESET, a=0)
         self.add(fall + length, OP_RING_RESET, a=1)
 
+    def mask(self, cycle, value):
+        # The write lands somewhere in the ring transfer, so compare no output until it has
+        self.ring(cycle, 0, LUMI_MASK, write=True, data=value)
+        self.care_off.append((cycle, cycle + MASK_SETTLE))
+
 
 def combine(statuses):
     kinds = set(statuses)
@@ -274,7 +283,7 @@
             bins_seen += 1
             if bins_seen % BIN_SAMPLE == 0:
                 lines.append(event_line(cycle, OP_BIN, b=outputs.ro_data))
-        if epoch.lumi_records and outputs.lumi_valid:
+        if epoch.lumi_records and care and outputs.lumi_valid:
             lines.append(event_line(cycle, OP_LUMI, b=(outputs.lumi_truncated << 21)
                                     | (outputs.lumi_clusters << 12) | outputs.lumi_bx))
 
@@ -753,8 +762,83 @@
     return [epoch]
 
 
+def run_lumi_mask():
+    # Reset value, read-back and status before the timebase starts
+    first = Epoch("mask registers", 10 ** 7)
+    first.lumi_records = True
+    cycle = 300
+    for write, data in ((False, 0), (True, 0xFFFFFF5A), (False, 0), (True, 0), (False, 0)):
+        first.ring(cycle, 0, LUMI_MASK, write, data)
+        cycle += RING_SPACING
+    first.ring(cycle, 0, LUMI_MASK + 1)
+    first.ring(cycle + RING_SPACING, 0, LUMI_MASK + 1, write=True, data=1)
+    t0 = cycle + RING_SPACING + RING_BOUND
+
+    # Random load with partition 5 truncating, all of it masked until 0xA5 lets partitions 0, 2, 5 and 7 in
+    first.traffic(1, "all", Traffic(MODE_RANDOM, seed=0x8000, module_mask=3, rowcol_mask=3, lag=15,
+                                    valid_level=14))
+    first.traffic(1, [5], Traffic(MODE_PAIRS, seed=0x8100, module_mask=15, rowcol_mask=15, lag=4))
+    first.add(t0, OP_BC0)
+    first.mask(phase0(t0, 100), 0xA5)
+    first.ring(phase0(t0, 100) + RING_SPACING, 0, LUMI_MASK)
+
+    # A core reset under load brings back 0xFF
+    fall = phase0(t0, 200) + 7
+    first.core_reset(fall)
+    rise = fall + RESET_CYCLES
+    first.add(rise + 4, OP_BC0)
+    first.ring(rise + 200, 0, LUMI_MASK)
+    first.end = deadline(rise + 4, 100)
+
+    # One partition at a time in 1-orbit nibbles, first with the even partitions truncating, then the odd ones
+    second = Epoch("mask bits", 10 ** 7)
+    second.lumi_records = True
+    t0 = prologue(second, nibble_orbits_m1=0)
+    even, odd = [0, 2, 4, 6], [1, 3, 5, 7]
+    pairs = Traffic(MODE_PAIRS, seed=0x8200, module_mask=15, rowcol_mask=15, lag=4)
+    stream = Traffic(MODE_STREAM, seed=0x8300, module_mask=15, rowcol_mask=15, lag=5)
+    second.traffic(1, even, pairs)
+    second.traffic(1, odd, stream)
+    second.add(t0, OP_BC0)
+    cycle = phase0(t0, 40)
+    for truncating, steady in ((even, odd), (odd, even)):
+        second.traffic(cycle, truncating, pairs)
+        second.traffic(cycle, steady, stream)
+        cycle += MASK_SEGMENT
+        for partition in range(PARTITIONS):
+            second.mask(cycle, 1 << partition)
+            cycle += MASK_SEGMENT
+    second.mask(cycle, 0xFF)
+    second.ring(cycle + RING_SPACING, 0, LUMI_MASK)
+
+    # Every partition truncates through nibble 1, whose flag 3 must stay 0 with every count masked
+    second.traffic(phase0(t0, 3400), "all", pairs)
+    second.mask(phase0(t0, 3450), 0x00)
+    second.end = deadline(t0, 0, orbit=2) + HEADER_CYCLES + 200
+
+    # Writes timed by the bench against the reports, in two timebase starts of opposite parity. The mask is
+    # left off 0xFF before the core reset, and the read after it must give 0xFF.
+    third = Epoch("mask timing", 10 ** 7)
+    t0 = 400
+    third.traffic(1, "all", Traffic(MODE_STREAM, seed=0x8400, module_mask=0, rowcol_mask=0, lag=5))
+    third.add(t0, OP_BC0)
+    third.add(phase0(t0, 40), OP_MASK)
+    fall = phase0(t0, 40) + MASK_TEST_CYCLES
+    third.core_reset(fall)
+    rise = fall + RESET_CYCLES
+    third.ring(rise + 200, 0, LUMI_MASK)
+    t1 = rise + 4
+    t1 += 1 - (t1 - t0) % 2
+    third.add(t1, OP_BC0)
+    third.add(phase0(t1, 40), OP_MASK)
+    third.end = phase0(t1, 40) + MASK_TEST_CYCLES
+    third.care_off.append((1, third.end + 1))
+    return [first, second, third]
+
+
 RUNS = {"workload": run_workload, "timebase": run_timebase, "nibble": run_nibble, "lumi": run_lumi,
-        "ring": run_ring, "resets": run_resets, "latency": run_latency, "busy": run_busy}
+        "ring": run_ring, "resets": run_resets, "latency": run_latency, "busy": run_busy,
+        "lumi_mask": run_lumi_mask}
 
 
 def main():
--- a/model/pcc_top_model.py
+++ b/model/pcc_top_model.py
@@ -19,13 +19,15 @@
 PARTITION_RESET_CYCLES = 3
 TOP_ID = 0x50434300
 NIBBLE_ORBITS_M1_RESET = 4095
+LUMI_MASK_RESET = 0xFF
+MASK_LEAD_CYCLES = 2
 HEADER_CYCLES = 41
 BIN_CYCLES = 42
 CRC_CYCLES = 50
 LUMI_CYCLES = 40
 PACKET_BINS = ORBIT_CROSSINGS * PARTITIONS
 
-TOP_WRITABLE = {0x0001: WORD_MASK, 0x0002: 0xFF, 0x0003: 0xFFF}
+TOP_WRITABLE = {0x0001: WORD_MASK, 0x0002: 0xFF, 0x0003: 0xFFF, 0x0007: 0xFF}
 
 FLAG_PARTIAL = 0x01
 FLAG_SYNC = 0x02
@@ -108,6 +110,8 @@
         self.scratch = 0
         self.chip_id = 0
         self.nibble_orbits_m1 = NIBBLE_ORBITS_M1_RESET
+        self.lumi_mask = LUMI_MASK_RESET
+        self._masks = deque(maxlen=MASK_LEAD_CYCLES + 1)
         self.sync_errors = 0
         self.running = False
         self.phase = 0
@@ -195,6 +199,7 @@
             self._open(now, boundary)
         self._timing_inputs(now, pins)
         self._held = pins
+        self._masks.append(self.lumi_mask)
 
         # Outputs
         if self.pin_high:
@@ -248,10 +253,13 @@
             closed = self._closing.get(now - LUMI_CYCLES)
             assert closed is not None and all(result.xcnt_valid for result in results), \
                 f"cycle {now}: crossing counts out of step"
+            # The adder samples the counts with the mask held two cycles before the report
+            mask = self._masks[0]
+            counted = [result for index, result in enumerate(results) if mask >> index & 1]
             outputs.lumi_valid = 1
             outputs.lumi_bx = closed.number
-            outputs.lumi_clusters = sum(result.xcnt_clusters for result in results)
-            outputs.lumi_truncated = int(any(result.xcnt_truncated for result in results))
+            outputs.lumi_clusters = sum(result.xcnt_clusters for result in counted)
+            outputs.lumi_truncated = int(any(result.xcnt_truncated for result in counted))
             if outputs.lumi_truncated:
                 self.nibbles[closed.nibble].flags |= FLAG_TRUNCATED
             self.lumi.append((now, closed.number, outputs.lumi_clusters, outputs.lumi_truncated))
@@ -298,7 +306,7 @@
             return STATUS_ERROR, 0
         values = {0x0000: TOP_ID, 0x0001: self.scratch, 0x0002: self.chip_id,
                   0x0003: self.nibble_orbits_m1, 0x0004: int(self.running),
-                  0x0005: self.sync_errors, 0x0006: (self.nibble or 0) & 0xFFFF}
+                  0x0005: self.sync_errors, 0x0006: (self.nibble or 0) & 0xFFFF, 0x0007: self.lumi_mask}
         if address not in values:
             return STATUS_ERROR, 0
         return STATUS_DONE, values[address]
@@ -315,8 +323,10 @@
             self.scratch = value
         elif address == 0x0002:
             self.chip_id = value
-        else:
+        elif address == 0x0003:
             self.nibble_orbits_m1 = value
+        else:
+            self.lumi_mask = value
         return STATUS_DONE, 0
 
     def node_in_reset(self, node):
