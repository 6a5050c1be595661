diff -ruN a/model/block.py b/model/block.py
--- a/model/block.py
+++ b/model/block.py
@@ -29,7 +29,9 @@
     "DESC_DROPPED": 3,
     "CB_SHORT": 4,
     "FLUSHED": 5,
+    "CB_LONG": 6,
 }
+EVENT_MASK = 0x7F
 
 # Register offsets
 DESC_TAG_QM = 0x00
@@ -98,6 +100,7 @@
         self.pending: deque[Beat] = deque()
         self.waiting: Beat | None = None
         self.current: _Codeblock | None = None
+        self.long_tag: int | None = None
         self.core_ready = True
         self.outputs: list[Output] = []
         self.events: list[Event] = []
@@ -146,6 +149,7 @@
         self.pending.clear()
         self.waiting = None
         self.current = None
+        self.long_tag = None
         self.cb_count = 0
         self._event("FLUSHED", None)
         self.core_ready = not hold
@@ -196,9 +200,9 @@
             if self.push(self.staged_descriptor()) is not None:
                 return "ERROR"
         elif offset == EVENTS:
-            self.event_bits &= ~value & 0x3F
+            self.event_bits &= ~value & EVENT_MASK
         elif offset == IRQ_ENABLE:
-            self.irq_enable = value & 0x3F
+            self.irq_enable = value & EVENT_MASK
         return "OKAY"
 
     def read(self, offset: int, size: int = 2) -> tuple[str, int]:
@@ -234,7 +238,7 @@
     def _event(self, kind: str, tag: int | None) -> None:
         self.events.append(Event(kind, tag))
         self.event_bits |= 1 << EVENT_BITS[kind]
-        if kind in ("CB_DROPPED", "CB_SHORT"):
+        if kind in ("CB_DROPPED", "CB_SHORT", "CB_LONG"):
             self.error_tag = (self.error_tag & 0xFF00) | tag
         elif kind == "DESC_DROPPED":
             self.error_tag = (self.error_tag & 0x00FF) | tag << 8
@@ -252,6 +256,7 @@
                 return
             beat = self.pending.popleft()
             if beat.first:
+                self.long_tag = None
                 self._close_short()
                 if not self._bind(beat):
                     self.waiting = beat
@@ -278,8 +283,12 @@
         return False
 
     def _accumulate(self, beat: Beat) -> None:
-        # Beats with no open codeblock (after a drop, a reset or a complete codeblock) are discarded
+        # Beats with no open codeblock (after a drop, a reset or a complete codeblock) are discarded, and the first
+        # of them after a complete codeblock reports it long
         if self.current is None or self.current.complete:
+            if self.long_tag is not None:
+                self._event("CB_LONG", self.long_tag)
+                self.long_tag = None
             return
         self.current.beats.append(beat.data)
         if self.current.complete:
@@ -297,6 +306,8 @@
         self.outputs.append(Output(desc.tag, tuple(expected_words(desc, llrs)), short))
         self._event("CB_DONE", desc.tag)
         self.current = None
+        if not short:
+            self.long_tag = desc.tag
 
 
 @dataclass
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -356,6 +356,127 @@
     check("hsize", block.write(0x00, 0, size=1), "ERROR")
 
 
