diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 02:46:41.558708729 +0000
+++ b/model/gen_cases.py	2026-12-25 02:49:57.428836943 +0000
@@ -33,7 +33,9 @@
 # c [63:32] and d [31:0]. WRITE_READ is followed by one word holding the read
 # address in [95:64] and the two values the read may return. A FIELD of
 # constant samples is followed by one word holding {Q, I} of chain c in
-# [24c + 23 : 24c].
+# [24c + 23 : 24c]. A FIELD's c holds tuser in [25:0] and, in [31:26], the
+# index after the beat that ends its slot (0 if none), for the bench's
+# account of beats held in an open slot.
 
 OP_END = 0x00
 OP_POWERUP = 0x01
@@ -63,6 +65,7 @@
 OP_CHECK_MESSAGES = 0x37
 OP_CHECK_TREADY = 0x38
 OP_WAIT_TREADY = 0x39
+OP_WAIT_HELD = 0x3A
 OP_FIGURES = 0x40
 
 # FIELD flags
@@ -72,15 +75,24 @@
 FIELD_LATENCY = 0x08
 FIELD_LATENCY_CHECK = 0x10
 FIELD_CONSTANT = 0x20
+FIELD_OPEN_FIRST = 0x40
+FIELD_OPEN_REST = 0x80
 
 # Access flags
 ACCESS_NONBLOCKING = 0x01
 ACCESS_ALLOW_ERROR = 0x02
 ACCESS_ALLOW_ABORT = 0x04
 ACCESS_PROMPT = 0x08
+ACCESS_HELD = 0x10
+ACCESS_CLEAR_OPEN = 0x20
+
+# WAIT_HELD flags
+HELD_OPEN = 0x01
+HELD_MARKED = 0x02
 
 # Reset and segment flags
 RESET_BLOCKING = 0x01
+RESET_KEEP_ACCESS = 0x02
 SEGMENT_CUT = 0x01
 
 # READY modes
@@ -283,6 +295,11 @@
         self.history_reads = []
         self.extension_words = {}
         self.phase = 0
+        self.ready_mode = READY_HIGH
+        self.update_stalled = False
+        self.held_uncertain = False
+        self.held_pending = False
+        self.slot_fields = 0
 
     def emit(self, op, flags=0, a=0, b=0, c=0, d=0):
         command = Command(op, flags, a, b, c, d)
@@ -310,6 +327,8 @@
         # idle update port before it moves to the next segment.
         if drain:
             self.emit(OP_WAIT_UPD_IDLE, b=64)
+            if self.ready_mode == READY_HIGH:
+                self.update_stalled = False
         command = self.emit(OP_SEGMENT)
         self.segments.append({"command": command, "start": len(self.model.messages),
                               "cut": False})
@@ -323,6 +342,7 @@
     def core_reset(self, cycles=4, blocking=False):
         self.emit(OP_CORE_RESET, RESET_BLOCKING if blocking else 0, a=cycles)
         self.model.core_reset()
+        self._held_reset()
         self.unwaited_starts = []
         self.cut()
         self.segment()
@@ -339,6 +359,7 @@
         self.emit(OP_CFG_RESET, 0, a=cfg_cycles)
         self.model.core_reset()
         self.model.cfg_reset()
+        self._held_reset()
         self.unwaited_starts = []
         self.pending_axi = False
         self.cut()
@@ -353,6 +374,13 @@
         assert all(seq <= self.waited_seq for seq in self.start_bit_seqs)
         assert self.beat_seq - 1 - self.waited_seq >= 10
 
+    def _held_reset(self):
+        # A core reset empties the egress queue and the pipeline
+        self.update_stalled = self.ready_mode != READY_HIGH
+        self.held_uncertain = False
+        self.held_pending = False
+        self.slot_fields = 0
+
     def wait_reset(self):
         self.emit(OP_WAIT_RESET)
 
