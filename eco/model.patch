diff -ruN a/model/carrier_model.py b/model/carrier_model.py
--- a/model/carrier_model.py	2026-12-21 15:29:49.000000000 +0000
+++ b/model/carrier_model.py	2026-12-21 23:19:40.290093922 +0000
@@ -6,8 +6,12 @@
 REGISTERS = ("MODULATION", "RADIUS0", "RADIUS1", "RADIUS2", "THRESH01", "THRESH12",
              "GAIN0", "GAIN1", "GAIN2", "OFFSET0", "OFFSET1", "OFFSET2", "FGAIN")
 WIDTHS = (2, 10, 10, 10, 10, 10, 8, 8, 8, 12, 12, 12, 8)
+FREQUENCY_ADDRESS = 30
 STATUS_ADDRESS = 31
 
+# a read sampled this many edges after the beat that ends a closing reference run sees the new frequency
+FREQUENCY_DELAY = 60
+
 OVERFLOW, LONG, INDEX, CONFLICT, DROPPED = 1, 2, 4, 8, 16
 ALL_FLAGS = 0x1F
 
@@ -39,14 +43,13 @@
 
 
 class Frame:
-    __slots__ = ("number", "index", "params", "discarded", "f_prev", "opened")
+    __slots__ = ("number", "index", "params", "discarded", "opened")
 
     def __init__(self, number, index, entry):
         self.number = number
         self.index = index
         self.discarded = entry is None
         self.params = None if entry is None else ar.RingParams(entry)
-        self.f_prev = None
         self.opened = False
 
 
@@ -102,6 +105,9 @@
         self.frame_count = 0
         self.segment_count = 0
         self.epoch_replies = []
+        self.epoch = 0
+        self.frequency_updates = []
+        self.frequency_reads = []
         self.reset_state()
 
     def reset_state(self):
@@ -114,6 +120,10 @@
         self.run = None
         self.reference = None
         self.segment = None
+        self.frequency = 0
+        self.frequency_register = 0
+        self.frequency_pending = []
+        self.last_frequency_read = None
 
     def run_lines(self, lines):
         release = None
@@ -140,9 +150,11 @@
         self.items.append(["RESET"])
         self.note_overflow_clear(line)
         self.reset_state()
+        self.epoch += 1
 
     # classification
     def beat(self, line, edge, data, user):
+        self.beat_edge = edge
         tag = user & 0xF
         if tag == 0x8:
             self.configuration(line, edge, data)
@@ -213,7 +225,7 @@
         if run is None:
             return
         self.run = None
-        closing = (run.phase(), run.kind)
+        closing = (run.phase(), run.kind, self.beat_edge)
         if self.segment is not None:
             self.close_segment(closing)
         if run.kind == "header" and self.frame.discarded:
@@ -237,19 +249,20 @@
         params = frame.params
         symbols = segment.symbols
         length = len(symbols)
-        phi_open, open_kind = segment.opening
+        phi_open, open_kind, _ = segment.opening
 
+        # one frequency for the block, kept across frame starts
         if closing is None:
-            freq = frame.f_prev if frame.f_prev is not None else 0
+            freq = 0 if segment.first else self.frequency
         else:
-            phi_close, close_kind = closing
+            phi_close, close_kind, close_edge = closing
             measured = ar.measured_frequency(phi_open, phi_close, ar.D_OPEN[open_kind],
                                              ar.D_CLOSE[close_kind], length)
             if segment.first:
                 freq = measured
             else:
-                freq = ar.frequency_update(frame.f_prev, measured, params.fgain)
-            frame.f_prev = freq
+                freq = ar.frequency_update(self.frequency, measured, params.fgain)
+            self.load_frequency(close_edge, freq, segment.first, measured, params.fgain)
 
         metrics = []
         for i, q, _ in symbols:
@@ -286,6 +299,17 @@
             a20, points, k = metrics[j]
             theta = ar.loop_step(theta, a20, points, k, freq, 1)
 
