diff -ruN -x __pycache__ pristine/model/casper_model.py edit/model/casper_model.py
--- pristine/model/casper_model.py	2026-12-25 22:52:06.955587210 +0000
+++ edit/model/casper_model.py	2026-12-25 22:52:12.432812667 +0000
@@ -17,6 +17,7 @@
 RANGE_ERRORS = 0x010
 IRQ_STATUS = 0x014
 IRQ_ENABLE = 0x018
+SURVIVORS = 0x01C
 
 MASK32 = 0xFFFFFFFF
 
@@ -122,6 +123,7 @@
         self.field_enable = [0] * DIMENSIONS
         self.project_field = [0] * DIMENSIONS
         self.range_errors = 0
+        self.survivors = 0
         self.irq_status = 0
         self.irq_enable = 0
         self.bist_done = False
@@ -186,6 +188,10 @@
             return OutputBeat(lanes, bool(tlast))
         return None
 
+    # Count the survivor lanes of an out_ beat once it has been taken
+    def leave(self, out_beat):
+        self.survivors = min(self.survivors + len(out_beat.lanes), MASK32)
+
     def draining(self, address, data):
         address &= 0xFFC
         if address in (DIM_ENABLE, OUTPUT_SELECT):
@@ -219,6 +225,8 @@
             self.output_select = data & 0x33
         elif address == RANGE_ERRORS:
             self.range_errors = 0
+        elif address == SURVIVORS:
+            self.survivors = 0
         elif address == IRQ_STATUS:
             self.irq_status &= ~data & 0x1
         elif address == IRQ_ENABLE:
@@ -248,6 +256,8 @@
             return self.output_select
         if address == RANGE_ERRORS:
             return self.range_errors
+        if address == SURVIVORS:
+            return self.survivors
         if address == IRQ_STATUS:
             return self.irq_status
         if address == IRQ_ENABLE:
@@ -311,6 +321,20 @@
     assert out == OutputBeat([expected_lane(3)], False), out
     assert model.read(RANGE_ERRORS) == 1
     assert model.read(0x12C) == 0 and model.read(0x820) == 0
+
+    # Count survivors as they leave, saturating, and clear them
+    model.leave(out)
+    model.leave(OutputBeat([], True))
+    assert model.read(SURVIVORS) == 1
+    model.survivors = MASK32 - 2
+    model.leave(OutputBeat([expected_lane(4), expected_lane(5)], False))
+    model.leave(OutputBeat([expected_lane(6), expected_lane(7)], False))
+    assert model.read(SURVIVORS) == MASK32
+    model.write(SURVIVORS, 0x5A5A5A5A)
+    assert model.read(SURVIVORS) == 0
+    model.leave(out)
+    model.reset()
+    assert model.read(SURVIVORS) == 0
     print("casper_model self-test passed")
 
 
diff -ruN -x __pycache__ pristine/model/gen_cases.py edit/model/gen_cases.py
--- pristine/model/gen_cases.py	2026-12-25 22:52:06.955679463 +0000
+++ edit/model/gen_cases.py	2026-12-25 23:10:47.091864647 +0000
@@ -47,6 +47,7 @@
         self.beats = 0
         self.queued_rows = set()
         self.referenced_rows = set()
+        self.leaving = []
 
     def op(self, code, payload):
         self.ops.append((code << 196) | payload)
@@ -67,6 +68,7 @@
         self.op(OP_BEAT, ((tlast & 1) << 144) | ((tkeep & 0xFFFF) << 128) | data)
         if out is not None:
             self.expected.append((self.beats, out))
+            self.leaving.append(out)
         self.beats += 1
 
     def check_reload(self, dim, row_id):
@@ -92,15 +94,23 @@
         self.queued_rows.clear()
         self.op(OP_FENCE, 0)
 
+    # SURVIVORS counts beats as they leave, so it is only known once every beat has left
+    def check_survivors_known(self, address, access):
+        if address & 0xFFC == cm.SURVIVORS and self.leaving:
+            raise CaseError("%s: %s of SURVIVORS with %d out_ beats not yet drained" % (self.name, access, len(self.leaving)))
+
     def write(self, address, data):
+        self.check_survivors_known(address, "write")
         resp = self.model.write(address, data)
         self.op(OP_WRITE, (resp << 80) | (address << 64) | (data & cm.MASK32))
 
     def read(self, address, mask=cm.MASK32):
+        self.check_survivors_known(address, "read")
         expected = self.model.read(address) & mask
         self.op(OP_READ, (cm.OKAY << 80) | (address << 64) | (mask << 32) | expected)
 
     def read_expect(self, address, expected, mask=cm.MASK32):
+        self.check_survivors_known(address, "read")
         self.op(OP_READ, (cm.OKAY << 80) | (address << 64) | (mask << 32) | (expected & mask))
 
     def wait(self, cycles):
@@ -109,6 +119,9 @@
     # Wait for every expected beat and for STATUS.IDLE
     def drain(self):
         self.referenced_rows.clear()
+        for out in self.leaving:
+            self.model.leave(out)
+        self.leaving.clear()
         self.op(OP_DRAIN, 0)
 
     def mark(self, number):
@@ -552,11 +565,15 @@
     with open(path) as handle:
         lines = handle.read().splitlines()
 
-    # Read both maps
+    # Read both maps, with the registers of release 1.3 after the main map
     top = read_map(lines, "Register map", "Address", source)