@@ -377,8 +405,15 @@
 
     def field(self, payload=None, field_index=0, rx=(0, 0, 0, 0), count=m.FIELD_BEATS,
               start=True, pre_gap=0, mark=None, figure=False, latency=False,
-              check_latency=False, pool_start=None, level=None):
-        """Beats from the pool, or with level ((I, Q) of each chain) all alike."""
+              check_latency=False, pool_start=None, level=None, held=None):
+        """Beats from the pool, or with level ((I, Q) of each chain) all alike.
+
+        The beat numbered held must be held back by s_axis_tready before it is
+        accepted, and the bench waits for that.
+        """
+        if held is not None:
+            assert mark is None
+            mark = held
         if level is not None:
             pool_start = 0
             constant = m.pack_beat([[sample, sample] for sample in level])
@@ -386,12 +421,37 @@
             pool_start = m.FIELD_BEATS * payload
         tuser = m.make_tuser(1, field_index, rx) if start else 0
         new_field = None
+        open_first = self.model.slot is not None
+        open_rest = False
+        close_index = 0
+        held_open = None
         for index in range(count):
             if level is None:
                 tdata = self.pool[(pool_start + index) % POOL_BEATS]
             else:
                 tdata = constant
+            # Only a slot's second and later fields can be held back
+            if self.model.slot is not None and self.slot_fields > 1 and self.update_stalled:
+                self.held_pending = True
+                if not self.model.sample_held:
+                    self.held_uncertain = True
+            if index == held:
+                held_seq = self.beat_seq
+                held_open = self.model.slot is not None
+                self.model.held_beat()
+                if held_open:
+                    self.held_uncertain = False
             event = self.model.beat(tdata, tuser if index == 0 else 0)
+            if event == "slot_start":
+                self.slot_fields = 1
+            elif event == "field_start":
+                self.slot_fields += 1
+            if index == 0:
+                open_rest = self.model.slot is not None
+            elif open_rest and not close_index and self.model.slot is None:
+                close_index = index + 1
+            else:
+                assert (self.model.slot is not None) == (open_rest and not close_index)
             seq = self.beat_seq
             self.beat_seq += 1
             if index == 0 and start:
@@ -409,8 +469,11 @@
         flags |= FIELD_LATENCY if latency else 0
         flags |= FIELD_LATENCY_CHECK if check_latency else 0
         flags |= FIELD_CONSTANT if level is not None else 0
+        flags |= FIELD_OPEN_FIRST if open_first else 0
+        flags |= FIELD_OPEN_REST if open_rest and count > 1 else 0
+        assert close_index < 64
         command = self.emit(OP_FIELD, flags, a=pre_gap, b=(pool_start << 16) | count,
-                            c=tuser, d=(mark or 0) << 24)
+                            c=tuser | (close_index << 26), d=(mark or 0) << 24)
         if level is not None:
             self.extension_words[id(command)] = sum(
                 (((q & 0xFFF) << 12) | (i & 0xFFF)) << (24 * chain)
@@ -418,11 +481,15 @@
         if latency or check_latency:
             assert new_field is not None
             self.latency_fields.append((command, new_field))
+        if held is not None:
+            # Every beat before the held one has been accepted
+            self.emit(OP_WAIT_HELD, HELD_MARKED | (HELD_OPEN if held_open else 0))
+            self.unwaited_starts = [s for s in self.unwaited_starts if s[0] >= held_seq]
         return new_field
 
-    def beats(self, count, pool_start=0, pre_gap=0, mark=None, level=None):
+    def beats(self, count, pool_start=0, pre_gap=0, mark=None, level=None, held=None):
         self.field(start=False, count=count, pool_start=pool_start, pre_gap=pre_gap, mark=mark,
-                   level=level)
+                   level=level, held=held)
 
     def tail(self, payload, count=TAIL_BEATS):
         self.beats(count, pool_start=m.FIELD_BEATS * ((payload + 1) % POOL_PAYLOADS))
@@ -434,6 +501,7 @@
 
     def wait_stream(self):
         self.emit(OP_WAIT_STREAM)
+        self.held_pending = False
         self.waited_seq = self.beat_seq - 1
         self.mark_seq = self.waited_seq
         self.unwaited_starts = []
@@ -445,7 +513,12 @@
         self.emit(OP_GAPS, a=probability, b=longest)
 
     def ready(self, mode, probability=0, burst=0, spacing=0):