+    def load_frequency(self, edge, freq, first, measured, fgain):
+        self.frequency_updates.append((self.epoch, edge, self.frequency, freq, first, measured, fgain))
+        self.frequency = freq
+        self.frequency_pending.append((edge + FREQUENCY_DELAY, freq))
+
+    def frequency_at(self, edge):
+        while self.frequency_pending and self.frequency_pending[0][0] <= edge:
+            self.frequency_register = self.frequency_pending.pop(0)[1]
+        self.last_frequency_read = edge
+        return ar.sat(self.frequency_register, -2048, 2047) & 0xFFF
+
     # configuration packets and status
     def configuration(self, line, edge, word):
         if self.pending_write is not None:
@@ -342,6 +366,11 @@
         if address == STATUS_ADDRESS:
             overflow, mask = self.overflow_view(line)
             value = (self.flags & ~OVERFLOW) | overflow
+        elif address == FREQUENCY_ADDRESS:
+            if entry >= self.table_entries:
+                self.flags |= INDEX
+            value = self.frequency_at(edge)
+            self.frequency_reads.append((self.epoch, edge, value, self.frequency_register))
         elif entry >= self.table_entries:
             self.flags |= INDEX
             value = 0
diff -ruN a/model/dvbs2.py b/model/dvbs2.py
--- a/model/dvbs2.py	2026-12-21 15:29:49.000000000 +0000
+++ b/model/dvbs2.py	2026-12-21 23:19:40.289824497 +0000
@@ -122,9 +122,15 @@
         if entry < 32 and address < len(REGISTERS):
             self.table[entry][REGISTERS[address]] = value & ((1 << WIDTHS[address]) - 1)
 
-    def read(self, entry, address, into=None):
+    def read(self, entry, address, into=None, after=None):
+        """Queue a read. With after, its beat is placed that many cycles after the last header or pilot
+        symbol scheduled ahead of it, and the symbols around it keep their order."""
         target = self.queue if into is None else into
-        target.append(("beat", "config", config_header(OPCODE_READ, entry, address), TAG_CONFIG, None))
+        word = config_header(OPCODE_READ, entry, address)
+        if after is None:
+            target.append(("beat", "config", word, TAG_CONFIG, None))
+        else:
+            target.append(("timed", after, word, TAG_CONFIG))
 
     def flush(self, into=None):
         target = self.queue if into is None else into
@@ -219,8 +225,10 @@
         half_tokens = 0
         wasted = []
         full = False
+        timed = {}
+        last_reference = None
 
-        def cycle(beat=None, rst_n=1):
+        def line(beat, rst_n):
             nonlocal half_tokens
             if half_tokens == capacity:
                 wasted.append(len(lines))
@@ -231,6 +239,17 @@
             else:
                 lines.append((rst_n, 1, beat[0], beat[1]))
 
+        # a timed beat takes the place of an idle cycle, or goes ahead of the beat due in its cycle
+        def cycle(beat=None, rst_n=1):
+            if len(lines) in timed:
+                if not rst_n:
+                    raise RuntimeError("timed beat at line %d falls into a reset" % len(lines))
+                while len(lines) in timed:
+                    line(timed.pop(len(lines)), 1)
+                if beat is None:
+                    return
+            line(beat, rst_n)
+
         for item in self.queue:
             kind = item[0]
             if kind == "beat":
@@ -247,6 +266,16 @@
                     meta[len(lines) - 1] = info
                 else:
                     cycle((word, user))
+                if beat_kind in ("header", "pilot"):
+                    last_reference = len(lines) - 1
+            elif kind == "timed":
+                _, after, word, user = item
+                if last_reference is None:
+                    raise RuntimeError("timed beat with no reference ahead of it")
+                target = last_reference + after
+                if target < len(lines) or target in timed:
+                    raise RuntimeError("timed beat at line %d cannot be placed" % target)
+                timed[target] = (word, user)
             elif kind == "idle":
                 for _ in range(item[1]):
                     cycle()
@@ -254,13 +283,18 @@
                 while half_tokens < capacity - 1:
                     cycle()
             elif kind == "reset":
+                if timed:
+                    raise RuntimeError("timed beat at line %d placed beyond a reset" % min(timed))
                 for _ in range(item[1]):
                     cycle(rst_n=0)
                 half_tokens = 0
+                last_reference = None
             elif kind == "rate":
                 full = item[1]
             elif kind == "mark":
                 marks[item[1]] = len(lines)
+        while timed:
+            cycle()
         return lines, meta, marks, wasted
 
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 15:29:49.000000000 +0000
+++ b/model/make_cases.py	2026-12-21 23:19:40.289935585 +0000
@@ -3,7 +3,8 @@
 import sys
 import time
 
