diff --git a/model/bpd_model.py b/model/bpd_model.py
index af25e43..6496e88 100644
--- a/model/bpd_model.py
+++ b/model/bpd_model.py
@@ -338,3 +338,162 @@ def simulate(lanes, records, iterations, store, rounds):
     engine.load_store(store)
     engine.enable()
     return engine.run(rounds)
+
+
+# -----------------------------------------------------------------------------
+# Registers
+# -----------------------------------------------------------------------------
+
+ADDRESS_CONTROL             = 0x00
+ADDRESS_ITERATIONS          = 0x01
+ADDRESS_RECORDS             = 0x02
+ADDRESS_STATUS              = 0x03
+ADDRESS_TAG_ERRORS          = 0x04
+ADDRESS_STEPS               = 0x05
+ADDRESS_CONFLICT_CYCLES     = 0x06
+ADDRESS_ITERATION_CYCLES    = 0x07
+ADDRESS_BACKPRESSURE_CYCLES = 0x08
+ADDRESS_IDENT               = 0x0F
+ALIAS_OFFSET                = 0x10
+ALIASES                     = range(0x13, 0x19)
+REVISION                    = 1
+COUNTER_MAX                 = 0xFFFF
+
+STATUS_ENABLED        = 1 << 0
+STATUS_PRIMED         = 1 << 1
+STATUS_TAG_ERROR      = 1 << 2
+STATUS_OVERRUN        = 1 << 3
+STATUS_STEP_BUSY      = 1 << 4
+STATUS_WINDOW_PENDING = 1 << 5
+
+
+@dataclass
+class Events:
+    tag_error: bool = False
+    overrun: bool = False
+    step_done: bool = False
+    conflict_stall: bool = False
+    backpressure_stall: bool = False
+    iteration: int = 0
+
+
+def count(value, event, clear):
+    if clear:
+        return 1 if event else 0
+    if event and value < COUNTER_MAX:
+        return value + 1
+    return value
+
+
+class Registers:
+
+    def __init__(self, lanes):
+        self.lanes = lanes
+        self.reset()
+
+    # core reset
+    def reset(self):
+        self.enabled = False
+        self.iterations = 16
+        self.records = 256
+        self.primed = False
+        self.step_busy = False
+        self.window_pending = False
+        self.clear_counts()
+
+    def clear_counts(self):
+        self.tag_error = False
+        self.overrun = False
+        self.tag_errors = 0
+        self.steps = 0
+        self.conflict_cycles = 0
+        self.iteration_cycles = 0
+        self.backpressure_cycles = 0
+
+    def status(self):
+        value = STATUS_ENABLED if self.enabled else 0
+        value |= STATUS_PRIMED if self.primed else 0
+        value |= STATUS_TAG_ERROR if self.tag_error else 0
+        value |= STATUS_OVERRUN if self.overrun else 0
+        value |= STATUS_STEP_BUSY if self.step_busy else 0
+        value |= STATUS_WINDOW_PENDING if self.window_pending else 0
+        return value
+
+    def ident(self):
+        return 0x4B00 | (REVISION << 4) | self.lanes
+
+    # Returns (accepted, value) of a read without side effects.
+    def peek(self, address):
+        if address in ALIASES:
+            address &= ~ALIAS_OFFSET
+        values = {
+            ADDRESS_CONTROL: int(self.enabled),
+            ADDRESS_ITERATIONS: self.iterations,
+            ADDRESS_RECORDS: self.records,
+            ADDRESS_STATUS: self.status(),
+            ADDRESS_TAG_ERRORS: self.tag_errors,
+            ADDRESS_STEPS: self.steps,
+            ADDRESS_CONFLICT_CYCLES: self.conflict_cycles,
+            ADDRESS_ITERATION_CYCLES: self.iteration_cycles,
+            ADDRESS_BACKPRESSURE_CYCLES: self.backpressure_cycles,
+            ADDRESS_IDENT: self.ident(),
+        }
+        if address not in values:
+            return False, None
+        return True, values[address]
+
+    # One core cycle with its events and the read that the core serves in it,
+    # if any. The read returns the value before the cycle, and an alias clears
+    # its register while keeping the event of the same cycle.
+    def clock(self, events=None, read=None):
+        events = events or Events()
+        result = None
+        clear = None
+        if read is not None:
+            result = self.peek(read)
+            if result[0] and read in ALIASES:
+                clear = read
+
+        if clear == ADDRESS_STATUS | ALIAS_OFFSET:
+            self.tag_error = events.tag_error
+            self.overrun = events.overrun
+        else:
+            self.tag_error |= events.tag_error
+            self.overrun |= events.overrun
+        self.tag_errors = count(self.tag_errors, events.tag_error,
+                                clear == ADDRESS_TAG_ERRORS | ALIAS_OFFSET)
+        self.steps = count(self.steps, events.step_done, clear == ADDRESS_STEPS | ALIAS_OFFSET)
+        self.conflict_cycles = count(self.conflict_cycles, events.conflict_stall,
+                                     clear == ADDRESS_CONFLICT_CYCLES | ALIAS_OFFSET)
+        self.backpressure_cycles = count(self.backpressure_cycles, events.backpressure_stall,
+                                         clear == ADDRESS_BACKPRESSURE_CYCLES | ALIAS_OFFSET)
+        if clear == ADDRESS_ITERATION_CYCLES | ALIAS_OFFSET:
+            self.iteration_cycles = events.iteration
+        elif events.iteration > self.iteration_cycles:
+            self.iteration_cycles = events.iteration
+        return result
+
+    def read(self, address):
+        return self.clock(read=address)
+
+    # A rising ENABLE clears the counts and sticky bits.
+    def write(self, address, value):
+        if address == ADDRESS_CONTROL:
+            enable = bool(value & 1)
+            if enable and not self.enabled:
+                self.clear_counts()
+                self.primed = False
+            self.enabled = enable
+            return True
+        if self.enabled:
+            return False
+        if address == ADDRESS_ITERATIONS and 1 <= value <= 16:
+            self.iterations = value
+            return True
+        if address == ADDRESS_RECORDS and 1 <= value <= 256 and value * self.lanes <= 1024:
+            self.records = value
+            return True
+        return False
+
+    def store(self, lane):
+        return not self.enabled and lane < self.lanes
diff --git a/tests/test_model.py b/tests/test_model.py
index a2bc7b8..fab0acd 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -4,6 +4,7 @@
 
 import filecmp
 import os