+        # While upd_ready is not always high, a beat of an open slot may be held
+        # back at any time, so SAMPLE_HELD is left to the bench's own account.
         self.emit(OP_READY, a=mode, b=probability, c=burst, d=spacing)
+        self.ready_mode = mode
+        if mode != READY_HIGH:
+            self.update_stalled = True
 
     def axi_timing(self, random_timing):
         self.emit(OP_AXI_TIMING, a=1 if random_timing else 0)
@@ -457,13 +530,27 @@
     def write(self, address, data, strobe=0xF, blocking=True, allow_abort=False, in_reset=False):
         """A write issued while the core is in reset is taken before any later slot starts."""
         assert not self.unwaited_starts, "register write could race a slot start"
+        flags = self._clear_flags(address, data, strobe)
         response = self.model.axi_write(address, data, strobe)
-        flags = 0 if blocking else ACCESS_NONBLOCKING
+        self._held_written(address, data, strobe)
+        flags |= 0 if blocking else ACCESS_NONBLOCKING
         flags |= ACCESS_ALLOW_ABORT if allow_abort else 0
         self.emit(OP_WRITE, flags, a=(response << 4) | strobe, b=address, c=data)
         if not blocking and not in_reset:
             self.pending_axi = True
 
+    def _clear_flags(self, address, data, strobe):
+        # A beat held back before a clear has ended the open slot sets the flag
+        if ((address & 0x1FFFC) == m.REG_CONTROL and strobe & 1 and data & 1
+                and self.model.slot is not None):
+            return ACCESS_CLEAR_OPEN
+        return 0
+
+    def _held_written(self, address, data, strobe):
+        # Beats not yet accepted may still be held back after the clear
+        if (address & 0x1FFFC) == m.REG_STATUS and strobe & 1 and data & m.STATUS_SAMPLE_HELD:
+            self.held_uncertain = self.held_pending
+
     def read(self, address, expect=None, mask=FULL_MASK, response=None, blocking=True,
              allow_error=False, allow_abort=False, prompt=False):
         if expect is None:
@@ -474,6 +561,10 @@
         flags |= ACCESS_ALLOW_ERROR if allow_error else 0
         flags |= ACCESS_ALLOW_ABORT if allow_abort else 0
         flags |= ACCESS_PROMPT if prompt else 0
+        if address == m.REG_STATUS:
+            flags |= ACCESS_HELD
+            if self.held_uncertain:
+                mask &= ~m.STATUS_SAMPLE_HELD
         self.emit(OP_READ, flags, a=response, b=address, c=expect & mask, d=mask)
 
     def read_window_in_reset(self, address, blocking=False):
@@ -482,14 +573,23 @@
     def read_either(self, address, first, second):
         self.emit(OP_READ_EITHER, b=address, c=first, d=second)
 
-    def write_read(self, address, data, read_address=None, allow_error=False):
-        """A write and a read started in the same cycle; the read may see either value."""
+    def write_read(self, address, data, read_address=None, allow_error=False, held=False):
+        """A write and a read started in the same cycle; the read may see either value.
+
+        With held, the stream stays held back in an open slot throughout.
+        """
         read_address = address if read_address is None else read_address
         assert not self.unwaited_starts, "register write could race a slot start"
         first, _ = self.model.axi_read(read_address)
+        flags = self._clear_flags(address, data, 0xF)
         response = self.model.axi_write(address, data)
+        self._held_written(address, data, 0xF)
+        if held:
+            self.model.held_beat()
+            self.held_uncertain = False
         second, _ = self.model.axi_read(read_address)
-        flags = ACCESS_ALLOW_ERROR if allow_error else 0
+        flags |= ACCESS_ALLOW_ERROR if allow_error else 0
+        flags |= ACCESS_HELD if read_address == m.REG_STATUS else 0
         command = self.emit(OP_WRITE_READ, flags, a=(response << 4) | 0xF, b=address, c=data)
         self.extension_words[id(command)] = (read_address << 64) | (first << 32) | second
         return command
@@ -523,6 +623,8 @@
     def wait_drain(self):
         # A slot whose messages have all left had its first beat accepted
         self.emit(OP_WAIT_DRAIN, b=len(self.model.messages))