-from model.carrier_model import CarrierModel, format_items
+from model import cr_arith as ar
+from model.carrier_model import FREQUENCY_DELAY, CarrierModel, format_items
 from model.dvbs2 import (BURST_BOUND, OPCODE_FLUSH, OPCODE_IGNORED, OPCODE_WRITE, TAG_CONFIG, Channel, Stream,
                          burst_excess, config_header, data_symbol_count, fill)
 from model.schedule import PILOT_SPACING, SEGMENT_SPACING, SPACING_SEGMENTS
@@ -12,8 +13,15 @@
 TAIL = 30000
 RESET_CYCLES = 8
 NOMINAL_ESN0_DB = (14.0, 18.0, 20.0, 23.0)
+FREQ = 30
 STATUS = 31
 
+# FREQ reads by edge after the last beat of a closing reference run. The beat that ends the run
+# follows it directly in every case, so the new value is due from 61 on
+EDGE_READS = (60, 61)
+NEAR_READS = (57, 60, 61, 64)
+WIDE_READS = (54, 59, 60, 61, 62, 67)
+
 
 class Case:
     def __init__(self, name, text, stream, mode="strict"):
@@ -25,6 +33,8 @@
         self.require = []
         self.overflow_frame = None
         self.below_spacing = None
+        self.dropped_reads = 0
+        self.frequency_edges = 0
         self.model = None
 
 
@@ -44,6 +54,19 @@
     return inserts.setdefault(position, [])
 
 
+def frequency_reads(stream, inserts, position, offsets, entry=0):
+    # offsets count from the last beat of the reference run that ends at this position
+    for offset in offsets:
+        stream.read(entry, FREQ, into=insert(inserts, position), after=offset)
+
+
+def segment_reads(stream, inserts, entry, size, offset=700):
+    count = data_symbol_count(stream.table[entry]["MODULATION"], size)
+    for start in range(0, count, 1440):
+        if start + offset < count:
+            stream.read(entry, FREQ, into=insert(inserts, start + offset))
+
+
 def terminate(stream, entry):
     # the closing header ends the last segment, and its one data symbol stays open
     frame(stream, entry, "short", truncate=1)
@@ -53,34 +76,80 @@
 # single constellation runs
 def case_qpsk():
     stream = new_stream(1, 0.9e-4)
-    frame(stream, 0, "normal")
-    frame(stream, 0, "short")
+
+    # FREQ is 0 from power-up until the second reference's segment has its estimate
+    stream.read(0, FREQ)
+    inserts = {}
+    stream.read(0, FREQ, into=insert(inserts, 700))
+    for block, offsets in ((1, NEAR_READS), (2, WIDE_READS), (3, EDGE_READS), (12, NEAR_READS),
+                           (21, EDGE_READS)):
+        frequency_reads(stream, inserts, 1440 * block, offsets)
+    frame(stream, 0, "normal", inserts=inserts)
+
+    # the frame start keeps F, and the header's update and the first segment's raw value follow
+    inserts = {}
+    stream.read(0, FREQ, into=insert(inserts, ("header", 40)))
+    frequency_reads(stream, inserts, 0, WIDE_READS)
+    stream.read(0, FREQ, into=insert(inserts, 700))
+    frequency_reads(stream, inserts, 1440, NEAR_READS)
+    stream.read(0, FREQ, into=insert(inserts, 5000))
+    frame(stream, 0, "short", inserts=inserts)
     terminate(stream, 0)
-    return Case("qpsk", "QPSK normal and short frames, table entry 0", stream)
+    for offset in EDGE_READS:
+        stream.read(0, FREQ, after=offset)
+    case = Case("qpsk", "QPSK normal and short frames, table entry 0, FREQ from power-up and on both sides "
+                "of its update edge", stream)
+    case.frequency_edges = 7
+    return case
 
 
 def case_psk8():
     stream = new_stream(2, -0.7e-4)
-    frame(stream, 1, "short")
-    frame(stream, 1, "short")
+    inserts = {}
+    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=1)
+    frequency_reads(stream, inserts, 2880, NEAR_READS, entry=1)
+    segment_reads(stream, inserts, 1, "short")
+    frame(stream, 1, "short", inserts=inserts)
+    inserts = {}
+    frequency_reads(stream, inserts, 0, NEAR_READS, entry=1)
+    frequency_reads(stream, inserts, 2880, EDGE_READS, entry=1)
+    frame(stream, 1, "short", inserts=inserts)
     terminate(stream, 1)
