diff -ruN a/model/roi_model.py b/model/roi_model.py
--- a/model/roi_model.py	2026-12-22 00:17:32.959878456 +0000
+++ b/model/roi_model.py	2026-12-22 00:17:32.962752576 +0000
@@ -23,6 +23,7 @@
 FLAG_MISMATCH = 2
 FLAG_LIST = 4
 FLAG_LOST = 8
+FLAG_KEEP_ALL = 16
 
 
 # CRC-32
@@ -174,6 +175,7 @@
         return (self.registers[address] >> low) & ((1 << width) - 1)
 
     roi_list = property(lambda self: self.field(0, 0, 1))
+    keep_all = property(lambda self: self.field(0, 1, 1))
     lane_reset = property(lambda self: self.field(0, 4, 4))
     half_row = property(lambda self: self.field(1, 0, 8))
     half_col = property(lambda self: self.field(1, 8, 8))
@@ -289,6 +291,7 @@
         self.loose = loose            # full kept halfwords without CRC
         self.mark = mark
         self.optional = optional      # sensor whose missing bit in the header says if the frame comes
+        self.either = None            # (write, words with the old KEEP_ALL); words has the new value
 
 
 # ENGINE
@@ -307,9 +310,13 @@
         self.optional = 0
         self.flags = FLAG_LIST if list_wanted else 0
         self.frames = {}
+        self.bodies = {}
         self.space = BANK_ENTRIES - (bank.total if list_wanted else 0) - 16
         self.space_known = True
         self.opened_ns = None
+        self.keep_write = None        # (write, old value, new value) of a KEEP_ALL change while open
+        self.header_out = None
+        self.data_out = []
 
     @property
     def closed(self):
@@ -322,6 +329,7 @@
     SPACE_MARGIN = 8              # entries near the end of the bank whose outcome is not fixed
 
     def __init__(self):
+        self.keep_writes = 0
         self.reset()
 
     def reset(self):
@@ -336,14 +344,40 @@
         self.counters = dict(late=0, bad=0, lost=0, timeouts=0, unknown=0)
         self.now_ns = 0.0
         self.fuzzy_counters = set()
+        self.unsent = []
 
     # track input
 
     def configure(self, words):
         for word in words:
+            old = self.config.keep_all
             self.config.write(word)
+            self._keep_all_written(old)
         self._run()
 
+    def sent(self):
+        """Every output word so far has been taken, so no finished event is open."""
+        self.unsent = []
+
+    def _keep_all_written(self, old):
+        """A KEEP_ALL change leaves every frame of an open event free to take the
+        old or the new value, and its flag 4 free as well. An event is open until
+        its output has been taken, so finished events count until sent()."""
+        new = self.config.keep_all
+        if new == old:
+            return
+        events = self.unsent + ([self.current] if self.current else []) + list(self.pending)
+        if not events:
+            return
+        self.keep_writes += 1
+        for event in events:
+            if event.keep_write is not None:
+                raise RuntimeError(f"event {event.trigger:04X} open at two KEEP_ALL changes")
+            event.keep_write = (self.keep_writes, old, new)
+            self._check_either_space(event)
+            if event.header_out is not None:
+                self._either_output(event)
+
     def track_packet(self, trigger, tracks, list_flag=False):
         bank = RoiBank()
         for word in tracks:
@@ -384,12 +418,18 @@
         self.lanes[lane].append(frame)
         self._run()
 
