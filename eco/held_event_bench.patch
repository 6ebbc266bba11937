diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9d9bfb7..b95c4cd 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,9 +9,11 @@ from pathlib import Path
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from rmsc_model import (CONFIG_REGISTERS, CTRL, CTRL_COMMIT, CTRL_HOLD,
-                        CTRL_IRQ_EN, GEOM, HEIGHT, KCLASS, KDATA, OKAY, SLVERR,
-                        STATUS, STATUS_CORE_RESET, STATUS_EOL_ERR, STATUS_HELD,
-                        STATUS_IDLE, STATUS_SOF_ERR, THRESH0, THRESH1, Config,
+                        CTRL_IRQ_EN, EVENTS, EVENTS_HELD_EVENT,
+                        EVENTS_HELD_IRQ_EN, GEOM, HEIGHT, KCLASS, KDATA, OKAY,
+                        SLVERR, STATUS, STATUS_CORE_RESET, STATUS_EOL_ERR,
+                        STATUS_HELD, STATUS_IDLE, STATUS_SOF_ERR, THRESH0,
+                        THRESH1, Config,
                         KernelStore, Rmsc, beats_to_rows, class_map,
                         frame_beats, kernel_to_words, render, split_class)
 
@@ -33,6 +35,15 @@ HOLD_MARGIN = 64
 # the next SOF from 2 clk edges before the commit's B edge onwards
 SKEW_RANGE = range(-2, 17)
 
+# A core reset of HELD_RESET_CYCLES with hold set and the input idle gives a
+# rise of held at a fixed edge. irq is still 0 HELD_IRQ_CYCLES clk cycles after
+# the reset command and 1 one cycle later, so the event is set one aclk edge
+# before. An EVENTS write posted right after the reset command clears at that
+# same edge. These offsets were measured on the RTL, and the held case checks
+# the irq edge before it relies on the write's.
+HELD_RESET_CYCLES = 4
+HELD_IRQ_CYCLES = 6
+
 
 class GeneratorError(Exception):
     pass
@@ -199,6 +210,7 @@ class Run:
         self.counts_known = True
         self.pointer_known = True
         self.held_known = False
+        self.rises_seen = 0
         self.coverage = None
         self.cycles = 0
         self.rate(inrate=100, outrate=100, brate=100, rrate=100)
@@ -242,6 +254,8 @@ class Run:
                 raise GeneratorError("idle, held and core_reset are only polled")
         if address & 0xFFC == STATUS and mask & ERRORS:
             self._check_settled("error bits read")
+        if address & 0xFFC == EVENTS and mask & EVENTS_HELD_EVENT:
+            self._check_rises("held event read")
         self._check_pointer(address)
         data, response = self.model.read(address)
         if either:
@@ -277,12 +291,15 @@ class Run:
         self.cycles += POLL_CYCLES
         if mask & value & STATUS_HELD:
             self.held_known = True
+            self.rises_seen = self.model.held_rises
 
     def cycles_wait(self, count):
         self.stim.append(f"cycles {count}")
         self.cycles += count
 
     def irq(self, value):
+        if self.model.held_irq_en:
+            self._check_rises("irq checked")
         if self.model.irq != value:
             raise GeneratorError(f"{self.name}: irq expected {value}, model has {self.model.irq}")
         self.stim.append(f"irq {value}")
@@ -370,6 +387,11 @@ class Run:
         if self.waited_in < self.queued:
             raise GeneratorError(f"{self.name}: {what} before every queued beat was taken")
 
+    def _check_rises(self, what):
+        # The model sees a rise of held at once, the block some cycles later
+        if self.rises_seen != self.model.held_rises:
+            raise GeneratorError(f"{self.name}: {what} before the rise of held was polled")
+
     # FRAMES
 
     def configure(self, config):
@@ -533,6 +555,43 @@ class Run:
         self.held_known = False
         self.cycles += cycles + AXI_CYCLES
 
+    def held_reset(self):
+        # The rise of held after the timed core reset, seen at the irq edge
+        if not (self.model.hold and self.model.held_irq_en) or self.model.held_event:
+            raise GeneratorError(f"{self.name}: timed reset needs hold and the enable, no event")
+        self._core_reset_begin()
+        self.align()
+        self.stim.append(f"rst_core {HELD_RESET_CYCLES}")
+        self.cycles_wait(HELD_IRQ_CYCLES)
+        self.irq(0)
+        self.model.reset_core_end()
+        self.rises_seen = self.model.held_rises
+        self.held_known = False
+        self.cycles_wait(1)
+        self.irq(1)
+
+    def held_reset_clear(self, same_edge):
+        # An EVENTS write that clears the event at the edge that sets it, or
+        # one aclk edge later
+        if not self.model.hold or self.model.held_event:
+            raise GeneratorError(f"{self.name}: timed reset needs hold and no event")
+        self._core_reset_begin()
+        self.align()
+        self.stim.append(f"rst_core {HELD_RESET_CYCLES}")
+        data = self.model.held_irq_en | EVENTS_HELD_EVENT
+        if same_edge:
+            self.together()
+            self.write(EVENTS, data, post=True)
+            self.model.reset_core_end()
+        else:
+            self.cycles_wait(2)
+            self.together()
+            self.model.reset_core_end()
+            self.write(EVENTS, data, post=True)
+        self.rises_seen = self.model.held_rises
+        self.held_known = False
+        self.sync()
+
     def rst_axi(self, cycles):
         if self._pending_sof():
             raise GeneratorError(f"{self.name}: AXI reset races a queued SOF")
@@ -1490,8 +1549,254 @@ def case_axi():
     return run
 
 