-    return Case("psk8", "8PSK short frames, table entry 1", stream)
+    case = Case("psk8", "8PSK short frames, table entry 1, negative FREQ", stream)
+    case.frequency_edges = 4
+    return case
 
 
 def case_apsk16():
     stream = new_stream(3, 1.0e-4)
-    frame(stream, 2, "normal")
-    frame(stream, 2, "short")
+    inserts = {}
+    for block in (1, 6, 11):
+        frequency_reads(stream, inserts, 1440 * block, EDGE_READS, entry=2)
+    frame(stream, 2, "normal", inserts=inserts)
+    inserts = {}
+    frequency_reads(stream, inserts, 0, NEAR_READS, entry=2)
+    segment_reads(stream, inserts, 2, "short")
+    frame(stream, 2, "short", inserts=inserts)
     terminate(stream, 2)
-    return Case("apsk16", "16APSK normal and short frames, table entry 2", stream)
+    case = Case("apsk16", "16APSK normal and short frames, table entry 2", stream)
+    case.frequency_edges = 4
+    return case
 
 
 def case_apsk32():
     stream = new_stream(4, -1.0e-4)
-    frame(stream, 3, "normal")
-    frame(stream, 3, "short")
+    inserts = {}
+    for block in (1, 3, 7):
+        frequency_reads(stream, inserts, 1440 * block, EDGE_READS, entry=3)
+    frame(stream, 3, "normal", inserts=inserts)
+    inserts = {}
+    frequency_reads(stream, inserts, 0, EDGE_READS, entry=3)
+    segment_reads(stream, inserts, 3, "short")
+    frame(stream, 3, "short", inserts=inserts)
     terminate(stream, 3)
-    return Case("apsk32", "32APSK normal and short frames, table entry 3", stream)
+    case = Case("apsk32", "32APSK normal and short frames, table entry 3", stream)
+    case.frequency_edges = 4
+    return case
 
 
 # frame by frame changes
@@ -98,14 +167,21 @@
         for address, value in registers.items():
             stream.write(entry, address, value)
     stream.read(11, 12)
+
+    # FREQ in every segment, smoothed with each frame's own FGAIN
     for entry, size in ((10, "short"), (9, "short"), (11, "short"), (8, "short")):
-        frame(stream, entry, size)
+        inserts = {}
+        frequency_reads(stream, inserts, 0, EDGE_READS, entry=entry)
+        segment_reads(stream, inserts, entry, size)
+        frame(stream, entry, size, inserts=inserts)
 
     # a pilot block directly after the header opens the first segment
-    # ignored writes pad the block so that the two references end 66 beats apart
+    # ignored writes and two FREQ reads pad the block so that the two references end 66 beats apart
     inserts = {}
-    for _ in range(15):
+    for _ in range(14):
         stream.write(12, 20, 0, into=insert(inserts, ("pilot", 0, 18)))
+    frequency_reads(stream, inserts, ("pilot", 0, 0), EDGE_READS, entry=3)
+    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=3)
     frame(stream, 3, "short", leading_pilots=True, inserts=inserts)
 
     # the last segment of a short QPSK frame arrives as one burst at the bound, and two short 32APSK
@@ -117,8 +193,11 @@
     frame(stream, 3, "short")
     frame(stream, 3, "short")
     terminate(stream, 3)
-    return Case("mixed", "frame by frame changes among the four constellations and table entries 3, 8 to 11, "
-                "a burst at the bound ahead of short 32APSK frames", stream)
+    case = Case("mixed", "frame by frame changes among the four constellations and table entries 3, 8 to 11, "
+                "FREQ in every segment of the changing frames, a burst at the bound ahead of short 32APSK frames",
+                stream)
+    case.frequency_edges = 5
+    return case
 
 
 # sustained workload
@@ -193,6 +272,12 @@
     stream.write(3, 5, 225, into=insert(inserts, 100))
     stream.read(3, 3, into=insert(inserts, ("pilot", 1, 5)))
     stream.read(3, 5, into=insert(inserts, 1001))