+import random
 import sys
 
 import pytest
@@ -390,3 +391,145 @@ def test_case_parameters():
         assert [word >> 24 for word in tables["rounds"]] == list(range(rounds))
         replay = model.simulate(lanes, records, iterations, tables["store"], tables["rounds"])
         assert replay == tables["beats"]
+
+
+# -----------------------------------------------------------------------------
+# Registers
+# -----------------------------------------------------------------------------
+
+COUNTERS = [
+    (model.ADDRESS_TAG_ERRORS, "tag_error"),
+    (model.ADDRESS_STEPS, "step_done"),
+    (model.ADDRESS_CONFLICT_CYCLES, "conflict_stall"),
+    (model.ADDRESS_BACKPRESSURE_CYCLES, "backpressure_stall"),
+]
+
+
+def event(name, value=True):
+    return model.Events(**{name: value})
+
+
+def test_ident_revision():
+    assert model.Registers(4).read(model.ADDRESS_IDENT) == (True, 0x4B14)
+    assert model.Registers(5).read(model.ADDRESS_IDENT) == (True, 0x4B15)
+
+
+def test_alias_read_returns_and_clears():
+    for address, name in COUNTERS:
+        registers = model.Registers(4)
+        for _ in range(5):
+            registers.clock(event(name))
+        assert registers.read(address) == (True, 5)
+        assert registers.read(address) == (True, 5)
+        assert registers.read(address | model.ALIAS_OFFSET) == (True, 5)
+        assert registers.read(address) == (True, 0)
+        assert registers.read(address | model.ALIAS_OFFSET) == (True, 0)
+
+
+def test_event_in_serving_cycle_is_kept():
+    for address, name in COUNTERS:
+        registers = model.Registers(4)
+        registers.clock(event(name))
+        assert registers.clock(event(name), read=address | model.ALIAS_OFFSET) == (True, 1)
+        assert registers.read(address) == (True, 1)
+
+
+def test_sum_over_alias_reads():
+    generator = random.Random(7)
+    for address, name in COUNTERS:
+        registers = model.Registers(4)
+        total = 0
+        seen = 0
+        for _ in range(2000):
+            happened = generator.random() < 0.3
+            total += happened
+            read = address | model.ALIAS_OFFSET if generator.random() < 0.05 else None
+            result = registers.clock(event(name, happened), read=read)
+            if result is not None:
+                seen += result[1]
+        seen += registers.read(address | model.ALIAS_OFFSET)[1]
+        assert seen == total
+
+
+def test_sticky_bit_seen_once():
+    registers = model.Registers(4)
+    alias = model.ADDRESS_STATUS | model.ALIAS_OFFSET
+    registers.clock(model.Events(tag_error=True))
+    registers.clock(model.Events(tag_error=True))
+    assert registers.read(alias)[1] & model.STATUS_TAG_ERROR
+    assert not registers.read(alias)[1] & model.STATUS_TAG_ERROR
+
+    # set again in the serving cycle: cleared and set, so seen by the next read
+    value = registers.clock(model.Events(overrun=True), read=alias)[1]
+    assert not value & model.STATUS_OVERRUN
+    assert registers.read(model.ADDRESS_STATUS)[1] & model.STATUS_OVERRUN
+    assert registers.read(alias)[1] & model.STATUS_OVERRUN
+    assert registers.read(alias)[1] == 0
+
+
+def test_status_alias_clears_only_sticky_bits():
+    registers = model.Registers(4)
+    registers.write(model.ADDRESS_CONTROL, 1)
+    registers.primed = True
+    registers.window_pending = True
+    registers.clock(model.Events(tag_error=True, overrun=True))
+    status = registers.read(model.ADDRESS_STATUS)[1]
+    assert status == 0x2F
+    assert registers.read(model.ADDRESS_STATUS | model.ALIAS_OFFSET) == (True, status)
+    assert registers.read(model.ADDRESS_STATUS) == (True, 0x23)
+
+
+def test_iteration_cycles_alias():
+    registers = model.Registers(4)
+    alias = model.ADDRESS_ITERATION_CYCLES | model.ALIAS_OFFSET
+    registers.clock(model.Events(iteration=70))
+    registers.clock(model.Events(iteration=60))
+    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 70)
+
+    # a shorter iteration ending in the serving cycle replaces the value cleared
+    assert registers.clock(model.Events(iteration=50), read=alias) == (True, 70)
+    assert registers.read(model.ADDRESS_ITERATION_CYCLES) == (True, 50)
+    assert registers.clock(model.Events(iteration=50), read=alias) == (True, 50)
+    assert registers.read(alias) == (True, 50)
+    assert registers.read(alias) == (True, 0)
+
+
+def test_aliases_refuse_writes_and_stores():
+    registers = model.Registers(4)
+    for _ in range(3):
+        registers.clock(model.Events(step_done=True))
+    for address in model.ALIASES:
+        assert not registers.write(address, 0)
+        assert not registers.write(address, 0xFFFF)
+        assert not registers.store(address)
+    assert registers.read(model.ADDRESS_STEPS) == (True, 3)
+    assert registers.read(0x10) == (False, None)
+    assert registers.read(0x19) == (False, None)
+    assert registers.read(0x1F) == (False, None)
+
+
+def test_alias_reads_while_disabled_and_enabled():
+    registers = model.Registers(4)
+    registers.write(model.ADDRESS_CONTROL, 1)
+    registers.clock(model.Events(step_done=True))
+    registers.write(model.ADDRESS_CONTROL, 0)
+    assert registers.read(model.ADDRESS_STEPS) == (True, 1)
+    assert registers.read(model.ADDRESS_STEPS | model.ALIAS_OFFSET) == (True, 1)
+    assert registers.read(model.ADDRESS_STEPS) == (True, 0)
+
+    # the rising enable clears everything, the core reset too
+    registers.clock(model.Events(step_done=True, tag_error=True))
+    registers.write(model.ADDRESS_CONTROL, 1)
+    assert registers.read(model.ADDRESS_STEPS | model.ALIAS_OFFSET) == (True, 0)
+    assert registers.read(model.ADDRESS_STATUS)[1] == model.STATUS_ENABLED
+    registers.clock(model.Events(conflict_stall=True))
+    registers.reset()
+    assert registers.read(model.ADDRESS_CONFLICT_CYCLES | model.ALIAS_OFFSET) == (True, 0)
+
+
+def test_counter_saturates():
+    registers = model.Registers(4)
+    registers.steps = model.COUNTER_MAX
+    registers.clock(model.Events(step_done=True))
+    assert registers.read(model.ADDRESS_STEPS | model.ALIAS_OFFSET) == (True, model.COUNTER_MAX)
+    assert registers.read(model.ADDRESS_STEPS) == (True, 0)