+def case_held():
+    run = Run("held", 113)
+    config = Config(16, 8, t0=40, t1=200, t2=800, t3=100)
+    image = make_image(run.rng, 16, 8, ("ramp",))
+    neighbours = (0x028, 0x030, 0x06C, 0x42C, 0x82C)
+
+    run.say("EVENTS from reset: enable by byte 0, unused bits, address bits 1:0 ignored")
+    run.read(EVENTS)
+    run.write(EVENTS, 0x0000_0001, 0x1)
+    run.read(EVENTS)
+    run.read(EVENTS | 3)
+    run.write(EVENTS | 2, 0xFFFF_FFFE, 0xE)
+    run.read(EVENTS)
+    run.write(EVENTS | 1, 0xFFFF_FFFE, 0x1)
+    run.read(EVENTS)
+    run.write(EVENTS, 0xFFFF_FFFF)
+    run.read(EVENTS)
+    run.read(HEIGHT)
+    run.say("0x028, 0x030 and 0x02C with a higher address bit set answer SLVERR")
+    for address in neighbours:
+        run.read(address)
+        run.write(address, 0xFFFF_FFFE)
+    run.read(EVENTS)
+    run.write(EVENTS, 0x0000_0000, 0x1)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("kernel load under hold, whose rise sets the event with the enable clear")
+    run.load_for([(image, config)])
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("the event stays through writes without byte 1 or bit 8, and through the neighbours")
+    run.write(EVENTS, 0xFFFF_FFFE, 0xD)
+    run.read(EVENTS)
+    run.write(EVENTS, 0xFFFF_FEFE, 0x2)
+    run.read(EVENTS)
+    for address in neighbours:
+        run.write(address, 0xFFFF_FFFF)
+    run.read(EVENTS)
+
+    run.say("ones written to CTRL and STATUS with the enable clear leave EVENTS and irq")
+    run.write(CTRL, 0xFFFF_FFFE)
+    run.read(CTRL)
+    run.write(STATUS, 0xFFFF_FFFF)
+    run.read(STATUS, ERRORS)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.write(CTRL, 0x0000_0000)
+    run.read(CTRL)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("enable alone raises irq, a clear by byte 1 alone drops it")
+    run.write(EVENTS, 0x0000_0001, 0x1)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(EVENTS, 0x0000_0100, 0x2)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.write(EVENTS, 0x0000_0000, 0x1)
+
+    run.say("STATUS polled whole through a hold and its release, enable clear")
+    run.write(CTRL, CTRL_HOLD)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.write(CTRL, 0)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("enabled with a stale event cleared in the same write, then held raises irq")
+    run.write(EVENTS, 0x0000_0101)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.write(CTRL, CTRL_HOLD)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.read(EVENTS)
+    run.write(EVENTS, 0x0000_0101)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("core reset with hold set: held falls and rises, and irq rises at its set edge")
+    run.held_reset()
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD, 50)
+    run.read(EVENTS)
+    run.write(EVENTS, 0x0000_0101)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.say("the clearing write at the edge of the rise leaves the event set")
+    run.held_reset_clear(same_edge=True)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(EVENTS, 0x0000_0101)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.say("one aclk edge later it clears the event")
+    run.held_reset_clear(same_edge=False)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.say("a core reset of ten cycles with hold set, the rise seen by the poll")
+    run.rst_core(10)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD, 50)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+
+    run.say("hold cleared: the fall keeps the event, a core reset keeps the register")
+    run.write(CTRL, 0)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+    run.read(EVENTS)
+    run.rst_core(10)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE, 50)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+
+    run.say("event cleared, a frame runs, hold set again: a new event")
+    run.write(EVENTS, 0x0000_0101)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.send(image, config)
+    run.wait_all_out()
+    run.write(CTRL, CTRL_HOLD)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(EVENTS, 0x0000_0101)
+    run.write(CTRL, 0)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+
+    run.say("hold set in a frame behind a blocked output: no event until the frame has left")
+    run.rate(outrate=0)
+    run.send(image)
+    run.wait_in(run.sofs[-1] + 1)
+    run.cycles_wait(200)
+    run.expect_valid()
+    run.model.busy = True
+    run.write(CTRL, CTRL_HOLD)
+    run.cycles_wait(20)
+    run.read(STATUS, STATUS_IDLE | STATUS_HELD)
+    run.read(EVENTS)
+    run.irq(0)
+    run.rate(outrate=100)
+    run.model.busy = False
+    run.wait_all_out()
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+
+    run.say("AXI reset of one aclk edge with held high: both bits clear, no event for that held")
+    run.rst_axi(1)
+    run.irq(0)
+    run.read(EVENTS)
+    run.read(CTRL)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+    run.read(EVENTS)
+    run.write(EVENTS, 0x0000_0001, 0x1)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.write(CTRL, CTRL_HOLD)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE | STATUS_HELD)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.say("AXI reset with the enable set and held high for longer")
+    run.rst_axi(4)
+    run.irq(0)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+    run.read(EVENTS)
+    run.read(CTRL)
+
+    run.say("an error and the held event together drive irq until both are cleared")
+    run.configure(config)
+    run.write(CTRL, CTRL_IRQ_EN)
+    run.beats(drop_sof(frame_beats(image))[:8], "no SOF")
+    run.wait_all_in()
+    run.poll(ERRORS, STATUS_SOF_ERR)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(EVENTS, 0x0000_0101)
+    run.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
+    run.poll(0xFFFF_FFFF, STATUS_SOF_ERR | STATUS_IDLE | STATUS_HELD)
+    run.read(EVENTS)
+    run.write(STATUS, STATUS_SOF_ERR)
+    run.read(STATUS, ERRORS)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(EVENTS, 0x0000_0100, 0x2)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("both again: the errors disabled, then the event")
+    run.write(CTRL, CTRL_IRQ_EN)
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+    run.beats(set_eol(frame_beats(image), 1, 0, 16, 1)[:16], "early EOL")
+    run.wait_all_in()
+    run.poll(ERRORS, STATUS_EOL_ERR)
+    run.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
+    run.poll(0xFFFF_FFFF, STATUS_EOL_ERR | STATUS_IDLE | STATUS_HELD)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(CTRL, CTRL_HOLD)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(EVENTS, 0x0000_0000, 0x1)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+    run.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
+    run.cycles_wait(10)
+    run.irq(1)
+    run.write(STATUS, STATUS_EOL_ERR)
+    run.write(EVENTS, 0x0000_0100, 0x2)
+    run.read(STATUS, ERRORS)
+    run.read(EVENTS)
+    run.cycles_wait(10)
+    run.irq(0)
+
+    run.say("released, and the frame after the errors")
+    run.write(CTRL, 0)
+    run.send(image)
+    run.wait_all_out()
+    run.poll(0xFFFF_FFFF, STATUS_IDLE)
+    run.end()
+    return run
+
+
 CASES = [case_workload, case_stalls, case_single, case_geometry, case_stripes, case_classes,
-         case_shadow, case_kernel, case_errors, case_resets, case_fifo, case_axi]
+         case_shadow, case_kernel, case_errors, case_resets, case_fifo, case_axi, case_held]
 
 CYCLE_BUDGET = 400_000
 BYTE_BUDGET = 5_000_000