+
+    # the sixth read of a burst is dropped when some of the reads are FREQ
+    for entry, address in ((0, FREQ), (5, 1), (20, FREQ), (0, STATUS), (9, FREQ), (1, FREQ)):
+        stream.read(entry, address, into=insert(inserts, 2000))
+    stream.read(0, STATUS, into=insert(inserts, 2100))
+    stream.write(0, STATUS, 0x10, into=insert(inserts, 2101))
     frame(stream, 3, "short", inserts=inserts)
 
     # a write one beat ahead of the frame start is seen, one inside the header is not
@@ -210,38 +295,85 @@
     for entry in range(table_entries):
         stream.write(entry, 4, 0x100 + entry)
         stream.idle(2)
+
+    # FREQ at every entry index, where writes to it are ignored and change no other register
+    stream.write(0, STATUS, 0x1F)
+    stream.write(3, FREQ, 0x155)
+    stream.read(3, FREQ)
+    stream.read(0, STATUS)
+    stream.idle(8)
+    if table_entries < 32:
+        stream.write(table_entries, FREQ, 0x2AA)
+        stream.read(0, STATUS)
+        stream.write(0, STATUS, 0x1F)
+        stream.read(31, FREQ)
+        stream.read(0, STATUS)
+        stream.write(0, STATUS, 0x1F)
+        stream.idle(8)
+    for entry in range(32):
+        stream.write(entry, FREQ, 0x800 | entry)
+        stream.read(entry, FREQ)
+        stream.idle(1)
+    stream.read(0, STATUS)
+    stream.write(0, STATUS, 0x1F)
+    stream.idle(8)
+
     for entry in range(table_entries):
         for address in range(13):
             stream.read(entry, address)
             stream.idle(3)
     terminate(stream, 3)
-    return Case("config", "table writes and reads during traffic, outstanding read bound, status clear", stream)
+    case = Case("config", "table writes and reads during traffic, outstanding read bound, status clear, FREQ "
+                "at every entry index. FREQ saturation is not exercised, because it needs a frequency beyond the "
+                "input contract", stream)
+    case.dropped_reads = 8
+    return case
 
 
 # flush
 def case_flush():
     stream = new_stream(8, 0.7e-4)
-    frame(stream, 2, "short")
+    inserts = {}
+    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=2)
+    frame(stream, 2, "short", inserts=inserts)
 
     # the header closes the frame's last segment, and the flush closes a one-symbol segment right
     # behind it, so both ask for their combiner step within a few cycles
+    # the header's FREQ update still arrives, and the flushed first segment loads nothing
     frame(stream, 3, "short", truncate=1)
     stream.flush()
+    stream.read(0, FREQ)
+    for offset in WIDE_READS:
+        stream.read(0, FREQ, after=offset)
 
     inserts = {}
+    stream.read(0, FREQ, into=insert(inserts, ("header", 30)))
+    frequency_reads(stream, inserts, 1440, EDGE_READS)
+    stream.read(0, FREQ, into=insert(inserts, 1999))
     stream.flush(into=insert(inserts, 2000))
+    stream.read(0, FREQ, into=insert(inserts, 2000))
     stream.read(0, STATUS, into=insert(inserts, 2100))
+    stream.read(0, FREQ, into=insert(inserts, 2200))
     frame(stream, 3, "short", inserts=inserts, truncate=2300)
 
+    # the abandoned pilot block loads nothing
     inserts = {}
+    stream.read(0, FREQ, into=insert(inserts, ("pilot", 1, 5)))
     stream.flush(into=insert(inserts, ("pilot", 1, 10)))
+    frequency_reads(stream, inserts, 1440, NEAR_READS)
     frame(stream, 7, "short", inserts=inserts, truncate=1600)
 
-    frame(stream, 3, "short")
+    inserts = {}
+    frequency_reads(stream, inserts, 0, EDGE_READS)
+    frequency_reads(stream, inserts, 1440, NEAR_READS)
+    frequency_reads(stream, inserts, 2880, EDGE_READS)
+    frame(stream, 3, "short", inserts=inserts)
     stream.flush()