+def long_codeblocks():
+    # The interface description's example: E = 1,024 at Qm = 8 asks for 64 beats and 80 arrive. Beat 65 reports
+    # CB_LONG once, and the output is that of the 64 beats alone.
+    d = desc(tag=0x31, e=1024, qm=8)
+    generator = random.Random(5)
+    llrs = [generator.randint(-128, 127) for _ in range(1024)]
+    sent = beats(d, llrs)
+    extra = [generator.getrandbits(128) for _ in range(16)]
+    plain = Block()
+    plain.push(d)
+    plain.codeblock(0x31, sent)
+    block = Block()
+    block.push(d)
+    block.codeblock(0x31, sent + extra)
+    check("long beats", len(sent), 64)
+    check("long events", block.events, [Event("CB_DONE", 0x31), Event("CB_LONG", 0x31)])
+    check("long output", block.outputs, plain.outputs)
+    check("long event bits", block.read(0x24), ("OKAY", 0x41))
+    check("long error tag", block.read(0x2C), ("OKAY", 0x31))
+    check("long count", block.read(0x30), ("OKAY", 1))
+
+    # One extra beat after a codeblock of one beat, then a first beat at once: the next codeblock binds as usual
+    block = Block()
+    for tag in (1, 2):
+        block.push(one_beat(tag)[0])
+    block.codeblock(1, one_beat(1)[1] * 2)
+    block.codeblock(2, one_beat(2)[1])
+    check("long then first", block.events,
+          [Event("CB_DONE", 1), Event("CB_LONG", 1), Event("CB_DONE", 2)])
+    check("long then first outputs", [output.tag for output in block.outputs], [1, 2])
+
+    # The tag rule after extra beats: an older descriptor is discarded, an older codeblock is dropped
+    block = Block()
+    for tag in (1, 2, 3):
+        block.push(one_beat(tag)[0])
+    block.codeblock(1, one_beat(1)[1] * 3)
+    block.codeblock(3, one_beat(3)[1])
+    check("long then newer tag", block.events,
+          [Event("CB_DONE", 1), Event("CB_LONG", 1), Event("DESC_DROPPED", 2), Event("CB_DONE", 3)])
+    block = Block()
+    for tag in (1, 2):
+        block.push(one_beat(tag)[0])
+    block.codeblock(1, one_beat(1)[1] * 2)
+    block.codeblock(0, one_beat(0)[1] * 4)
+    check("long then older tag", block.events, [Event("CB_DONE", 1), Event("CB_LONG", 1), Event("CB_DROPPED", 0)])
+    check("long then older error tag", block.read(0x2C), ("OKAY", 0))
+
+    # Beats of a dropped codeblock, beats after a core reset and beats with nothing bound raise nothing
+    block = Block()
+    for tag in (8, 9):
+        block.push(one_beat(tag)[0])
+    block.codeblock(8, one_beat(8)[1])
+    block.codeblock(3, one_beat(3)[1] * 6)
+    check("dropped beats", block.events, [Event("CB_DONE", 8), Event("CB_DROPPED", 3)])
+    block = Block()
+    block.push(one_beat(8)[0])
+    block.codeblock(8, one_beat(8)[1])
+    block.core_reset()
+    block.codeblock(8, one_beat(8)[1] * 3, first=False)
+    check("reset before extra beats", block.events, [Event("CB_DONE", 8), Event("FLUSHED", None)])
+    block = Block()
+    block.codeblock(4, one_beat(4)[1] * 3, first=False)
+    check("nothing bound", block.events, [])
+
+    # A short codeblock, then the next one too long: ERROR_TAG ends with the later tag
+    d1 = desc(tag=1, e=8)
+    d2 = desc(tag=2, e=8)
+    values = beats(d1, list(range(8)))
+    block = Block()
+    block.push(d1)
+    block.push(d2)
+    block.codeblock(1, values[:1])
+    block.codeblock(2, values + values)
+    check("short then long", block.events,
+          [Event("CB_SHORT", 1), Event("CB_DONE", 1), Event("CB_DONE", 2), Event("CB_LONG", 2)])
+    check("short then long error tag", block.read(0x2C), ("OKAY", 2))
+
+    # A first beat that waits for its descriptor ends the codeblock before it, so later beats are its own
+    block = Block()
+    block.push(one_beat(5)[0])
+    block.codeblock(5, one_beat(5)[1])
+    block.codeblock(6, beats(desc(tag=6, e=8), list(range(8))) + [0, 0])
+    check("waiting first beat", block.events, [Event("CB_DONE", 5)])
+    block.push(desc(tag=6, e=8))
+    check("bound after wait", block.events, [Event("CB_DONE", 5), Event("CB_DONE", 6), Event("CB_LONG", 6)])
+
+    # Bit 6 of EVENTS and IRQ_ENABLE: write 1 to clear, the interrupt, and each reset's effect
+    block = Block()
+    block.push(one_beat(7)[0])
+    block.codeblock(7, one_beat(7)[1] * 2)
+    check("enable width", (block.write(0x28, 0xFFFFFFFF), block.read(0x28)), ("OKAY", ("OKAY", 0x7F)))
+    block.write(0x28, 0x40)
+    block.write(0x24, 0x01)
+    check("long irq", block.irq, True)
+    block.write(0x28, 0x3F)
+    check("long masked", block.irq, False)
+    block.write(0x28, 0x40)
+    block.write(0x24, 0x3F)
+    check("long kept by other bits", block.read(0x24), ("OKAY", 0x40))
+    block.core_reset()
+    check("core reset keeps long", (block.read(0x24), block.read(0x28), block.read(0x2C)),
+          (("OKAY", 0x60), ("OKAY", 0x40), ("OKAY", 7)))
+    block.fabric_reset()
+    check("fabric reset clears long", (block.read(0x24), block.read(0x28), block.read(0x2C)),
+          (("OKAY", 0x20), ("OKAY", 0), ("OKAY", 0)))
+    block = Block()
+    block.push(one_beat(7)[0])
+    block.codeblock(7, one_beat(7)[1] * 2)
+    block.write(0x24, 0x40)
+    check("long cleared by write", (block.read(0x24), block.irq), (("OKAY", 0x01), False))
+
+    # A fabric reset leaves the core armed, so an extra beat after it still reports
+    block = Block()
+    block.push(one_beat(9)[0])
+    block.codeblock(9, one_beat(9)[1])
+    block.fabric_reset()
+    block.beat(0)
+    check("fabric reset before extra beat", (block.events[-1], block.read(0x24)),
+          (Event("CB_LONG", 9), ("OKAY", 0x40)))
+
+
 def main():
     tiny_codeblock()
     filler_and_wrap()
@@ -366,6 +487,7 @@
     refusals()
     tag_rule()
     short_and_resets()
+    long_codeblocks()
     if failures:
         print(f"{len(failures)} check(s) failed")
         return 1