diff --git a/model/rmsc_model.py b/model/rmsc_model.py
index 882b26a..85755ba 100644
--- a/model/rmsc_model.py
+++ b/model/rmsc_model.py
@@ -12,6 +12,7 @@ THRESH0 = 0x010
 THRESH1 = 0x014
 KCLASS = 0x018
 KDATA = 0x01C
+EVENTS = 0x02C
 
 OKAY = 0
 SLVERR = 2
@@ -42,6 +43,8 @@ STATUS_HELD = 0x002
 STATUS_CORE_RESET = 0x004
 STATUS_SOF_ERR = 0x100
 STATUS_EOL_ERR = 0x200
+EVENTS_HELD_IRQ_EN = 0x001
+EVENTS_HELD_EVENT = 0x100
 
 CLASSES = 256
 TAPS = 25
@@ -432,7 +435,9 @@ class Rmsc:
         self.offered = 0  # beats offered so far, which numbers them
         self.frame_ends = []  # numbers of the beats that completed a frame
         self.core_in_reset = False
-        self.busy = False  # set by the caller while it keeps the output blocked
+        self._busy = False  # set by the caller while it keeps the output blocked
+        self.held_seen = False  # held at the last change of the block's state
+        self.held_rises = 0
         self.toggles = {"sof": 0, "eol": 0}
         self.log = []
         self.stats = new_stats()
@@ -447,12 +452,24 @@ class Rmsc:
         self.staging = [None] * KERNEL_WORDS
         self.sof_err = 0
         self.eol_err = 0
+        # Hold is clear now, so a held that was high before the reset gives no event
+        self.held_irq_en = 0
+        self.held_event = 0
         self._drain()
 
     @property
     def hold(self):
         return self.registers[CTRL] & CTRL_HOLD
 
+    @property
+    def busy(self):
+        return self._busy
+
+    @busy.setter
+    def busy(self, value):
+        self._busy = value
+        self._sample_held()
+
     @property
     def idle(self):
         return self.state != "frame" and not self.busy
@@ -466,9 +483,21 @@ class Rmsc:
         return (int(self.idle) | int(self.held) << 1 | int(self.core_in_reset) << 2
                 | self.sof_err << 8 | self.eol_err << 9)
 
+    @property
+    def events(self):
+        return self.held_irq_en | self.held_event << 8
+
     @property
     def irq(self):
-        return int(bool(self.registers[CTRL] & CTRL_IRQ_EN) and bool(self.sof_err or self.eol_err))
+        errors = bool(self.registers[CTRL] & CTRL_IRQ_EN) and bool(self.sof_err or self.eol_err)
+        return int(errors or bool(self.held_irq_en and self.held_event))
+
+    def _sample_held(self):
+        # Every rise of held sets the event, and a fall leaves it alone
+        if self.held and not self.held_seen:
+            self.held_event = 1
+            self.held_rises += 1
+        self.held_seen = self.held
 
     @property
     def kernel_class(self):
@@ -493,6 +522,12 @@ class Rmsc:
         data &= 0xFFFF_FFFF
         if address == KDATA:
             return self._kdata_write(data)
+        if address == EVENTS:
+            if strobe & 1:
+                self.held_irq_en = data & EVENTS_HELD_IRQ_EN
+            if strobe & 2 and data & EVENTS_HELD_EVENT:
+                self.held_event = 0
+            return OKAY
         if address != STATUS and address not in FIELD_MASKS:
             return SLVERR
         bytes_on = 0
@@ -526,6 +561,8 @@ class Rmsc:
             return self.registers[KCLASS] | self.word << 16, OKAY
         if address == KDATA:
             return self._kdata_read()
+        if address == EVENTS:
+            return self.events, OKAY
         if address in self.registers:
             return self.registers[address], OKAY
         return 0, SLVERR
@@ -576,6 +613,7 @@ class Rmsc:
             if self.state != "frame" and self.hold:
                 break
             self._take(*self.queue.popleft())
+        self._sample_held()
 
     def _error(self, kind):
         # The core signals each error by toggling a level, which a core reset
@@ -627,6 +665,7 @@ class Rmsc:
         self.toggles = {"sof": 0, "eol": 0}
         self.queue.clear()
         self.state = "expect"
+        self._sample_held()
 
     def reset_core_end(self):
         self.core_in_reset = False