+    top += read_map(lines, "Registers added in release 1.3", "Address", source)
     by_name = {register["name"]: register for register in top}
     if len(by_name) != len(top):
-        raise TableError("%s: a register appears twice in the register map" % source)
+        raise TableError("%s: a register appears twice in the register tables" % source)
+    addresses = [address for register in top for address in register["addresses"].values()]
+    if len(set(addresses)) != len(addresses):
+        raise TableError("%s: two registers share an address in the register tables" % source)
     slices = read_map(lines, "Slice register map", "Word address", source)
 
     # Check every slice register against the top register that shows it
@@ -604,7 +621,7 @@
             label = register["name"] + (str(key) if key else "")
             model_value = script.model.read(address)
             if model_value != register["reset"]:
-                raise CaseError("%s: %s at %#05x resets to %#x in the register map, the model reads %#x" % (
+                raise CaseError("%s: %s at %#05x resets to %#x in the register tables, the model reads %#x" % (
                     os.path.relpath(path), label, address, register["reset"], model_value))
             script.read_expect(address, register["reset"])
             reads += 1
@@ -616,7 +633,7 @@
 
     # Check reset values and unmapped addresses
     reset_reads(script, interface)
-    for address in (0x01C, 0x0FC, 0x128, 0x13C, 0x1FC, 0x200, 0x7FC, 0x820, 0x83C, 0x9FC, 0xA00, 0xFFC):
+    for address in (0x020, 0x0FC, 0x128, 0x13C, 0x1FC, 0x200, 0x7FC, 0x820, 0x83C, 0x9FC, 0xA00, 0xFFC):
         script.read(address)
 
     # Write every register with two patterns and read it back
@@ -632,10 +649,10 @@
             script.write(address, pattern)
         for address in writable:
             script.read(address)
-    for address in (cm.STATUS, 0x01C, 0x128, 0x200, 0x820, 0x9FC, 0xA00):
+    for address in (cm.STATUS, 0x020, 0x128, 0x200, 0x820, 0x9FC, 0xA00):
         script.write(address, 0xFFFFFFFE)
     script.write(cm.CONTROL, 0)
-    for address in (cm.STATUS, cm.CONTROL, 0x01C, 0x128, 0x820):
+    for address in (cm.STATUS, cm.CONTROL, 0x020, 0x128, 0x820):
         script.read(address)
     script.write(cm.IRQ_STATUS, 0x1)
     script.read(cm.IRQ_STATUS)
@@ -705,6 +722,14 @@
     script.read(cm.RANGE_ERRORS)
     script.read(cm.STATUS)
 
+    # Count the survivors so far, then clear with any value and count again
+    script.read(cm.SURVIVORS)
+    script.write(cm.SURVIVORS, 0xA5A5A5A5)
+    script.read(cm.SURVIVORS)
+    query(script, rows, 10)
+    script.drain()
+    script.read(cm.SURVIVORS)
+
     # Read every slice register after setting it, then look up in every slice.
     # The reads pass through slices 3 to 1 on their way to slice 0, and must
     # leave the settings of every slice as they were.
@@ -725,6 +750,7 @@
     script.write(cm.OUTPUT_SELECT, 0x32)
     query(script, rows, 60)
     script.drain()
+    script.read(cm.SURVIVORS)
     return script
 
 
@@ -746,6 +772,46 @@
     return script
 
 
+# Sustained traffic for SURVIVORS, which the bench plays with out_tready toggling.
+# Beats with no row or no survivor and out-of-range IDs leave fewer lanes than rows.
+def case_survivors():
+    script = Script("survivors", 707)
+    standard_settings(script)
+    rows = working_set(script, 8)
+    load_working_set(script, rows)
+
+    # Mix one-row, two-row and empty beats
+    def traffic(count):
+        for _ in range(count):
+            pair = [random_ids(script, rows, 0.03), random_ids(script, rows, 0.03)]
+            tkeep = script.rng.choice((0x0101, 0x0101, 0x0101, 0x0001, 0x0100, 0x0000))
+            tkeep |= script.rng.getrandbits(16) & 0xFEFE
+            script.beat(pair[0], pair[1], tkeep, int(script.rng.random() < 0.06))
+
+    traffic(300)
+    script.write(cm.DIM_ENABLE, 0xE)
+    traffic(150)
+    script.drain()
+    script.read(cm.SURVIVORS)
+    script.read(cm.RANGE_ERRORS)
+
+    # Clear, then count query ends that carry no survivor
+    script.write(cm.SURVIVORS, 0xFFFFFFFF)
+    script.read(cm.SURVIVORS)
+    script.write(cm.field_low_address(0, 0), 0xF000)
+    script.write(cm.DIM_ENABLE, 0xF)
+    query(script, rows, 20)
+    script.drain()
+    script.read(cm.SURVIVORS)
+
+    # Count again from the clear
+    script.write(cm.field_low_address(0, 0), 0x1000)
+    traffic(200)
+    script.drain()
+    script.read(cm.SURVIVORS)
+    return script
+
+
 CASES = {
     "workload": case_workload,
     "hot_bank": case_hot_bank,
@@ -753,6 +819,7 @@
     "loads": case_loads,
     "registers": case_registers,
     "backpressure": case_backpressure,
+    "survivors": case_survivors,
 }
 
 
