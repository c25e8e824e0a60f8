# ============================================================================
# test_imb_model.py : hand-computed cases for the reference model
# ============================================================================

import random

import pytest

import imb_model as m

# ============================================================================
# Helpers
# ============================================================================


def ramp_beat(beat, i_scale=1, chain=0):
    """Beat of a field whose chain carries I equal to the sample number times i_scale."""
    samples = [[(0, 0), (0, 0)] for _ in range(m.CHAINS)]
    samples[chain] = [(i_scale * 2 * beat, 0), (i_scale * (2 * beat + 1), 0)]
    return m.pack_beat(samples)


def configure(model, lanes=0xFFFFFFFF, shift=0, noise=(0, 0, 0, 0), sched=(0,) * 8,
              codes=None, offsets=None, schedule=None):
    model.axi_write(m.REG_LANE_ENABLE, lanes)
    model.axi_write(m.REG_EMA_SHIFT, shift)
    for chain, value in enumerate(noise):
        model.axi_write(m.noise_floor_address(chain), value)
    for n, beam in enumerate(sched):
        model.axi_write(m.scheduled_beam_address(n), beam)
    for n, code in enumerate(codes or [0xFFFFFFFFFFFFFFFF] * m.CODES):
        model.axi_write(m.code_address(n, False), code & 0xFFFFFFFF)
        model.axi_write(m.code_address(n, True), code >> 32)
    for lane, offset in enumerate(offsets or [0] * m.LANES):
        model.axi_write(m.offset_address(lane), offset)
    if schedule:
        for (n, field), beam in schedule.items():
            model.axi_write(m.schedule_address(n, field), beam)


def send_field(model, beats, field_index=0, rx=(0, 0, 0, 0), start=True):
    events = []
    for index, tdata in enumerate(beats):
        tuser = m.make_tuser(1, field_index, rx) if (index == 0 and start) else 0
        events.append(model.beat(tdata, tuser))
    return events


def random_beats(rng, count):
    return [rng.getrandbits(192) for _ in range(count)]


# ============================================================================
# Arithmetic
# ============================================================================

@pytest.mark.parametrize("value, expected", [
    (0, -32768),
    (1, 0x0000),
    (2, 0x0100),
    (3, 0x0180),
    (255, 0x07FE),
    (256, 0x0800),
    (0x1FF, 0x08FF),
    (1000, 0x09F4),
    ((1 << 36) - 1, 0x23FF),
])
def test_log2_corners(value, expected):
    assert m.log2_88(value) == expected


@pytest.mark.parametrize("power, denominator, expected", [
    (0, 0, 0),
    (0, 5, -32768),
    (5, 0, 32767),
    (1, 1, 0),
    (8, 2, 0x200),
    (2, 8, -0x200),
    ((1 << 28) - 1, (1 << 36) - 1, 0x1BFF - 0x23FF),
])
def test_sinr_saturation(power, denominator, expected):
    assert m.sinr_value(power, denominator) == expected


@pytest.mark.parametrize("power, sample, shift, expected", [
    (0, 77, 15, 77),
    (0, 0, 3, 1),
    (100, 40, 0, 40),
    (5, 0, 0, 1),
    (10, 3, 1, 6),
    (10, 17, 1, 13),
    (100000, 0, 15, 99996),
    (10, 11, 15, 10),
    (10, 9, 15, 9),
    ((1 << 28) - 1, 0, 15, (1 << 28) - 1 - 8192),
])
def test_ema(power, sample, shift, expected):
    assert m.ema(power, sample, shift) == expected


@pytest.mark.parametrize("power, sample, shift, expected", [
    (0, 0, 0, 1),
    (0, 0, 15, 1),
    (1, 0, 1, 1),
    (1, 0, 15, 1),
    (1, 0, 0, 1),
    (2, 0, 1, 1),
    (3, 0, 1, 1),
    (1 << 22, 0, 0, 1),
    ((1 << 28) - 1, 0, 0, 1),
    (1, 1, 0, 1),
    (1, 2, 1, 1),
    (2, 0, 2, 1),
])
def test_ema_floor(power, sample, shift, expected):
    assert m.ema(power, sample, shift) == expected