diff --git a/model/test_model.py b/model/test_model.py
index 47661c8..20d90ab 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,8 +3,9 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from rmsc_model import (CTRL, CTRL_COMMIT, CTRL_HOLD, GEOM, HEIGHT, KCLASS,
-                        KDATA, OKAY, SLVERR, STATUS, THRESH0, THRESH1, Config,
+from rmsc_model import (CTRL, CTRL_COMMIT, CTRL_HOLD, CTRL_IRQ_EN, EVENTS,
+                        GEOM, HEIGHT, KCLASS, KDATA, OKAY, SLVERR, STATUS,
+                        THRESH0, THRESH1, Config,
                         KernelStore, ModelError, Rmsc, angle_bin,
                         beats_to_rows, class_index, classify, frame_beats,
                         gradients, kernel_to_macros, kernel_to_words,
@@ -402,6 +403,121 @@ def test_hold_blocks_next_frame():
     assert not block.queue and block.output_count() == 64
 
 
+# HELD EVENT
+
+def test_events_register():
+    block = Rmsc()
+    assert block.read(EVENTS) == (0, OKAY)
+    assert block.write(EVENTS, 0xFFFF_FFFF) == OKAY
+    assert block.read(EVENTS) == (0x001, OKAY)
+    assert block.read(EVENTS + 3) == (0x001, OKAY)
+    assert block.write(EVENTS, 0, 0xE) == OKAY
+    assert block.read(EVENTS)[0] == 0x001
+    assert block.write(EVENTS + 2, 0, 0x1) == OKAY
+    assert block.read(EVENTS)[0] == 0
+    for address in (0x028, 0x030, 0x06C, 0x82C):
+        assert block.write(address, 0xFFFF_FFFF) == SLVERR
+        assert block.read(address) == (0, SLVERR)
+    assert block.read(EVENTS)[0] == 0 and block.read(HEIGHT)[0] == 0xBB8
+
+
+def test_held_rise_sets_event():
+    block = Rmsc()
+    block.write(CTRL, CTRL_HOLD)
+    assert block.held and block.read(EVENTS)[0] == 0x100 and block.irq == 0
+    assert block.read(STATUS)[0] == 0x003
+
+    # a write without byte 1 leaves the event, one with it clears the event
+    block.write(EVENTS, 0xFFFF_FFFF, 0xD)
+    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
+    block.write(EVENTS, 0x0000_0100, 0x2)
+    assert block.read(EVENTS)[0] == 0x001 and block.irq == 0
+
+    # the fall keeps the event, the next rise sets it again
+    block.write(CTRL, 0)
+    assert block.read(STATUS)[0] == 0x001 and block.read(EVENTS)[0] == 0x001
+    block.write(EVENTS, 0x0000_0101)
+    block.write(CTRL, CTRL_HOLD)
+    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
+    block.write(CTRL, 0)
+    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
+    assert block.held_rises == 2
+
+
+def test_held_rise_after_frame():
+    block = Rmsc()
+    block.store = full_store(lambda index: identity_kernel())
+    block.write(EVENTS, 0x001)
+    for address, value in Config(width=16, height=8).registers().items():
+        block.write(address, value)
+    block.write(CTRL, CTRL_COMMIT)
+
+    # the output is blocked, so the block is not idle until it is released
+    block.busy = True
+    block.offer(frame_beats(ramp_image(16, 8)))
+    block.write(CTRL, CTRL_HOLD)
+    assert not block.held and block.read(EVENTS)[0] == 0x001 and block.irq == 0
+    block.busy = False
+    assert block.held and block.read(EVENTS)[0] == 0x101 and block.irq == 1
+
+
+def test_ones_to_ctrl_and_status_leave_events():
+    block = Rmsc()
+    block.write(CTRL, CTRL_HOLD)
+    block.write(CTRL, 0)
+    assert block.read(EVENTS)[0] == 0x100
+    block.write(CTRL, 0xFFFF_FFFE)
+    block.write(STATUS, 0xFFFF_FFFF)
+    assert block.read(EVENTS)[0] == 0x100 and block.irq == 0
+    block.write(CTRL, 0x0000_0000)
+    assert block.read(CTRL)[0] == 0 and block.read(EVENTS)[0] == 0x100
+
+
+def test_events_across_resets():
+    block = Rmsc()
+    block.write(CTRL, CTRL_HOLD)
+    block.write(EVENTS, 0x101)
+    assert block.read(EVENTS)[0] == 0x001
+
+    # the core reset drops held, and the rise after it is an event
+    block.reset_core_begin()
+    assert not block.held and block.read(EVENTS)[0] == 0x001
+    block.reset_core_end()
+    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
+
+    # without hold the core reset keeps the register as it is
+    block.write(CTRL, 0)
+    block.reset_core()
+    assert block.read(EVENTS)[0] == 0x101
+
+    # the AXI reset clears both bits and records no event for held
+    block.write(CTRL, CTRL_HOLD)
+    block.reset_axi()
+    assert block.read(EVENTS)[0] == 0 and block.irq == 0 and not block.held
+    block.write(EVENTS, 0x001)
+    assert block.irq == 0
+
+
+def test_error_and_event_together():
+    block = Rmsc()
+    block.write(CTRL, CTRL_IRQ_EN)
+    block.offer([(0, 0, 0)])
+    block.write(EVENTS, 0x101)
+    block.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
+    assert block.sof_err and block.held_event and block.irq == 1
+    block.write(STATUS, 0x100)
+    assert block.irq == 1
+    block.write(EVENTS, 0x100, 0x2)
+    assert block.irq == 0
+    block.write(CTRL, CTRL_IRQ_EN)
+    block.offer([(0, 0, 0)])
+    block.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
+    block.write(CTRL, CTRL_HOLD)
+    assert block.irq == 1
+    block.write(EVENTS, 0, 0x1)
+    assert block.irq == 0 and block.read(EVENTS)[0] == 0x100
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
diff --git a/tests/cases/held/expect.txt b/tests/cases/held/expect.txt
new file mode 100644
index 0000000..97bf407
--- /dev/null
+++ b/tests/cases/held/expect.txt
@@ -0,0 +1,201 @@
+# Generated by model/gen_cases.py, do not edit
+resync
+resync
+resync
+resync
+resync
+frame 0
+534f6 1 0
+4fd12 0 0
+5ed98 0 0
+67975 0 0
+7ae09 0 0
+7fdd8 0 0
+9867a 0 0
+9f665 0 1
+4b116 0 0
+52d7e 0 0
+82591 0 0
+6b9e4 0 0
+a0205 0 0
+85246 0 0
+bc27d 0 0
+9fe71 0 1
+4a3ff 0 0
+ffdf9 0 0
+81bff 0 0
+ffe71 0 0
+9abff 0 0
+ffeeb 0 0
+b43ff 0 0
+fff18 0 1
+5d165 0 0
+86e03 0 0
+771aa 0 0
+a7278 0 0
+8fe08 0 0
+c7afa 0 0
+a7a61 0 0
+d0352 0 1
+72dbe 0 0
+6b1b9 0 0
+9ba3f 0 0
+81e16 0 0
+b92bc 0 0
+99677 0 0
+d7335 0 0
+bf6c6 0 1
+7ebff 0 0
+ffe0d 0 0
+abbff 0 0
+ffe74 0 0
+c6bff 0 0
+ffed4 0 0
+e3fff 0 0
+fff08 0 1
+80993 0 0
+95e06 0 0
+8a5da 0 0
+b427c 0 0
+a4a38 0 0
+d2aec 0 0
+bee8d 0 0
+f97ae 0 1
+7adf2 0 0
+956b8 0 0
+9ce08 0 0
+b2339 0 0
+b5267 0 0
+ce7b5 0 0
+ceec8 0 0
+fff9e 0 1
+frame 1
+534f6 1 0
+4fd12 0 0
+5ed98 0 0
+67975 0 0
+7ae09 0 0
+7fdd8 0 0
+9867a 0 0
+9f665 0 1
+4b116 0 0
+52d7e 0 0
+82591 0 0
+6b9e4 0 0
+a0205 0 0
+85246 0 0
+bc27d 0 0
+9fe71 0 1
+4a3ff 0 0
+ffdf9 0 0
+81bff 0 0
+ffe71 0 0
+9abff 0 0
+ffeeb 0 0
+b43ff 0 0
+fff18 0 1
+5d165 0 0
+86e03 0 0
+771aa 0 0
+a7278 0 0
+8fe08 0 0
+c7afa 0 0
+a7a61 0 0
+d0352 0 1
+72dbe 0 0
+6b1b9 0 0
+9ba3f 0 0
+81e16 0 0
+b92bc 0 0
+99677 0 0
+d7335 0 0
+bf6c6 0 1
+7ebff 0 0
+ffe0d 0 0
+abbff 0 0
+ffe74 0 0
+c6bff 0 0
+ffed4 0 0
+e3fff 0 0
+fff08 0 1
+80993 0 0
+95e06 0 0
+8a5da 0 0
+b427c 0 0
+a4a38 0 0
+d2aec 0 0
+bee8d 0 0
+f97ae 0 1
+7adf2 0 0
+956b8 0 0
+9ce08 0 0
+b2339 0 0
+b5267 0 0
+ce7b5 0 0
+ceec8 0 0
+fff9e 0 1
+frame 3
+534f6 1 0
+4fd12 0 0
+5ed98 0 0
+67975 0 0
+7ae09 0 0
+7fdd8 0 0
+9867a 0 0
+9f665 0 1
+4b116 0 0
+52d7e 0 0
+82591 0 0
+6b9e4 0 0
+a0205 0 0
+85246 0 0
+bc27d 0 0
+9fe71 0 1
+4a3ff 0 0
+ffdf9 0 0
+81bff 0 0
+ffe71 0 0
+9abff 0 0
+ffeeb 0 0
+b43ff 0 0
+fff18 0 1
+5d165 0 0
+86e03 0 0
+771aa 0 0
+a7278 0 0
+8fe08 0 0
+c7afa 0 0
+a7a61 0 0
+d0352 0 1
+72dbe 0 0
+6b1b9 0 0
+9ba3f 0 0
+81e16 0 0
+b92bc 0 0
+99677 0 0
+d7335 0 0
+bf6c6 0 1
+7ebff 0 0
+ffe0d 0 0
+abbff 0 0
+ffe74 0 0
+c6bff 0 0
+ffed4 0 0
+e3fff 0 0
+fff08 0 1
+80993 0 0
+95e06 0 0
+8a5da 0 0
+b427c 0 0
+a4a38 0 0
+d2aec 0 0
+bee8d 0 0
+f97ae 0 1
+7adf2 0 0
+956b8 0 0
+9ce08 0 0
+b2339 0 0
+b5267 0 0
+ce7b5 0 0
+ceec8 0 0
+fff9e 0 1
diff --git a/tests/cases/held/f00.beats b/tests/cases/held/f00.beats
new file mode 100644
index 0000000..952ee65
--- /dev/null
+++ b/tests/cases/held/f00.beats
@@ -0,0 +1,65 @@
+# Generated by model/gen_cases.py, do not edit
+4c914 1 0
+5112b 0 0
+67d82 0 0
+6998f 0 0
+839f3 0 0
+831f1 0 0
+a0a63 0 0
+9ce56 0 1
+55537 0 0
+58d4b 0 0
+715a6 0 0
+71db1 0 0
+8de16 0 0
+8aa12 0 0
+a928a 0 0
+a4a79 0 1
+5453a 0 0
+709a2 0 0
+6d19b 0 0
+8d617 0 0
+86a03 0 0
+aa68f 0 0
+a0667 0 0
+c8701 0 1
+5d157 0 0
+7a5cb 0 0
+75dbe 0 0
+9763b 0 0
+8f224 0 0
+b4eb3 0 0
+a8686 0 0
+d1b2a 0 1
+6f9a3 0 0
+715ad 0 0
+8c615 0 0
+89a10 0 0
+a8287 0 0
+a2e73 0 0
+c46f7 0 0
+bd6d9 0 1
+789cb 0 0
+795c9 0 0
+95a3b 0 0
+92232 0 0
+b0aaa 0 0
+aba96 0 0
+cdf1a 0 0
+c4afa 0 1
+751ba 0 0
+95237 0 0
+8da1d 0 0
+b2ab2 0 0
+a7685 0 0
+d0b25 0 0
+bfee6 0 0
+ed799 0 1
+7d1dc 0 0
+9fe61 0 0
+96640 0 0
+bd2d6 0 0
+af2a2 0 0
+d9b4a 0 0
+c9307 0 0
+f6bbd 0 1 1
diff --git a/tests/cases/held/f01.beats b/tests/cases/held/f01.beats
new file mode 100644
index 0000000..952ee65
--- /dev/null
+++ b/tests/cases/held/f01.beats
@@ -0,0 +1,65 @@
+# Generated by model/gen_cases.py, do not edit
+4c914 1 0
+5112b 0 0
+67d82 0 0
+6998f 0 0
+839f3 0 0
+831f1 0 0
+a0a63 0 0
+9ce56 0 1
+55537 0 0
+58d4b 0 0
+715a6 0 0
+71db1 0 0
+8de16 0 0
+8aa12 0 0
+a928a 0 0
+a4a79 0 1
+5453a 0 0
+709a2 0 0
+6d19b 0 0
+8d617 0 0
+86a03 0 0
+aa68f 0 0
+a0667 0 0
+c8701 0 1
+5d157 0 0
+7a5cb 0 0
+75dbe 0 0
+9763b 0 0
+8f224 0 0
+b4eb3 0 0
+a8686 0 0
+d1b2a 0 1
+6f9a3 0 0
+715ad 0 0
+8c615 0 0
+89a10 0 0
+a8287 0 0
+a2e73 0 0
+c46f7 0 0
+bd6d9 0 1
+789cb 0 0
+795c9 0 0
+95a3b 0 0
+92232 0 0
+b0aaa 0 0
+aba96 0 0
+cdf1a 0 0
+c4afa 0 1
+751ba 0 0
+95237 0 0
+8da1d 0 0
+b2ab2 0 0
+a7685 0 0
+d0b25 0 0
+bfee6 0 0
+ed799 0 1
+7d1dc 0 0
+9fe61 0 0
+96640 0 0
+bd2d6 0 0
+af2a2 0 0
+d9b4a 0 0
+c9307 0 0
+f6bbd 0 1 1
diff --git a/tests/cases/held/f02.beats b/tests/cases/held/f02.beats
new file mode 100644
index 0000000..d880e74
--- /dev/null
+++ b/tests/cases/held/f02.beats
@@ -0,0 +1,9 @@
+# Generated by model/gen_cases.py, do not edit
+4c914 0 0
+5112b 0 0
+67d82 0 0
+6998f 0 0
+839f3 0 0
+831f1 0 0
+a0a63 0 0
+9ce56 0 1
diff --git a/tests/cases/held/f03.beats b/tests/cases/held/f03.beats
new file mode 100644
index 0000000..7f5820e
--- /dev/null
+++ b/tests/cases/held/f03.beats
@@ -0,0 +1,17 @@
+# Generated by model/gen_cases.py, do not edit
+4c914 1 0
+5112b 0 0
+67d82 0 0
+6998f 0 0
+839f3 0 0
+831f1 0 0
+a0a63 0 0
+9ce56 0 1
+55537 0 1
+58d4b 0 0
+715a6 0 0
+71db1 0 0
+8de16 0 0
+8aa12 0 0
+a928a 0 0
+a4a79 0 1
diff --git a/tests/cases/held/f04.beats b/tests/cases/held/f04.beats
new file mode 100644
index 0000000..952ee65
--- /dev/null
+++ b/tests/cases/held/f04.beats
@@ -0,0 +1,65 @@
+# Generated by model/gen_cases.py, do not edit
+4c914 1 0
+5112b 0 0
+67d82 0 0
+6998f 0 0
+839f3 0 0
+831f1 0 0
+a0a63 0 0
+9ce56 0 1
+55537 0 0
+58d4b 0 0
+715a6 0 0
+71db1 0 0
+8de16 0 0
+8aa12 0 0
+a928a 0 0
+a4a79 0 1
+5453a 0 0
+709a2 0 0
+6d19b 0 0
+8d617 0 0
+86a03 0 0
+aa68f 0 0
+a0667 0 0
+c8701 0 1
+5d157 0 0
+7a5cb 0 0
+75dbe 0 0
+9763b 0 0
+8f224 0 0
+b4eb3 0 0
+a8686 0 0
+d1b2a 0 1
+6f9a3 0 0
+715ad 0 0
+8c615 0 0
+89a10 0 0
+a8287 0 0
+a2e73 0 0
+c46f7 0 0
+bd6d9 0 1
+789cb 0 0
+795c9 0 0
+95a3b 0 0
+92232 0 0
+b0aaa 0 0
+aba96 0 0
+cdf1a 0 0
+c4afa 0 1
+751ba 0 0
+95237 0 0
+8da1d 0 0
+b2ab2 0 0
+a7685 0 0
+d0b25 0 0
+bfee6 0 0
+ed799 0 1
+7d1dc 0 0
+9fe61 0 0
+96640 0 0
+bd2d6 0 0
+af2a2 0 0
+d9b4a 0 0
+c9307 0 0
+f6bbd 0 1 1
diff --git a/tests/cases/held/stim.txt b/tests/cases/held/stim.txt
new file mode 100644
index 0000000..33cc2f5
--- /dev/null
+++ b/tests/cases/held/stim.txt
@@ -0,0 +1,389 @@
+# Generated by model/gen_cases.py, do not edit
+inrate 100
+outrate 100
+brate 100
+rrate 100
+# EVENTS from reset: enable by byte 0, unused bits, address bits 1:0 ignored
+read 02c 00000000 ffffffff 0
+write 02c 00000001 1 0
+read 02c 00000001 ffffffff 0
+read 02f 00000001 ffffffff 0
+write 02e fffffffe e 0
+read 02c 00000001 ffffffff 0
+write 02d fffffffe 1 0
+read 02c 00000000 ffffffff 0
+write 02c ffffffff f 0
+read 02c 00000001 ffffffff 0
+read 00c 00000bb8 ffffffff 0
+# 0x028, 0x030 and 0x02C with a higher address bit set answer SLVERR
+read 028 00000000 ffffffff 2
+write 028 fffffffe f 2
+read 030 00000000 ffffffff 2
+write 030 fffffffe f 2
+read 06c 00000000 ffffffff 2
+write 06c fffffffe f 2
+read 42c 00000000 ffffffff 2
+write 42c fffffffe f 2
+read 82c 00000000 ffffffff 2
+write 82c fffffffe f 2
+read 02c 00000001 ffffffff 0
+write 02c 00000000 1 0
+read 02c 00000000 ffffffff 0
+cycles 10
+irq 0
+# kernel load under hold, whose rise sets the event with the enable clear
+# load the 16 classes the frames use
+write 000 00000001 f 0
+poll 004 00000006 00000002 4000
+write 018 0000002f f 0
+write 01c fafc0800 f 0
+write 01c f507fbf5 f 0
+write 01c fff40403 f 0
+write 01c 09090463 f 0
+write 01c fa02f5fc f 0
+write 01c f60afff7 f 0
+write 01c 00000000 f 0
+write 01c 00f5fdf9 f 0
+write 01c f508fc00 f 0
+write 01c f401fe09 f 0
+write 01c 07040a48 f 0
+write 01c 0c0af503 f 0
+write 01c fbfffdfa f 0
+write 01c 00000004 f 0
+write 018 00000034 f 0
+write 01c f6fef903 f 0
+write 01c fcfb0807 f 0
+write 01c f9070305 f 0
+write 01c 07f9f937 f 0
+write 01c 0cfdff04 f 0
+write 01c 06f60401 f 0
+write 01c 00000005 f 0
+write 018 0000003f f 0
+write 01c 09f5f80a f 0
+write 01c f908fa0b f 0
+write 01c f7fd02f5 f 0
+write 01c 04f8f44c f 0
+write 01c 0104f509 f 0
+write 01c 04f80809 f 0
+write 01c 00000003 f 0
+write 018 0000006f f 0
+write 01c f7fd0706 f 0
+write 01c 0c0c0608 f 0
+write 01c f608f5fb f 0
+write 01c 03fffe31 f 0
+write 01c f9fa04fc f 0
+write 01c 0a00fe0b f 0
+write 01c 000000f4 f 0
+write 01c fbf6fef4 f 0
+write 01c f60a07f9 f 0
+write 01c 0a01f904 f 0
+write 01c fd02f65a f 0
+write 01c f7040509 f 0
+write 01c f7fb04ff f 0
+write 01c 00000008 f 0
+write 018 00000074 f 0
+write 01c faff0600 f 0
+write 01c 0300f9f8 f 0
+write 01c 07000204 f 0
+write 01c f8f5085f f 0
+write 01c 09f8f50b f 0
+write 01c 0af6fef8 f 0
+write 01c 000000f5 f 0
+write 018 0000007f f 0
+write 01c f7fcf806 f 0
+write 01c 00f9fcf9 f 0
+write 01c 0afa010b f 0
+write 01c fef70b53 f 0
+write 01c f705f602 f 0
+write 01c 0bf70303 f 0
+write 01c 00000002 f 0
+write 018 000000af f 0
+write 01c fb05f9fc f 0
+write 01c f6090b06 f 0
+write 01c 03f7ff01 f 0
+write 01c 05f40558 f 0
+write 01c 04fffff5 f 0
+write 01c f40107f5 f 0
+write 01c 00000003 f 0
+write 01c 7f7f7f7f f 0
+write 01c 7f7f7f7f f 0
+write 01c 7f7f7f7f f 0
+write 01c 7f7f7f7f f 0
+write 01c 7f7f7f7f f 0
+write 01c 7f7f7f7f f 0
+write 01c 0000007f f 0
+write 018 000000b4 f 0
+write 01c f4fc0707 f 0
+write 01c 0506fafa f 0
+write 01c 06f802f7 f 0
+write 01c faf70c54 f 0
+write 01c f6010602 f 0
+write 01c fa0206f9 f 0
+write 01c 00000001 f 0
+write 018 000000bf f 0
+write 01c 80807f80 f 0
+write 01c 807f7f80 f 0
+write 01c 807f7f80 f 0
+write 01c 807f7f7f f 0
+write 01c 7f7f8080 f 0
+write 01c 7f7f7f80 f 0
+write 01c 0000007f f 0
+write 018 000000ef f 0
+write 01c fefd0307 f 0
+write 01c 0008fbf7 f 0
+write 01c 090bf8fd f 0
+write 01c f90a0c46 f 0
+write 01c 0204f6f4 f 0
+write 01c fe01fffe f 0
+write 01c 000000f7 f 0
+write 01c 09fef6fd f 0
+write 01c 06f5fefd f 0
+write 01c 0109090a f 0
+write 01c f4f5f45d f 0
+write 01c f501f401 f 0
+write 01c 04fffe06 f 0
+write 01c 00000007 f 0
+write 018 000000f4 f 0
+write 01c 0702090a f 0
+write 01c 0004fb0b f 0
+write 01c 00fefff8 f 0
+write 01c 03f9f816 f 0
+write 01c 030bff0b f 0
+write 01c f9fc0cfe f 0
+write 01c 00000004 f 0
+write 018 000000ff f 0
+write 01c fcf4fcf7 f 0
+write 01c f8fa0c03 f 0
+write 01c f5fcf8f8 f 0
+write 01c 0509fe49 f 0
+write 01c 0cf70803 f 0
+write 01c ff0bfe07 f 0
+write 01c 00000009 f 0
+write 000 00000000 f 0
+read 02c 00000100 ffffffff 0
+cycles 10
+irq 0
+# the event stays through writes without byte 1 or bit 8, and through the neighbours
+write 02c fffffffe d 0
+read 02c 00000100 ffffffff 0
+write 02c fffffefe 2 0
+read 02c 00000100 ffffffff 0
+write 028 ffffffff f 2
+write 030 ffffffff f 2
+write 06c ffffffff f 2
+write 42c ffffffff f 2
+write 82c ffffffff f 2
+read 02c 00000100 ffffffff 0
+# ones written to CTRL and STATUS with the enable clear leave EVENTS and irq
+write 000 fffffffe f 0
+read 000 00000002 ffffffff 0
+write 004 ffffffff f 0
+read 004 00000000 00000300 0
+read 02c 00000100 ffffffff 0
+cycles 10
+irq 0
+write 000 00000000 f 0
+read 000 00000000 ffffffff 0
+read 02c 00000100 ffffffff 0
+cycles 10
+irq 0
+# enable alone raises irq, a clear by byte 1 alone drops it
+write 02c 00000001 1 0
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+write 02c 00000100 2 0
+read 02c 00000001 ffffffff 0
+cycles 10
+irq 0
+write 02c 00000000 1 0
+# STATUS polled whole through a hold and its release, enable clear
+write 000 00000001 f 0
+poll 004 ffffffff 00000003 4000
+cycles 10
+irq 0
+write 000 00000000 f 0
+poll 004 ffffffff 00000001 4000
+read 02c 00000100 ffffffff 0
+cycles 10
+irq 0
+# enabled with a stale event cleared in the same write, then held raises irq
+write 02c 00000101 f 0
+read 02c 00000001 ffffffff 0
+cycles 10
+irq 0
+write 000 00000001 f 0
+poll 004 ffffffff 00000003 4000
+cycles 10
+irq 1
+read 02c 00000101 ffffffff 0
+write 02c 00000101 f 0
+read 02c 00000001 ffffffff 0
+cycles 10
+irq 0
+# core reset with hold set: held falls and rises, and irq rises at its set edge
+align
+rst_core 4
+cycles 6
+irq 0
+cycles 1
+irq 1
+poll 004 ffffffff 00000003 50
+read 02c 00000101 ffffffff 0
+write 02c 00000101 f 0
+cycles 10
+irq 0
+# the clearing write at the edge of the rise leaves the event set
+align
+rst_core 4
+together
+post 02c 00000101 f 0
+sync
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+write 02c 00000101 f 0
+cycles 10
+irq 0
+# one aclk edge later it clears the event
+align
+rst_core 4
+cycles 2
+together
+post 02c 00000101 f 0
+sync
+read 02c 00000001 ffffffff 0
+cycles 10
+irq 0
+# a core reset of ten cycles with hold set, the rise seen by the poll
+rst_core 10
+poll 004 ffffffff 00000003 50
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+# hold cleared: the fall keeps the event, a core reset keeps the register
+write 000 00000000 f 0
+poll 004 ffffffff 00000001 4000
+read 02c 00000101 ffffffff 0
+rst_core 10
+expect_ready
+poll 004 ffffffff 00000001 50
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+# event cleared, a frame runs, hold set again: a new event
+write 02c 00000101 f 0
+cycles 10
+irq 0
+write 008 00030010 f 0
+write 00c 00000008 f 0
+write 010 00c80028 f 0
+write 014 00640320 f 0
+write 000 00000004 f 0
+beats f00.beats
+wait_out 64
+write 000 00000001 f 0
+poll 004 ffffffff 00000003 4000
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+write 02c 00000101 f 0
+write 000 00000000 f 0
+poll 004 ffffffff 00000001 4000
+# hold set in a frame behind a blocked output: no event until the frame has left
+outrate 0
+beats f01.beats
+wait_in 65
+cycles 200
+expect_valid
+write 000 00000001 f 0
+cycles 20
+read 004 00000000 00000003 0
+read 02c 00000001 ffffffff 0
+irq 0
+outrate 100
+wait_out 128
+poll 004 ffffffff 00000003 4000
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+# AXI reset of one aclk edge with held high: both bits clear, no event for that held
+rst_axi 1
+irq 0
+read 02c 00000000 ffffffff 0
+read 000 00000000 ffffffff 0
+poll 004 ffffffff 00000001 4000
+read 02c 00000000 ffffffff 0
+write 02c 00000001 1 0
+cycles 10
+irq 0
+write 000 00000001 f 0
+poll 004 ffffffff 00000003 4000
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+# AXI reset with the enable set and held high for longer
+rst_axi 4
+irq 0
+poll 004 ffffffff 00000001 4000
+read 02c 00000000 ffffffff 0
+read 000 00000000 ffffffff 0
+# an error and the held event together drive irq until both are cleared
+write 008 00030010 f 0
+write 00c 00000008 f 0
+write 010 00c80028 f 0
+write 014 00640320 f 0
+write 000 00000004 f 0
+write 000 00000002 f 0
+# no SOF
+beats f02.beats
+wait_in 136
+poll 004 00000300 00000100 4000
+cycles 10
+irq 1
+write 02c 00000101 f 0
+write 000 00000003 f 0
+poll 004 ffffffff 00000103 4000
+read 02c 00000101 ffffffff 0
+write 004 00000100 f 0
+read 004 00000000 00000300 0
+cycles 10
+irq 1
+write 02c 00000100 2 0
+read 02c 00000001 ffffffff 0
+cycles 10
+irq 0
+# both again: the errors disabled, then the event
+write 000 00000002 f 0
+poll 004 ffffffff 00000001 4000
+# early EOL
+beats f03.beats
+wait_in 152
+poll 004 00000300 00000200 4000
+write 000 00000003 f 0
+poll 004 ffffffff 00000203 4000
+read 02c 00000101 ffffffff 0
+cycles 10
+irq 1
+write 000 00000001 f 0
+cycles 10
+irq 1
+write 02c 00000000 1 0
+read 02c 00000100 ffffffff 0
+cycles 10
+irq 0
+write 000 00000003 f 0
+cycles 10
+irq 1
+write 004 00000200 f 0
+write 02c 00000100 2 0
+read 004 00000000 00000300 0
+read 02c 00000000 ffffffff 0
+cycles 10
+irq 0
+# released, and the frame after the errors
+write 000 00000000 f 0
+beats f04.beats
+wait_out 192
+poll 004 ffffffff 00000001 4000
+end