-    def lane_reset(self, mask, taken=0):
+    def lane_reset(self, mask, taken=0, keep_all=None):
         """CONTROL write of LANE_RESET. A lane in taken still has frames that the
         engine took from it before the write, so its reset waits for lane_read().
-        Clearing the bit before then cancels the reset."""
+        Clearing the bit before then cancels the reset. The write carries
+        KEEP_ALL as it stands unless keep_all is given."""
         old = self.config.lane_reset
-        self.config.write((self.config.registers[0] & ~0xF0) | ((mask & 0xF) << 4))
+        old_keep = self.config.keep_all
+        control = (self.config.registers[0] & ~0xF0) | ((mask & 0xF) << 4)
+        if keep_all is not None:
+            control = (control & ~0x2) | (0x2 if keep_all else 0)
+        self.config.write(control)
+        self._keep_all_written(old_keep)
         for lane in range(4):
             bit = 1 << lane
             if mask & bit and not old & bit:
@@ -503,10 +543,11 @@
         sensor = frame.sensor
         bit = 1 << sensor
         over = bool(event.bank.over & bit)
-        kept = reduce_halfwords(frame.body(), event.bank.rects[sensor], over)
-        rebuilt = with_crc(kept)
-        entries = (len(rebuilt) + 3) // 4
-        extra = max(0, entries - 2)
+        event.bodies[sensor] = (frame.body(), over)
+        kept = reduce_halfwords(frame.body(), event.bank.rects[sensor], over or self.config.keep_all)
+        extra = self._extra_entries(kept)
+        if event.keep_write is not None:
+            extra = max(self._extra_entries(outcome) for outcome in self._outcomes(event, sensor))
         loose = False
         if frame.truncated:
             loose = True
@@ -538,11 +579,48 @@
                 event.space_known = False
         event.received |= bit
         event.frames[sensor] = (kept, loose)
+        if event.keep_write is not None:
+            self._check_either_space(event)
+
+    @staticmethod
+    def _extra_entries(kept):
+        return max(0, (len(kept) + 2 + 3) // 4 - 2)
+
+    def _outcomes(self, event, sensor):
+        """Kept halfwords of a frame with the old and with the new KEEP_ALL."""
+        body, over = event.bodies[sensor]
+        rects = event.bank.rects[sensor]
+        return [reduce_halfwords(body, rects, over or value) for value in event.keep_write[1:]]
+
+    def _check_either_space(self, event):
+        """A frame that may take either value is checked whole, so the bank must
+        hold every frame of the event with the longer outcome."""
+        used = 0
+        for sensor, (kept, loose) in event.frames.items():
+            if loose:
+                raise RuntimeError(f"cut frame in event {event.trigger:04X} open at a KEEP_ALL change")
+            used += max(self._extra_entries(outcome) for outcome in self._outcomes(event, sensor))
+        full = BANK_ENTRIES - (event.bank.total if event.list_wanted else 0) - 16
+        if used + self.SPACE_MARGIN > full:
+            raise RuntimeError(f"event {event.trigger:04X} open at a KEEP_ALL change may fill its bank")
+
+    def _either_output(self, event):
+        write = event.keep_write[0]
+        event.header_out.care[2] &= ~(FLAG_KEEP_ALL << 24) & 0xFFFFFFFF
+        for sensor, item in event.data_out:
+            old, new = (pack_words(with_crc(kept)) for kept in self._outcomes(event, sensor))
+            item.words = new
+            item.care = [0xFFFFFFFF] * len(new)
+            if old != new:
+                item.either = (write, old)
 
     def _finish(self):
         event = self.current
         self.current = None
         self.events_out += 1
+        self.unsent.append(event)
+        if self.config.keep_all:
+            event.flags |= FLAG_KEEP_ALL
         bank = event.bank
         nroi = bank.total
         header = [0xE0000000 | event.trigger,
@@ -565,8 +643,8 @@
             flag_care &= ~4
         if event.flags & FLAG_TIMEOUT and event.missing:
             flags |= 8
-        self.output.append(OutFrame(header, flags=flags, flag_care=flag_care, care=care,
-                                    mark=True))
+        event.header_out = OutFrame(header, flags=flags, flag_care=flag_care, care=care, mark=True)
+        self.output.append(event.header_out)
         if event.list_wanted:
             words = [0xE1000000 | nroi]
             for sensor in range(8):
@@ -581,6 +659,9 @@
             words = pack_words(with_crc(kept))
             optional = sensor if event.optional & (1 << sensor) else None
             self.output.append(OutFrame(words, loose=kept if loose else None, optional=optional))
+            event.data_out.append((sensor, self.output[-1]))
+        if event.keep_write is not None:
+            self._either_output(event)
 
 
 if __name__ == "__main__":