def test_message_fields():
    message = m.pack_message(1, 2, 5, 17, 30, 0xDEADBEEF, -300)
    assert message == (1 << 63) | (2 << 61) | (5 << 58) | (17 << 53) | (30 << 48) \
        | (0xDEADBEEF << 16) | 0xFED4
    fields = m.unpack_message(message)
    assert fields["sinr"] == -300 and fields["power"] == 0xDEADBEEF and fields["last"] == 1


def test_beat_packing():
    samples = [[(-2048, 2047), (5, -1)], [(0, 0), (1, 2)], [(3, 4), (-5, -6)],
               [(2047, -2048), (-1, 1)]]
    tdata = m.pack_beat(samples)
    assert m.beat_samples(tdata) == samples
    assert tdata & 0xFFF == 0x800 and (tdata >> 12) & 0xFFF == 0x7FF


# ============================================================================
# Correlation and energy
# ============================================================================

def test_odd_and_even_offset_windows():
    # I of chain 0 is the sample number. Window sums are 64 (o + l) + 2016, so the
    # snapshots are floor(34.5 + o + l) for all-one chips and floor(-34.5 - o - l)
    # for all-zero chips.
    model = m.ImbModel(lags=4)
    codes = [0xFFFFFFFFFFFFFFFF, 0] + [0] * 6
    offsets = [3, 4, 3, 4] + [0] * 28
    configure(model, codes=codes, offsets=offsets)
    config = m.SlotConfig(model.registers)
    beats = [ramp_beat(b) for b in range(model.close + 1)]
    energies = model.field_energies(beats, config)
    assert energies[0] == 34 ** 2 + 35 ** 2 + 36 ** 2 + 37 ** 2
    assert energies[1] == 36 ** 2 + 37 ** 2 + 38 ** 2 + 39 ** 2
    assert energies[2] == 35 ** 2 + 36 ** 2 + 37 ** 2 + 38 ** 2
    assert energies[8] == 0


def test_energy_at_lags_2_and_5():
    for lags, close, expected in ((2, 39, 34 ** 2 + 35 ** 2),
                                  (5, 41, 34 ** 2 + 35 ** 2 + 36 ** 2 + 37 ** 2 + 38 ** 2)):
        model = m.ImbModel(lags=lags)
        assert model.close == close
        configure(model, offsets=[3] + [0] * 31)
        beats = [ramp_beat(b) for b in range(close + 1)]
        assert model.field_energies(beats, m.SlotConfig(model.registers))[0] == expected


def test_full_scale_energy_fits():
    model = m.ImbModel()
    configure(model, codes=[0] * 8)
    samples = [[(2047, -2048), (2047, -2048)] for _ in range(m.CHAINS)]
    beats = [m.pack_beat(samples)] * (model.close + 1)
    energy = model.field_energies(beats, m.SlotConfig(model.registers))[0]
    assert energy == 4 * ((-(64 * 2047)) >> 6) ** 2 + 4 * ((64 * 2048) >> 6) ** 2


# ============================================================================
# Slots and fields
# ============================================================================

def test_single_field_messages_and_last_flag():
    model = m.ImbModel()
    configure(model, lanes=0x00000105, schedule={(0, 3): 7, (2, 3): 9, (1, 3): 4})
    beats = [ramp_beat(b) for b in range(32)] + [ramp_beat(b) for b in range(32, 41)]
    events = send_field(model, beats, field_index=3, rx=(11, 12, 13, 14))
    assert events[0] == "slot_start" and events[40] == "slot_end"
    assert model.slot is None
    messages = [m.unpack_message(x) for x in model.messages]
    assert [(x["chain"], x["code"], x["tx"], x["rx"]) for x in messages] == \
        [(0, 0, 7, 11), (0, 2, 9, 11), (1, 0, 7, 12)]
    assert [x["last"] for x in messages] == [0, 0, 1]


def test_no_enabled_lane_sends_nothing():
    model = m.ImbModel()
    configure(model, lanes=0)
    send_field(model, random_beats(random.Random(1), 41))
    assert model.messages == [] and model.slot is None