+    stream.read(0, FREQ)
     stream.read(0, STATUS)
     case = Case("flush", "flush right after a header that closes a segment, flush in mid segment, flush during "
-                "a closing pilot block, stream ending with a flush", stream)
+                "a closing pilot block, stream ending with a flush, FREQ kept by each flush", stream)
+    case.frequency_edges = 4
     case.below_spacing = ("a flush right behind a header closes a one-symbol segment, and the strict run "
                           "fails on any segment lost to an overflow")
     return case
@@ -281,17 +413,25 @@
     stream.read(0, STATUS, into=insert(inserts, 1600))
     stream.write(0, STATUS, 0x08, into=insert(inserts, 1700))
     stream.read(0, STATUS, into=insert(inserts, 1800))
+    frequency_reads(stream, inserts, 1440, EDGE_READS)
     frame(stream, 3, "short", inserts=inserts)
 
+    # the over-long cut leaves FREQ as the header set it
     inserts = {}
+    frequency_reads(stream, inserts, 0, NEAR_READS)
     stream.read(0, STATUS, into=insert(inserts, 1500))
     stream.write(0, STATUS, 0x02, into=insert(inserts, 1600))
     stream.read(0, STATUS, into=insert(inserts, 1650))
+    stream.read(0, FREQ, into=insert(inserts, 1650))
     frame(stream, 3, "short", pilots=False, inserts=inserts, truncate=1700)
 
-    frame(stream, 3, "short")
+    inserts = {}
+    frequency_reads(stream, inserts, 1440, EDGE_READS)
+    frame(stream, 3, "short", inserts=inserts)
     if table_entries < 32:
+        # the discarded frame's header still closes the last segment and loads FREQ
         inserts = {}
+        frequency_reads(stream, inserts, 0, EDGE_READS)
         stream.write(table_entries, 1, 200, into=insert(inserts, 100))
         stream.read(table_entries, 1, into=insert(inserts, 200))
         stream.read(table_entries, STATUS, into=insert(inserts, 300))
@@ -305,11 +445,15 @@
     stream.channel.phase_noise = 0.0
     stream.channel.phase = -64.0 / (1 << 20)
     stream.channel.esn0_db = 60.0
-    stream.frame(3, "short")
+    inserts = {}
+    frequency_reads(stream, inserts, 1440, EDGE_READS)
+    stream.frame(3, "short", inserts=inserts)
     stream.channel.frequency, stream.channel.phase_noise = saved
     terminate(stream, 3)
-    return Case("errors", "conflicting tags, over-long segment, index beyond TABLE_ENTRIES when below 32, "
-                "phases just below a full turn", stream)
+    case = Case("errors", "conflicting tags, over-long segment, index beyond TABLE_ENTRIES when below 32, "
+                "phases just below a full turn, FREQ across the cut and the discarded frame", stream)
+    case.frequency_edges = 5
+    return case
 
 
 # resets
@@ -318,32 +462,61 @@
     inserts = {}
     stream.write(0, 1, 280, into=insert(inserts, 100))
     stream.read(0, 1, into=insert(inserts, 101))
+    stream.read(0, FREQ, into=insert(inserts, 700))
+    frequency_reads(stream, inserts, 1440, EDGE_READS)
+    stream.read(0, FREQ, into=insert(inserts, 4400))
     frame(stream, 1, "short", inserts=inserts, truncate=4500)
     stream.reset(6)
 
+    # FREQ is 0 from the first cycle after each reset until the second reference's segment has its estimate
+    stream.read(0, FREQ)
     inserts = {}
     stream.read(0, 1, into=insert(inserts, 50))
+    stream.read(0, FREQ, into=insert(inserts, 50))
+    frequency_reads(stream, inserts, 1440, NEAR_READS)
     first = frame(stream, 3, "short", inserts=inserts)
     # the required frame drains through both passes before the next reset
     frame(stream, 2, "short", truncate=2000)
     frame(stream, 2, "short", truncate=4000)
-    frame(stream, 2, "short", truncate=3000)
+    inserts = {}
+    stream.read(0, FREQ, into=insert(inserts, 2900))
+    frame(stream, 2, "short", inserts=inserts, truncate=3000)
     stream.reset(5)
 
+    stream.read(2, FREQ)
     stream.read(2, 7)
-    second = frame(stream, 3, "short")
+    inserts = {}
+    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=2)
+    second = frame(stream, 3, "short", inserts=inserts)
     frame(stream, 2, "short", truncate=4000)
     frame(stream, 2, "short", truncate=3000)
 
     # a reset while both backward slots hold tracks in flight. the cut places it in one of the few cycles in
     # which backward slot 1 holds a finished track word that waits for its write slot