+        if self.ready_mode == READY_HIGH:
+            self.update_stalled = False
         self.unwaited_starts = [s for s in self.unwaited_starts
                                 if s[1].last_message_index is None]
 
@@ -1783,6 +1885,291 @@
     return LAGS * sum(((value * weight) >> 6) ** 2 for value in level[chain])
 
 
+# ============================================================================
+# Sample held
+# ============================================================================
+
+# With upd_ready low from a slot's start, the snapshots of field 2 - 1 = 1
+# stay unread with all lanes enabled, and those of field 2 with eight lanes,
+# so s_axis_tready holds beat 31 of field 2 or field 3. A slot that starts
+# behind a full egress queue holds beat 31 of its second field.
+HELD_LANES = 0x000000FF
+HELD_FIELDS = 4
+HELD_RX = (12, 13, 14, 15)
+HELD_STATUS = m.STATUS_SLOT_ACTIVE | m.STATUS_CLEAR_BUSY | m.STATUS_CORE_RESET | m.STATUS_SAMPLE_HELD
+HELD_SWEEP = range(0, 6)
+
+
+def held_slot(program, fields, lanes=None, release=True):
+    """A slot under upd_ready low whose last field's beat 31 is held back."""
+    if lanes is not None:
+        program.write(m.REG_LANE_ENABLE, lanes)
+    program.ready(READY_LOW)
+    for index in range(fields):
+        last = index == fields - 1
+        program.field(6 + index % 8, index, HELD_RX, held=31 if last else None)
+    if release:
+        program.ready(READY_HIGH)
+        program.tail(6)
+        program.wait_drain()
+        program.cycles(16)
+
+
+def held_read(program, expect):
+    program.read(m.REG_STATUS, expect=expect, mask=HELD_STATUS)
+
+
+def case_held(program, rng):
+    prologue(program)
+
+    # Traffic at full rate and beats while idle leave the flag clear
+    program.log()
+    program.write(m.REG_LANE_ENABLE, FULL_MASK)
+    run_fields(program, [6, 7, 8], 0, HELD_RX)
+    program.wait_drain()
+    program.cycles(16)
+    program.read(m.REG_STATUS)
+    program.beats(48, pool_start=200)
+    program.wait_stream()
+    program.read(m.REG_STATUS)
+
+    # Ready held low in mid-slot with no beat offered leaves it clear. Then
+    # held in the last of three fields, and a clear while held stays set.
+    program.log()
+    program.ready(READY_LOW)
+    program.field(6, 0, HELD_RX)
+    program.field(7, 1, HELD_RX)
+    program.field(8, 2, HELD_RX, count=31)
+    program.wait_stream()
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    program.check_tready(False, 40)
+    program.cycles(40)
+    program.read(m.REG_STATUS)
+    program.beats(1, pool_start=8 * m.FIELD_BEATS + 31, held=0)
+    program.read(m.REG_STATUS)
+    program.write_read(m.REG_STATUS, m.STATUS_SAMPLE_HELD, held=True)
+    program.wait_axi()
+    program.read(m.REG_STATUS)
+    program.ready(READY_HIGH)
+    program.tail(6)
+    program.wait_drain()
+    program.cycles(16)
+    program.read(m.REG_STATUS)
+
+    # Writes that must not clear it, then a clear against a read
+    program.log()
+    for address, data, strobe in ((m.REG_STATUS, 0xFFFFFFF7, 0xF), (m.REG_STATUS, 0, 0xF),
+                                  (m.REG_STATUS, FULL_MASK, 0xE), (m.REG_CONTROL, 0x8, 0xF),
+                                  (m.REG_ID, FULL_MASK, 0xF), (0x0000C, FULL_MASK, 0xF),
+                                  (m.REG_EMA_SHIFT, 0x8, 0xF)):
+        program.write(address, data, strobe)
+        program.read(m.REG_STATUS)
+    program.write(m.REG_EMA_SHIFT, 0)
+    program.write_read(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    program.wait_axi()
+    program.read(m.REG_STATUS)
+
+    # Held in the second field of a slot that starts behind a full egress
+    # queue, then a clear with byte 0 alone strobed
+    program.log()
+    program.write(m.REG_LANE_ENABLE, 0x0000FFFF)
+    program.ready(READY_LOW)
+    program.field(6, 0, HELD_RX)
+    program.tail(6)
+    program.wait_stream()
+    program.cycles(100)
+    held_slot(program, 2, lanes=FULL_MASK, release=False)
+    program.read(m.REG_STATUS)
+    program.ready(READY_HIGH)
+    program.tail(7)
+    program.wait_drain()
+    program.cycles(16)
+    program.read(m.REG_STATUS)
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD, strobe=0x1)
+    program.read(m.REG_STATUS)
+
+    # A beat held by the drain of a slot
+    program.log()
+    program.ready(READY_LOW)
+    program.field(8, 0, HELD_RX)
+    program.tail(8, program.model.close + 1 - m.FIELD_BEATS)
+    program.field(9, 1, HELD_RX, held=0)
+    held_read(program, m.STATUS_SLOT_ACTIVE)
+    program.ready(READY_HIGH)
+    program.tail(9)
+    program.wait_drain()
+    program.cycles(16)
+    program.read(m.REG_STATUS)
+
+    # A clear keeps the flag, and beats held by a clear do not set it
+    program.log()
+    held_slot(program, 3, release=False)
+    program.ready(READY_HIGH)
+    program.clear()
+    program.segment(drain=True)
+    program.wait_tready()
+    program.read(m.REG_STATUS)
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    program.clear()
+    program.field(10, 2, HELD_RX, held=0)
+    held_read(program, m.STATUS_CLEAR_BUSY)
+    program.tail(10)
+    program.wait_drain()
+    program.cycles(16)
+    program.read(m.REG_STATUS)
+
+    # A beat first offered in each cycle around the start of a clear that
+    # ends a held slot
+    program.log()
+    program.write(m.REG_LANE_ENABLE, HELD_LANES)
+    for delay in HELD_CLEAR_DELAYS:
+        held_beat_at_clear(program, delay)
+    program.write(m.REG_LANE_ENABLE, FULL_MASK)
+
+    # A core reset in mid-slot clears the flag. STATUS is read and the flag
+    # cleared in the first cycle after it, while a beat is held by the clear
+    # that follows the reset.
+    program.log()
+    held_slot(program, 3, release=False)
+    program.core_reset(4, blocking=True)
+    program.read(m.REG_STATUS, expect=m.STATUS_CORE_RESET | m.STATUS_CLEAR_BUSY, mask=HELD_STATUS,
+                 blocking=False)
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD, blocking=False, in_reset=True)
+    program.ready(READY_HIGH)
+    program.field(11, 3, HELD_RX, held=0)
+    program.wait_axi()
+    program.tail(11)
+    program.wait_drain()
+    program.cycles(16)
+    program.read(m.REG_STATUS)
+
+    # A control reset keeps the flag. STATUS is read and the flag cleared in
+    # the first cycle after it.
+    program.log()
+    held_slot(program, 3)
+    program.cfg_reset(4, blocking=True)
+    program.read(m.REG_STATUS, blocking=False)
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD, blocking=False, in_reset=True)
+    program.wait_axi()
+    program.read(m.REG_STATUS)
+
+    # A clear that takes effect in the first cycle of the synchronized control
+    # reset, with the pin falling in either half of a cfg_clk cycle, and one
+    # that takes effect in the cycle before
+    program.log()
+    held_slot(program, HELD_FIELDS, lanes=HELD_LANES)
+    for phase, delay, clears in HELD_RESET_WRITES:
+        held_write_at_cfg_reset(program, phase, delay, clears)
+
+    # Each reset at its least length in each cycle of a clear
+    program.log()
+    for offset in HELD_SWEEP:
+        held_slot(program, HELD_FIELDS, lanes=HELD_LANES)
+        program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD, blocking=False, in_reset=True)
+        program.cycles(offset)
+        program.core_reset(4, blocking=True)
+        program.read(m.REG_STATUS, expect=m.STATUS_CORE_RESET | m.STATUS_CLEAR_BUSY,
+                     mask=HELD_STATUS, blocking=False)
+        program.wait_axi()
+        program.wait_tready()
+        program.read(m.REG_STATUS)
+    for offset in HELD_SWEEP:
+        held_slot(program, HELD_FIELDS, lanes=HELD_LANES)
+        held_clear_in_cfg_reset(program, offset)
+
+    # A clear in each cycle around the end of a hold
+    program.log()
+    program.write(m.REG_LANE_ENABLE, HELD_LANES)
+    for phase in (0, 1):
+        for delay in HELD_RELEASE:
+            held_slot(program, HELD_FIELDS, release=False)
+            program.cycles(phase)
+            program.ready(READY_HIGH)
+            program.cycles(delay)
+            program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+            program.held_uncertain = True
+            program.tail(6)
+            program.wait_drain()
+            program.cycles(16)
+            program.read(m.REG_STATUS)
+            program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+            program.read(m.REG_STATUS)
+
+
+HELD_RELEASE = range(8, 13)
+
+# Edges are counted from a command that follows a blocking access, which
+# runs in the first half of a cfg_clk cycle. A write issued there has its
+# handshake at edge 2, the core takes the CLEAR at edge 5, and the slot ends
+# at edge 6. A beat pushed after a delay of d cycles is first offered at edge
+# d + 1, so up to HELD_CLEAR_OPEN it is held in the open slot.
+HELD_CLEAR_DELAYS = range(4, 8)
+HELD_CLEAR_OPEN = 5
+
+# Phase, delay and outcome of a clear at the start of a control reset. The
+# pin falls phase cycles after a blocking read, and the write is issued delay
+# cycles after that. The synchronized reset asserts at the second cfg_clk
+# edge after the pin falls. The first two writes are taken at that edge and
+# take effect in the reset, and the third is taken one edge earlier.
+HELD_RESET_WRITES = ((0, 2, False), (1, 1, False), (0, 0, True))
+
+
+def held_beat_at_clear(program, delay):
+    """Beat 31 of a held slot's last field, first offered delay cycles after CLEAR."""
+    program.ready(READY_LOW)
+    for index in range(HELD_FIELDS):
+        last = index == HELD_FIELDS - 1
+        program.field(6 + index, index, HELD_RX, count=31 if last else m.FIELD_BEATS)
+    program.wait_stream()
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    program.check_tready(False, 80)
+    program.cycles(40)
+    program.read(m.REG_STATUS)
+
+    # The beat is pushed after the clear, so the model is told of the hold first
+    if delay <= HELD_CLEAR_OPEN:
+        program.model.held_beat()
+    program.write(m.REG_CONTROL, 1, blocking=False)
+    program.cycles(delay)
+    program.beats(1, pool_start=(5 + HELD_FIELDS) * m.FIELD_BEATS + 31)
+    program.ready(READY_HIGH)
+    program.wait_axi()
+    program.cut()
+    program.segment(drain=True)
+    program.wait_stream()
+    program.read(m.REG_STATUS)
+
+
+def held_write_at_cfg_reset(program, phase, delay, clears):
+    """A clear whose write the master keeps up as a control reset begins."""
+    program.read(m.REG_STATUS)
+    program.cycles(phase)
+    program.emit(OP_CFG_RESET, RESET_KEEP_ACCESS, a=4)
+    program.model.cfg_reset()
+    program.cycles(delay)
+    program.emit(OP_WRITE, ACCESS_NONBLOCKING | ACCESS_ALLOW_ABORT, a=(m.OKAY << 4) | 0xF,
+                 b=m.REG_STATUS, c=m.STATUS_SAMPLE_HELD)
+    if clears:
+        program.model.axi_write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    program.wait_reset()
+    program.wait_axi()
+    program.read(m.REG_STATUS)
+
+
+def held_clear_in_cfg_reset(program, offset):
+    """A clear that a control reset may cut off; the bench judges the flag."""
+    program.emit(OP_WRITE, ACCESS_NONBLOCKING | ACCESS_ALLOW_ABORT, a=(m.OKAY << 4) | 0xF,
+                 b=m.REG_STATUS, c=m.STATUS_SAMPLE_HELD)
+    program.cycles(offset)
+    program.cfg_reset(4, blocking=True)
+    program.held_uncertain = True
+    program.read(m.REG_STATUS, blocking=False)
+    program.write(m.REG_STATUS, m.STATUS_SAMPLE_HELD, blocking=False, in_reset=True)
+    program.wait_axi()
+    program.read(m.REG_STATUS)
+    program.model.axi_write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+
+
 RUNS = {
     "workload": (case_workload, 101),
     "idle": (case_idle, 102),
@@ -1799,6 +2186,7 @@
     "windows": (case_windows, 113),
     "rebuild": (case_rebuild, 114),
     "openers": (case_openers, 115),
+    "held": (case_held, 116),
 }
 
 
diff -ru a/model/imb_model.py b/model/imb_model.py
--- a/model/imb_model.py	2026-12-25 02:46:41.561684160 +0000
+++ b/model/imb_model.py	2026-12-25 02:46:41.580533900 +0000
@@ -32,7 +32,7 @@
 # Register map
 # ============================================================================
 
-ID_VALUE = 0x494D4201
+ID_VALUE = 0x494D4202
 
 REG_ID = 0x000
 REG_CONTROL = 0x004
@@ -55,6 +55,7 @@
 STATUS_SLOT_ACTIVE = 1 << 0
 STATUS_CLEAR_BUSY = 1 << 1
 STATUS_CORE_RESET = 1 << 2
+STATUS_SAMPLE_HELD = 1 << 3
 
 OKAY = 0
 SLVERR = 2
@@ -252,6 +253,7 @@
         self.messages = []
         self.watch = {}
         self.framing_errors = 0
+        self.sample_held = False
         self._zero_memories()
         self.previous_beams = [0] * CODES
         self.slot = None
@@ -296,6 +298,7 @@
     def core_reset(self):
         self.slot = None
         self.framing_errors = 0
+        self.sample_held = False
         self.previous_beams = [0] * CODES
         self._zero_memories()
 
@@ -324,6 +327,10 @@
             if (strobe & 1) and (data & 1):
                 self.clear()
             return OKAY
+        if address == REG_STATUS:
+            if (strobe & 1) and (data & STATUS_SAMPLE_HELD):
+                self.sample_held = False
+            return OKAY
         mask = REGISTER_MASKS.get(address)
         if mask is None:
             return OKAY
@@ -339,6 +346,8 @@
         value = self.framing_errors << 16
         if self.slot is not None:
             value |= STATUS_SLOT_ACTIVE
+        if self.sample_held:
+            value |= STATUS_SAMPLE_HELD
         return value
 
     def axi_read(self, address):
@@ -422,6 +431,14 @@
             event = "slot_end" if event == "data" else event
         return event
 
+    def held_beat(self):
+        """A beat offered while s_axis_tready is low; only an open slot's beat sets SAMPLE_HELD."""
+        # The model ends a slot with its beat CLOSE_BEAT, so a slot that drains,
+        # a clear, a core reset and an idle block all find it closed.
+        if self.slot is not None:
+            self.sample_held = True
+        return self.sample_held
+
     def _start_slot(self):
         config = SlotConfig(self.registers)
         self.slot = Slot(config)
diff -ru a/model/test_gen_cases.py b/model/test_gen_cases.py
--- a/model/test_gen_cases.py	2026-12-25 02:46:41.567302409 +0000
+++ b/model/test_gen_cases.py	2026-12-25 02:49:50.794390799 +0000
@@ -12,7 +12,9 @@
 
 # The allowance was 450,000 bytes until the top, windows and rebuild runs
 # added 38,575 bytes. Those runs need the commands and messages that they
-# have, and the existing runs were kept as they were.
+# have, and the existing runs were kept as they were. It was raised from
+# 500,000 bytes for the held run, whose slots under upd_ready low and reset
+# trials add about 44,000 bytes.
 def test_cases_stay_small():
     total = sum(p.stat().st_size for p in gen_cases.CASES.rglob("*.hex"))
-    assert total < 500_000
+    assert total < 550_000
diff -ru a/model/test_imb_model.py b/model/test_imb_model.py
--- a/model/test_imb_model.py	2026-12-25 02:46:41.564328381 +0000
+++ b/model/test_imb_model.py	2026-12-25 02:46:41.581075305 +0000
@@ -430,6 +430,97 @@
     assert model.axi_read(0x18400) == (0, m.OKAY)
 
 
+
+# ============================================================================
+# Sample held
+# ============================================================================
+
+def held_status(model):
+    return model.axi_read(m.REG_STATUS)[0] & m.STATUS_SAMPLE_HELD
+
+
+def test_identifier_gives_revision_2():
+    assert m.ImbModel().axi_read(m.REG_ID) == (0x494D4202, m.OKAY)
+
+
+def test_held_beat_sets_only_in_an_open_slot():
+    rng = random.Random(9)
+    model = m.ImbModel()
+    configure(model)
+
+    # Idle block
+    model.held_beat()
+    assert held_status(model) == 0
+
+    # Open slot, first field
+    send_field(model, random_beats(rng, 31))
+    model.held_beat()
+    assert model.axi_read(m.REG_STATUS) == (m.STATUS_SLOT_ACTIVE | m.STATUS_SAMPLE_HELD, m.OKAY)
+
+    # Slot end and drain
+    model.axi_write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    send_field(model, random_beats(rng, model.close + 1 - 31), start=False)
+    assert model.slot is None
+    model.held_beat()
+    assert held_status(model) == 0
+
+    # Clear and core reset
+    send_field(model, random_beats(rng, 40))
+    model.axi_write(m.REG_CONTROL, 1)
+    model.held_beat()
+    assert held_status(model) == 0
+    send_field(model, random_beats(rng, 40))
+    model.core_reset()
+    model.held_beat()
+    assert held_status(model) == 0
+
+
+def test_held_beat_in_last_field_and_after_control_reset():
+    rng = random.Random(10)
+    model = m.ImbModel()
+    configure(model)
+    send_field(model, random_beats(rng, 32))
+    send_field(model, random_beats(rng, 35))
+    model.cfg_reset()
+    model.held_beat()
+    assert held_status(model) == m.STATUS_SAMPLE_HELD
+    send_field(model, random_beats(rng, model.close + 1 - 35), start=False)
+    assert model.slot is None and len(model.messages) == 64
+    model.cfg_reset()
+    assert held_status(model) == m.STATUS_SAMPLE_HELD
+
+
+@pytest.mark.parametrize("address, data, strobe, cleared", [
+    (m.REG_STATUS, m.STATUS_SAMPLE_HELD, 0x1, True),
+    (m.REG_STATUS, 0xFFFFFFFF, 0xF, True),
+    (m.REG_STATUS, 0xFFFFFFF7, 0xF, False),
+    (m.REG_STATUS, 0x00000000, 0xF, False),
+    (m.REG_STATUS, 0xFFFFFFFF, 0xE, False),
+    (m.REG_CONTROL, m.STATUS_SAMPLE_HELD, 0xF, False),
+    (m.REG_ID, 0xFFFFFFFF, 0xF, False),
+    (m.REG_LANE_ENABLE, 0xFFFFFFFF, 0xF, False),
+    (0x0000C, 0xFFFFFFFF, 0xF, False),
+])
+def test_held_write_one_to_clear(address, data, strobe, cleared):
+    model = m.ImbModel()
+    configure(model)
+    send_field(model, random_beats(random.Random(11), 31))
+    model.held_beat()
+    assert model.axi_write(address, data, strobe) == m.OKAY
+    assert held_status(model) == (0 if cleared else m.STATUS_SAMPLE_HELD)
+    assert model.axi_read(m.REG_STATUS)[0] & ~m.STATUS_SAMPLE_HELD == m.STATUS_SLOT_ACTIVE
+
+
+def test_held_set_after_clear_wins():
+    model = m.ImbModel()
+    configure(model)
+    send_field(model, random_beats(random.Random(12), 31))
+    model.held_beat()
+    model.axi_write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
+    model.held_beat()
+    assert held_status(model) == m.STATUS_SAMPLE_HELD
+
+
 def test_windows_read_entries():
     model = m.ImbModel()
     model.power[3][17][30] = 1234