def test_framing_and_spacing_rules():
    rng = random.Random(2)
    model = m.ImbModel()
    configure(model)
    events = send_field(model, random_beats(rng, 5))
    events += send_field(model, random_beats(rng, 27))
    events += send_field(model, random_beats(rng, 32))
    events += send_field(model, random_beats(rng, 40))
    events += send_field(model, random_beats(rng, 41))
    assert events[5] == "framing"
    assert events[32] == "field_start" and events[64] == "field_start"
    assert events[104] == "field_start" and events[144] == "slot_end"
    assert model.framing_errors == 1
    assert len(model.messages) == 4 * 32
    events = send_field(model, random_beats(rng, 3))
    assert events[0] == "slot_start"
    assert model.status() == (1 << 16) | m.STATUS_SLOT_ACTIVE


def test_slot_ends_when_close_beat_has_no_field_start():
    rng = random.Random(3)
    model = m.ImbModel()
    configure(model)
    send_field(model, random_beats(rng, 32))
    send_field(model, random_beats(rng, 9), start=False)
    assert model.slot is None
    assert len(model.messages) == 32
    assert send_field(model, random_beats(rng, 2), start=False) == ["drop", "drop"]


def test_configuration_latched_per_slot():
    rng = random.Random(4)
    beats = random_beats(rng, 73)
    reference = m.ImbModel()
    configure(reference, shift=2, schedule={(0, 1): 5})
    send_field(reference, beats[:32], field_index=0)
    send_field(reference, beats[32:], field_index=1)

    model = m.ImbModel()
    configure(model, shift=2, schedule={(0, 1): 5})
    send_field(model, beats[:10], field_index=0)
    model.axi_write(m.REG_EMA_SHIFT, 9)
    model.axi_write(m.schedule_address(0, 1), 6)
    model.axi_write(m.REG_LANE_ENABLE, 1)
    send_field(model, beats[10:32], start=False)
    send_field(model, beats[32:], field_index=1)
    assert model.messages == reference.messages
    assert m.unpack_message(model.messages[32])["tx"] == 5


def test_same_beam_chains_update_in_order():
    model = m.ImbModel()
    configure(model, lanes=0x00000101, shift=1)
    samples = [[(100, 0), (100, 0)] for _ in range(m.CHAINS)]
    beats = [m.pack_beat(samples)] * 41
    send_field(model, beats, rx=(6, 6, 0, 0))
    first, second = [m.unpack_message(x) for x in model.messages]
    assert first["power"] == second["power"] and first["rx"] == second["rx"] == 6
    energy = model.field_energies(beats, m.SlotConfig(model.registers))[0]
    assert first["power"] == energy


# ============================================================================
# Shares
# ============================================================================

def test_share_invariant_through_changing_schedules():
    rng = random.Random(5)
    model = m.ImbModel()
    for slot in range(6):
        configure(model, shift=rng.randint(0, 15),
                  sched=[rng.randrange(4) for _ in range(8)],
                  noise=[rng.getrandbits(20) for _ in range(4)],
                  codes=[rng.getrandbits(64) for _ in range(8)],
                  schedule={(n, f): rng.randrange(4) for n in range(8) for f in range(4)})
        for field in range(3):
            send_field(model, random_beats(rng, 32), field_index=rng.randrange(4),
                       rx=[rng.randrange(3) for _ in range(4)])
        send_field(model, random_beats(rng, 9), start=False)
        assert model.slot is None
        assert model.share_invariant_holds()
    assert any(model.share[r][n] for r in range(3) for n in range(8))


def test_denominator_uses_other_neighbours():
    model = m.ImbModel()
    configure(model, lanes=0x3, noise=(1000, 0, 0, 0), sched=(0, 0) + (0,) * 6)
    samples = [[(50, 0), (50, 0)] for _ in range(m.CHAINS)]
    beats = [m.pack_beat(samples)] * 41
    send_field(model, beats, rx=(2, 0, 0, 0))
    first, second = [m.unpack_message(x) for x in model.messages]
    assert first["sinr"] == m.sinr_value(first["power"], 1000)
    assert second["sinr"] == m.sinr_value(second["power"], 1000 + first["power"])