-    frame(stream, 1, "normal", truncate=4989)
+    inserts = {}
+    stream.read(0, FREQ, into=insert(inserts, 4000))
+    frame(stream, 1, "normal", inserts=inserts, truncate=4989)
     stream.reset(3)
-    third = frame(stream, 3, "short")
+    stream.read(0, FREQ)
+    inserts = {}
+    frequency_reads(stream, inserts, 1440, EDGE_READS)
+    third = frame(stream, 3, "short", inserts=inserts)
     terminate(stream, 3)
-    case = Case("reset", "resets in mid traffic, a frame start and a read in the first cycle after reset",
-                stream, mode="lossy")
+
+    # a reset 10 data symbols after a pilot block closes a segment discards the FREQ update in flight.
+    # the idle lets the required frame drain through both passes first
+    stream.idle(20000)
+    stream.reset(4)
+    frame(stream, 3, "short", truncate=1450)
+    stream.reset(3)
+    stream.read(0, FREQ)
+    stream.idle(80)
+    stream.read(0, FREQ)
+    case = Case("reset", "resets in mid traffic, a frame start in the first cycle after power-up, a FREQ read in "
+                "the first cycle after every later reset, then a table read, a reset inside the 64 edges of a "
+                "FREQ update", stream, mode="lossy")
     case.require = [first, second, third]
+    case.frequency_edges = 4
     return case
 
 
@@ -509,6 +682,32 @@
     return fewest, openings
 
 
+def reply12(value):
+    return ar.sat(value, -2048, 2047) & 0xFFF
+
+
+def frequency_coverage(model):
+    """Updates read on both sides of their edge, and loads whose reads tell raw from smoothed."""
+    updates = model.frequency_updates
+    edges = raw = smoothed = 0
+    for number, (epoch, edge, old, new, first, measured, fgain) in enumerate(updates):
+        limit = None
+        if number + 1 < len(updates) and updates[number + 1][0] == epoch:
+            limit = updates[number + 1][1] + FREQUENCY_DELAY
+        offsets = {read_edge - edge for read_epoch, read_edge, _, _ in model.frequency_reads
+                   if read_epoch == epoch and read_edge >= edge and (limit is None or read_edge < limit)}
+        if {FREQUENCY_DELAY - 1, FREQUENCY_DELAY} <= offsets and reply12(old) != reply12(new):
+            edges += 1
+        if not any(offset >= FREQUENCY_DELAY for offset in offsets):
+            continue
+        if first and reply12(ar.frequency_update(old, measured, fgain)) != reply12(new):
+            raw += 1
+        if not first and reply12(measured) != reply12(new):
+            smoothed += 1
+    saturated = sum(1 for read in model.frequency_reads if not -2048 <= read[3] <= 2047)
+    return edges, raw, smoothed, saturated
+
+
 def write_case(case, table_entries, folder):
     lines, meta, marks, wasted = case.stream.schedule()
     window = None
@@ -519,6 +718,20 @@
     case.model = model
     if model.frame_count != len(case.stream.frames):
         raise RuntimeError("%s: frame numbering differs" % case.name)
+    if model.dropped_reads != case.dropped_reads:
+        raise RuntimeError("%s: %d reads dropped, %d planned" % (case.name, model.dropped_reads, case.dropped_reads))
+
+    # FREQ reads. saturation needs a frequency beyond the input contract, so no case reaches it
+    if model.frequency_reads:
+        edges, raw, smoothed, saturated = frequency_coverage(model)
+        print("%s: %d FREQ reads, %d updates read at both edges %d and %d, %d raw and %d smoothed loads told "
+              "apart, %d saturated" % (case.name, len(model.frequency_reads), edges, FREQUENCY_DELAY - 1,
+                                       FREQUENCY_DELAY, raw, smoothed, saturated))
+        if edges < case.frequency_edges:
+            raise RuntimeError("%s: %d FREQ updates read on both sides of their edge, %d planned"
+                               % (case.name, edges, case.frequency_edges))
+        if saturated:
+            raise RuntimeError("%s: FREQ saturates, which the case text does not say" % case.name)
 
     # input contract
     if window is None:
