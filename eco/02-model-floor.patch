--- a/model/imb_model.py
+++ b/model/imb_model.py
@@ -21,6 +21,7 @@
 ENERGY_W = 28
 EGRESS_DEPTH = 16
 CLEAR_CYCLES = 256
+POWER_FLOOR = 1
 
 
 def close_beat(lags):
@@ -132,9 +133,12 @@
 
 
 def ema(power, sample, shift):
+    """New average of a pair, at least 1, since 0 marks an entry not updated since a clear."""
     if power == 0:
-        return sample
-    return (power + ((sample - power) >> shift)) & 0xFFFFFFFF
+        average = sample
+    else:
+        average = (power + ((sample - power) >> shift)) & 0xFFFFFFFF
+    return max(average, POWER_FLOOR)
 
 
 def sinr_value(power, denominator):
--- a/model/test_imb_model.py
+++ b/model/test_imb_model.py
@@ -84,9 +84,9 @@
 
 @pytest.mark.parametrize("power, sample, shift, expected", [
     (0, 77, 15, 77),
-    (0, 0, 3, 0),
+    (0, 0, 3, 1),
     (100, 40, 0, 40),
-    (5, 0, 0, 0),
+    (5, 0, 0, 1),
     (10, 3, 1, 6),
     (10, 17, 1, 13),
     (100000, 0, 15, 99996),
@@ -98,6 +98,24 @@
     assert m.ema(power, sample, shift) == expected
 
 
+@pytest.mark.parametrize("power, sample, shift, expected", [
+    (0, 0, 0, 1),
+    (0, 0, 15, 1),
+    (1, 0, 1, 1),
+    (1, 0, 15, 1),
+    (1, 0, 0, 1),
+    (2, 0, 1, 1),
+    (3, 0, 1, 1),
+    (1 << 22, 0, 0, 1),
+    ((1 << 28) - 1, 0, 0, 1),
+    (1, 1, 0, 1),
+    (1, 2, 1, 1),
+    (2, 0, 2, 1),
+])
+def test_ema_floor(power, sample, shift, expected):
+    assert m.ema(power, sample, shift) == expected
+
+
 def test_message_fields():
     message = m.pack_message(1, 2, 5, 17, 30, 0xDEADBEEF, -300)
     assert message == (1 << 63) | (2 << 61) | (5 << 58) | (17 << 53) | (30 << 48) \
@@ -273,6 +291,38 @@
     assert second["sinr"] == m.sinr_value(second["power"], 1000 + first["power"])
 
 
+def test_silent_pair_settles_at_one():
+    model = m.ImbModel()
+    configure(model, lanes=0x00000003, shift=1)
+    samples = [[(100, 0), (100, 0)] for _ in range(m.CHAINS)]
+    send_field(model, [m.pack_beat(samples)] * 41)
+    for _ in range(18):
+        send_field(model, [0] * 41)
+    first = [m.unpack_message(x) for x in model.messages[0::2]]
+    second = [m.unpack_message(x) for x in model.messages[1::2]]
+    powers = [x["power"] for x in first]
+    assert powers[0] == 40000
+    assert powers[1:] == [max(40000 >> count, 1) for count in range(1, 19)]
+    assert powers[-4:] == [1, 1, 1, 1]
+    assert [first[0]["sinr"], first[-1]["sinr"], second[-1]["sinr"]] == [32767, 0, 0]
+    assert model.axi_read(m.power_address(0, 0, 0)) == (1, m.OKAY)
+    assert model.axi_read(m.power_address(0, 0, 1)) == (0, m.OKAY)
+    assert model.axi_read(m.share_address(0, 1)) == (1, m.OKAY)
+
+
+def test_empty_entry_takes_silence_as_one():
+    model = m.ImbModel()
+    configure(model, lanes=0x00000001, shift=0, noise=(3, 0, 0, 0))
+    send_field(model, [0] * 41, rx=(5, 0, 0, 0))
+    send_field(model, [0] * 41, rx=(5, 0, 0, 0))
+    assert [m.unpack_message(x)["power"] for x in model.messages] == [1, 1]
+    assert model.share[5][0] == 1
+    assert m.unpack_message(model.messages[0])["sinr"] == -m.log2_88(3)
+    model.axi_write(m.REG_CONTROL, 1)
+    assert model.axi_read(m.power_address(0, 0, 5)) == (0, m.OKAY)
+    assert model.axi_read(m.share_address(5, 0)) == (0, m.OKAY)
+
+
 # ============================================================================
 # Resets, clear and registers
 # ============================================================================
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1276,6 +1276,153 @@
     read_pairs(program, [(0, config["schedule"][0][4], 31), (7, config["schedule"][7][4], 31)])
 
 
+# Neighbor n's code has 32 + FLOOR_BALANCE[n] ones. On payload 15, whose samples are
+# all (-2048, 2047), the energies are then 2^22, 2^14, 0, 2^20, 2^16, 2^18, 9 * 2^20
+# and 9 * 2^18.
+FLOOR_BALANCE = [-16, -1, 0, -8, -2, -4, -24, -12]
+FLOOR_INDEX = 6
+FLOOR_ROW = [3 + 4 * n for n in range(m.CODES)]
+FLOOR_LANES = 0x0000FFFF
+FLOOR_LOUD = 15
+
+# Codes for chain 0 with the offset and the energy that each gives. The codes for
+# 2^0 to 2^13 were found by a search over the chips for payload 14, those for 2^15
+# to 2^21 for payload 5. With the even powers from payload 15 no bit of x below 2^23
+# is left out of the test for x = 0. The last four energies leave an average of 1
+# modulo 2^k before the silent fields under k = 8, 4, 2 and 1 that follow, where
+# silence and an x of 1 give different averages.
+EXACT_CODES = [
+    (14, [(0xE123ADF06BF58A55, 0, 1 << 0), (0xAF67DE7A094FE2AF, 0, 1 << 1),
+          (0x90AB2F87A3607DFD, 0, 1 << 2), (0x4FB8FB3E36591704, 0, 1 << 3),
+          (0x2A104922EC8AEDEC, 0, 1 << 4), (0x7C13673049EAA6CB, 0, 1 << 5),
+          (0x664300AF78BBAFBD, 0, 1 << 6), (0x6131472339B711D7, 0, 1 << 7)]),
+    (14, [(0x47D1CA678D9FDC34, 0, 1 << 8), (0x34A1F9F97B8D5353, 0, 1 << 9),
+          (0x5BD2F59D5A53A745, 0, 1 << 10), (0x1910333FA2F39D65, 0, 1 << 11),
+          (0x2BC78D85774FC98E, 0, 1 << 12), (0x03796102A248ED9A, 0, 1 << 13)]),
+    (5, [(0x247055BFF5078052, 0, 1 << 15), (0x424535BA42962A55, 0, 1 << 17),
+         (0x8B03E02A801F5C02, 0, 1 << 19), (0x0080441C1440116A, 1, 1 << 21),
+         (0xE834D814C3572DB3, 0, 32513), (0xF0AEA45CC4DD1C19, 0, 32513),
+         (0x8A77E2E8069C8371, 0, 81537), (0xE726EA6AF5CB7AA1, 0, 32772)]),
+]
+EXACT_BEAMS = (20, 21, 22)
+
+
+def floor_config():
+    schedule = [[0] * m.FIELDS for _ in range(m.CODES)]
+    for n in range(m.CODES):
+        schedule[n][FLOOR_INDEX] = FLOOR_ROW[n]
+    sched = list(FLOOR_ROW)
+    sched[6] = FLOOR_ROW[6] + 1
+    codes = [(1 << (32 + balance)) - 1 for balance in FLOOR_BALANCE]
+    return base_config(codes=codes, offsets=[0] * m.LANES, lane_enable=FLOOR_LANES,
+                       ema_shift=3, noise=[0, 2, 0, 0], sched=sched, schedule=schedule)
+
+
+def loud_field(program, rx):
+    program.field(FLOOR_LOUD, FLOOR_INDEX, rx, mark=0)
+    program.beats(TAIL_BEATS, pool_start=m.FIELD_BEATS * FLOOR_LOUD)
+    program.wait_drain()
+
+
+def silent_fields(program, count, rx):
+    for index in range(count):
+        program.field(0, FLOOR_INDEX, rx, mark=0 if index == 0 else None)
+    program.beats(TAIL_BEATS, pool_start=0)
+    program.wait_drain()
+
+
+def floor_reads(program, rx, codes, space=m.power_address):
+    for n in codes:
+        program.read(space(n, FLOOR_ROW[n], rx))
+
+
+def case_floor(program, rng):
+    prologue(program)
+    config = floor_config()
+    program.configure(config)
+
+    # Empty entries take silence as 1, two chains on one beam
+    program.log()
+    silent_fields(program, 1, (4, 4, 0, 0))
+    floor_reads(program, 4, range(m.CODES))
+    floor_reads(program, 5, (0, 3))
+    program.read(m.power_address(0, FLOOR_ROW[0] + 1, 4))
+    for n in range(m.CODES):
+        program.read(m.share_address(4, n))
+    program.read(m.sinr_address(0, FLOOR_ROW[0], 4))
+
+    # Decay from 2^22 and 2^14 under k = 1 down to 1, then held
+    program.log()
+    config["ema_shift"] = 1
+    config["lane_enable"] = 0x00000201
+    program.configure(config)
+    rx = (9, 9, 0, 0)
+    loud_field(program, rx)
+    silent_fields(program, 24, rx)
+    floor_reads(program, 9, (0, 1))
+    floor_reads(program, 9, (1,), m.sinr_address)
+    program.read(m.share_address(9, 0))
+
+    # Empty entries take exact energies under k = 0, single bits among them
+    program.log()
+    config["ema_shift"] = 0
+    config["lane_enable"] = 0x000000FF
+    program.configure(config)
+    loud_field(program, (16, 0, 0, 0))
+    for beam, (payload, codes) in zip(EXACT_BEAMS, EXACT_CODES):
+        for lane, (code, offset, _) in enumerate(codes):
+            config["codes"][lane] = code
+            config["offsets"][lane] = offset
+        program.configure(config)
+        first = len(program.model.messages)
+        program.field(payload, FLOOR_INDEX, (beam, 0, 0, 0), mark=0)
+        program.beats(TAIL_BEATS, pool_start=m.FIELD_BEATS * payload)
+        program.wait_drain()
+        powers = [(message >> 16) & FULL_MASK for message in program.model.messages[first:]]
+        assert all(powers[lane] == energy for lane, (_, _, energy) in enumerate(codes))
+
+    # Silence under k = 8, 4, 2 and 1 keeps the averages above 1, and under k = 0
+    # it floors them, twice
+    program.log()
+    for shift in (8, 4, 2, 1, 0, 0):
+        config["ema_shift"] = shift
+        program.configure(config)
+        silent_fields(program, 1, (EXACT_BEAMS[-1], 0, 0, 0))
+    floor_reads(program, EXACT_BEAMS[-1], (0, 4, 7))
+    floor_reads(program, EXACT_BEAMS[-1], (1,), m.sinr_address)
+    floor_reads(program, 16, (0, 2))
+
+    # A new scheduled beam rebuilds the shares from averages of 1
+    program.log()
+    config["sched"] = list(FLOOR_ROW)
+    config["lane_enable"] = FLOOR_LANES
+    program.configure(config)
+    silent_fields(program, 1, (4, 4, 0, 0))
+    for rx in (9, 16, EXACT_BEAMS[-1]):
+        program.read(m.share_address(rx, 6))
+    program.read(m.share_address(5, 0))
+    floor_reads(program, 4, (6,), m.sinr_address)
+
+    # Clear, then one silent update on entries cleared before
+    program.log()
+    program.clear()
+    program.segment(drain=True)
+    program.wait_tready()
+    program.read(m.REG_STATUS)
+    floor_reads(program, 4, (0, 7))
+    floor_reads(program, 9, (0,))
+    floor_reads(program, EXACT_BEAMS[-1], (2,))
+    floor_reads(program, 4, (0,), m.sinr_address)
+    program.read(m.share_address(4, 0))
+    program.read(m.share_address(16, 6))
+    silent_fields(program, 1, (9, 9, 0, 0))
+    floor_reads(program, 9, (0, 6, 7))
+    floor_reads(program, 4, (0,))
+    floor_reads(program, 16, (3,))
+    program.read(m.share_address(9, 6))
+    program.read(m.share_address(4, 0))
+
+
 RUNS = {
     "workload": (case_workload, 101),
     "idle": (case_idle, 102),
@@ -1287,6 +1434,7 @@
     "readback": (case_readback, 108),
     "fields": (case_fields, 109),
     "slots": (case_slots, 110),
+    "floor": (case_floor, 111),
 }
 
 