def test_silent_pair_settles_at_one():
    model = m.ImbModel()
    configure(model, lanes=0x00000003, shift=1)
    samples = [[(100, 0), (100, 0)] for _ in range(m.CHAINS)]
    send_field(model, [m.pack_beat(samples)] * 41)
    for _ in range(18):
        send_field(model, [0] * 41)
    first = [m.unpack_message(x) for x in model.messages[0::2]]
    second = [m.unpack_message(x) for x in model.messages[1::2]]
    powers = [x["power"] for x in first]
    assert powers[0] == 40000
    assert powers[1:] == [max(40000 >> count, 1) for count in range(1, 19)]
    assert powers[-4:] == [1, 1, 1, 1]
    assert [first[0]["sinr"], first[-1]["sinr"], second[-1]["sinr"]] == [32767, 0, 0]
    assert model.axi_read(m.power_address(0, 0, 0)) == (1, m.OKAY)
    assert model.axi_read(m.power_address(0, 0, 1)) == (0, m.OKAY)
    assert model.axi_read(m.share_address(0, 1)) == (1, m.OKAY)


def test_empty_entry_takes_silence_as_one():
    model = m.ImbModel()
    configure(model, lanes=0x00000001, shift=0, noise=(3, 0, 0, 0))
    send_field(model, [0] * 41, rx=(5, 0, 0, 0))
    send_field(model, [0] * 41, rx=(5, 0, 0, 0))
    assert [m.unpack_message(x)["power"] for x in model.messages] == [1, 1]
    assert model.share[5][0] == 1
    assert m.unpack_message(model.messages[0])["sinr"] == -m.log2_88(3)
    model.axi_write(m.REG_CONTROL, 1)
    assert model.axi_read(m.power_address(0, 0, 5)) == (0, m.OKAY)
    assert model.axi_read(m.share_address(5, 0)) == (0, m.OKAY)



def test_top_of_range_at_lags_2():
    model = m.ImbModel(lags=2)
    configure(model, lanes=0x00000101, noise=(0xFFFFFFFF, 0, 0, 0))
    samples = [[(-2048, -2048)] * 2, [(-2048, 0)] * 2, [(0, 0)] * 2, [(0, 0)] * 2]
    send_field(model, [m.pack_beat(samples)] * 40, rx=(1, 2, 0, 0))
    model.axi_write(m.REG_EMA_SHIFT, 1)
    send_field(model, [0] * 40, rx=(1, 2, 0, 0))
    messages = [m.unpack_message(x) for x in model.messages]
    assert [x["power"] for x in messages] == [1 << 24, 1 << 23, 1 << 23, 1 << 22]
    assert m.log2_88(0xFFFFFFFF) == 0x1FFF
    assert messages[0]["sinr"] == 0x1800 - 0x1FFF
    assert messages[2]["sinr"] == 0x1700 - 0x1FFF


def test_share_window_follows_the_latched_beam():
    model = m.ImbModel()
    configure(model, lanes=0x00000001, sched=(4,) + (0,) * 7, schedule={(0, 0): 4, (0, 1): 6})
    samples = [[(100, 0), (100, 0)] for _ in range(m.CHAINS)]
    send_field(model, [m.pack_beat(samples)] * 41, field_index=0, rx=(9, 0, 0, 0))
    send_field(model, [0] * 41, field_index=1, rx=(9, 0, 0, 0))
    assert model.axi_read(m.share_address(9, 0)) == (40000, m.OKAY)
    model.axi_write(m.scheduled_beam_address(0), 6)
    assert model.axi_read(m.share_address(9, 0)) == (40000, m.OKAY)
    send_field(model, [0] * 41, field_index=2, rx=(3, 0, 0, 0))
    assert model.axi_read(m.share_address(9, 0)) == (1, m.OKAY)


def test_clear_in_a_rebuild_keeps_the_new_beams():
    model = m.ImbModel()
    configure(model, lanes=0x00000001, sched=(4,) + (0,) * 7, schedule={(0, 0): 6})
    samples = [[(100, 0), (100, 0)] for _ in range(m.CHAINS)]
    send_field(model, [m.pack_beat(samples)] * 41, rx=(9, 0, 0, 0))
    model.axi_write(m.scheduled_beam_address(0), 6)
    send_field(model, [0] * 5, rx=(9, 0, 0, 0))
    assert model.share[9][0] == 40000
    model.axi_write(m.REG_CONTROL, 1)
    assert model.previous_beams[0] == 6 and model.share[9][0] == 0
    send_field(model, [m.pack_beat(samples)] * 41, rx=(9, 0, 0, 0))
    assert model.share[9][0] == 40000 and model.share_invariant_holds()

# ============================================================================
# Resets, clear and registers
# ============================================================================

def test_cfg_reset_finishes_started_fields():
    rng = random.Random(6)
    model = m.ImbModel()
    configure(model)
    send_field(model, random_beats(rng, 32))
    send_field(model, random_beats(rng, 10))
    model.cfg_reset()
    assert model.register(m.REG_LANE_ENABLE) == 0
    events = send_field(model, random_beats(rng, 22), start=False)
    events += send_field(model, random_beats(rng, 32))
    assert events[22] == "ignored"
    assert model.slot is None
    assert len(model.messages) == 64
    assert model.framing_errors == 0


def test_core_reset_keeps_registers_and_zeroes_memories():
    rng = random.Random(7)
    model = m.ImbModel()
    configure(model, sched=(1,) * 8)
    send_field(model, random_beats(rng, 5))
    send_field(model, random_beats(rng, 36))
    send_field(model, random_beats(rng, 10), start=False)
    assert model.framing_errors == 1 and any(model.power[0][0])
    model.core_reset()
    assert model.framing_errors == 0
    assert model.register(m.REG_LANE_ENABLE) == 0xFFFFFFFF
    assert not any(v for bank in model.power for row in bank for v in row)
    assert model.previous_beams == [0] * 8


def test_clear_keeps_registers_and_framing_count():
    rng = random.Random(8)
    model = m.ImbModel()
    configure(model)
    send_field(model, random_beats(rng, 3))
    send_field(model, random_beats(rng, 20))
    assert model.axi_write(m.REG_CONTROL, 1, strobe=0xE) == m.OKAY
    assert model.slot is not None
    assert model.axi_write(m.REG_CONTROL, 1) == m.OKAY
    assert model.slot is None and model.framing_errors == 1
    assert model.register(m.REG_LANE_ENABLE) == 0xFFFFFFFF


def test_register_access_rules():
    model = m.ImbModel()
    address = m.noise_floor_address(1)
    model.axi_write(address, 0xFFFFFFFF)
    model.axi_write(address, 0x12345678, strobe=0x6)
    assert model.axi_read(address) == (0xFF3456FF, m.OKAY)
    model.axi_write(m.REG_EMA_SHIFT, 0xFF)
    assert model.axi_read(m.REG_EMA_SHIFT) == (0xF, m.OKAY)
    model.axi_write(m.schedule_address(7, 31), 0xFFFF)
    assert model.axi_read(0x7FC) == (0x1F, m.OKAY)
    assert model.axi_read(m.REG_ID) == (m.ID_VALUE, m.OKAY)
    assert model.axi_read(m.REG_CONTROL) == (0, m.OKAY)
    assert model.axi_write(0x0000C, 5) == m.OKAY and model.axi_read(0x0000C) == (0, m.OKAY)
    for window in (m.POWER_WINDOW, m.SINR_WINDOW + 8, m.SHARE_WINDOW, 0x1FFFC):
        assert model.axi_write(window, 1) == m.SLVERR
    assert model.axi_read(0x18400) == (0, m.OKAY)



# ============================================================================
# Sample held
# ============================================================================

def held_status(model):
    return model.axi_read(m.REG_STATUS)[0] & m.STATUS_SAMPLE_HELD


def test_identifier_gives_revision_2():
    assert m.ImbModel().axi_read(m.REG_ID) == (0x494D4202, m.OKAY)


def test_held_beat_sets_only_in_an_open_slot():
    rng = random.Random(9)
    model = m.ImbModel()
    configure(model)

    # Idle block
    model.held_beat()
    assert held_status(model) == 0

    # Open slot, first field
    send_field(model, random_beats(rng, 31))
    model.held_beat()
    assert model.axi_read(m.REG_STATUS) == (m.STATUS_SLOT_ACTIVE | m.STATUS_SAMPLE_HELD, m.OKAY)

    # Slot end and drain
    model.axi_write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
    send_field(model, random_beats(rng, model.close + 1 - 31), start=False)
    assert model.slot is None
    model.held_beat()
    assert held_status(model) == 0

    # Clear and core reset
    send_field(model, random_beats(rng, 40))
    model.axi_write(m.REG_CONTROL, 1)
    model.held_beat()
    assert held_status(model) == 0
    send_field(model, random_beats(rng, 40))
    model.core_reset()
    model.held_beat()
    assert held_status(model) == 0


def test_held_beat_in_last_field_and_after_control_reset():
    rng = random.Random(10)
    model = m.ImbModel()
    configure(model)
    send_field(model, random_beats(rng, 32))
    send_field(model, random_beats(rng, 35))
    model.cfg_reset()
    model.held_beat()
    assert held_status(model) == m.STATUS_SAMPLE_HELD
    send_field(model, random_beats(rng, model.close + 1 - 35), start=False)
    assert model.slot is None and len(model.messages) == 64
    model.cfg_reset()
    assert held_status(model) == m.STATUS_SAMPLE_HELD


@pytest.mark.parametrize("address, data, strobe, cleared", [
    (m.REG_STATUS, m.STATUS_SAMPLE_HELD, 0x1, True),
    (m.REG_STATUS, 0xFFFFFFFF, 0xF, True),
    (m.REG_STATUS, 0xFFFFFFF7, 0xF, False),
    (m.REG_STATUS, 0x00000000, 0xF, False),
    (m.REG_STATUS, 0xFFFFFFFF, 0xE, False),
    (m.REG_CONTROL, m.STATUS_SAMPLE_HELD, 0xF, False),
    (m.REG_ID, 0xFFFFFFFF, 0xF, False),
    (m.REG_LANE_ENABLE, 0xFFFFFFFF, 0xF, False),
    (0x0000C, 0xFFFFFFFF, 0xF, False),
])
def test_held_write_one_to_clear(address, data, strobe, cleared):
    model = m.ImbModel()
    configure(model)
    send_field(model, random_beats(random.Random(11), 31))
    model.held_beat()
    assert model.axi_write(address, data, strobe) == m.OKAY
    assert held_status(model) == (0 if cleared else m.STATUS_SAMPLE_HELD)
    assert model.axi_read(m.REG_STATUS)[0] & ~m.STATUS_SAMPLE_HELD == m.STATUS_SLOT_ACTIVE


def test_held_set_after_clear_wins():
    model = m.ImbModel()
    configure(model)
    send_field(model, random_beats(random.Random(12), 31))
    model.held_beat()
    model.axi_write(m.REG_STATUS, m.STATUS_SAMPLE_HELD)
    model.held_beat()
    assert held_status(model) == m.STATUS_SAMPLE_HELD


def test_windows_read_entries():
    model = m.ImbModel()
    model.power[3][17][30] = 1234
    model.sinr[3][17][30] = 0xFF00
    model.share[30][5] = 99
    assert model.axi_read(m.power_address(3, 17, 30)) == (1234, m.OKAY)
    assert model.axi_read(m.sinr_address(3, 17, 30)) == (0xFFFFFF00, m.OKAY)
    assert model.axi_read(m.share_address(30, 5)) == (99, m.OKAY)
    assert model.entry_key(m.share_address(30, 5)) == ("share", 30, 5)
    assert model.entry_key(m.sinr_address(3, 17, 30)) == ("sinr", 3, 17, 30)
