# ============================================================================
# imb_model.py : bit-exact reference model of the imb block
# ============================================================================

import numpy as np

# ============================================================================
# Sizes
# ============================================================================

CHAINS = 4
CODES = 8
LANES = CHAINS * CODES
BEAMS = 32
FIELDS = 32
CHIPS = 64
FIELD_BEATS = 32
MIN_SPACING = 32
SAMPLE_W = 12
ACC_W = 19
ENERGY_W = 28
EGRESS_DEPTH = 16
CLEAR_CYCLES = 256
POWER_FLOOR = 1


def close_beat(lags):
    return (77 + lags) // 2


# ============================================================================
# Register map
# ============================================================================

ID_VALUE = 0x494D4202

REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_LANE_ENABLE = 0x010
REG_EMA_SHIFT = 0x014
REG_NOISE_FLOOR = 0x020
REG_SCHEDULED_BEAM = 0x040
REG_CODE = 0x080
REG_OFFSET = 0x100
REG_SCHEDULE = 0x400

REGISTER_END = 0x08000
POWER_WINDOW = 0x08000
SINR_WINDOW = 0x10000
SHARE_WINDOW = 0x18000
SHARE_WINDOW_END = 0x18400
ADDRESS_END = 0x20000

STATUS_SLOT_ACTIVE = 1 << 0
STATUS_CLEAR_BUSY = 1 << 1
STATUS_CORE_RESET = 1 << 2
STATUS_SAMPLE_HELD = 1 << 3

OKAY = 0
SLVERR = 2


def noise_floor_address(chain):
    return REG_NOISE_FLOOR + 4 * chain


def scheduled_beam_address(neighbor):
    return REG_SCHEDULED_BEAM + 4 * neighbor


def code_address(neighbor, high):
    return REG_CODE + 8 * neighbor + (4 if high else 0)


def offset_address(lane):
    return REG_OFFSET + 4 * lane


def schedule_address(neighbor, field):
    return REG_SCHEDULE + 4 * (FIELDS * neighbor + field)


def power_address(code, tx, rx):
    return POWER_WINDOW + 4 * ((code << 10) | (tx << 5) | rx)


def sinr_address(code, tx, rx):
    return SINR_WINDOW + 4 * ((code << 10) | (tx << 5) | rx)


def share_address(rx, neighbor):
    return SHARE_WINDOW + 4 * ((rx << 3) | neighbor)


def register_masks():
    masks = {REG_LANE_ENABLE: 0xFFFFFFFF, REG_EMA_SHIFT: 0xF}
    for chain in range(CHAINS):
        masks[noise_floor_address(chain)] = 0xFFFFFFFF
    for neighbor in range(CODES):
        masks[scheduled_beam_address(neighbor)] = 0x1F
        masks[code_address(neighbor, False)] = 0xFFFFFFFF
        masks[code_address(neighbor, True)] = 0xFFFFFFFF
        for field in range(FIELDS):
            masks[schedule_address(neighbor, field)] = 0x1F
    for lane in range(LANES):
        masks[offset_address(lane)] = 0xF
    return masks


REGISTER_MASKS = register_masks()


# ============================================================================
# Arithmetic
# ============================================================================

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def log2_88(value):
    """Signed 8.8 log2: leading-one position, then the next 8 bits, truncated."""
    if value == 0:
        return -32768
    position = value.bit_length() - 1
    mantissa = ((value << 8) >> position) & 0xFF
    return (position << 8) | mantissa


def saturate16(value):
    return max(-32768, min(32767, value))


def ema(power, sample, shift):
    """New average of a pair, at least 1, since 0 marks an entry not updated since a clear."""
    if power == 0:
        average = sample
    else:
        average = (power + ((sample - power) >> shift)) & 0xFFFFFFFF
    return max(average, POWER_FLOOR)


def sinr_value(power, denominator):
    return saturate16(log2_88(power) - log2_88(denominator))


def make_tuser(field_start, field_index=0, rx_beams=(0, 0, 0, 0)):
    value = (1 if field_start else 0) | ((field_index & 0x1F) << 1)
    for chain, beam in enumerate(rx_beams):
        value |= (beam & 0x1F) << (6 + 5 * chain)
    return value


def pack_message(last, chain, code, tx, rx, power, sinr):
    return ((last & 1) << 63) | (chain << 61) | (code << 58) | (tx << 53) \
        | (rx << 48) | ((power & 0xFFFFFFFF) << 16) | (sinr & 0xFFFF)


def unpack_message(message):
    return {
        "last": (message >> 63) & 1,
        "chain": (message >> 61) & 3,
        "code": (message >> 58) & 7,
        "tx": (message >> 53) & 0x1F,
        "rx": (message >> 48) & 0x1F,
        "power": (message >> 16) & 0xFFFFFFFF,
        "sinr": sign_extend(message & 0xFFFF, 16),
    }


def beat_samples(tdata):
    """I and Q of every chain for one beat, earlier sample first."""
    samples = []
    for chain in range(CHAINS):
        pair = []
        for half in range(2):
            word = (tdata >> (48 * chain + 24 * half)) & 0xFFFFFF
            pair.append((sign_extend(word, 12), sign_extend(word >> 12, 12)))
        samples.append(pair)
    return samples


def pack_beat(samples):
    """Inverse of beat_samples."""
    tdata = 0
    for chain in range(CHAINS):
        for half in range(2):
            i_value, q_value = samples[chain][half]
            word = ((q_value & 0xFFF) << 12) | (i_value & 0xFFF)
            tdata |= word << (48 * chain + 24 * half)
    return tdata


def code_signs(code):
    return np.array([1 if (code >> chip) & 1 else -1 for chip in range(CHIPS)],
                    dtype=np.int64)


# ============================================================================
# Slot configuration and field context
# ============================================================================

class SlotConfig:
    """Registers latched when a slot starts."""

    def __init__(self, registers):
        read = registers.get
        self.lane_enable = read(REG_LANE_ENABLE, 0)
        self.ema_shift = read(REG_EMA_SHIFT, 0)
        self.noise_floor = [read(noise_floor_address(c), 0) for c in range(CHAINS)]
        self.scheduled_beam = [read(scheduled_beam_address(n), 0) for n in range(CODES)]
        self.code = [read(code_address(n, False), 0) | (read(code_address(n, True), 0) << 32)
                     for n in range(CODES)]
        self.offset = [read(offset_address(j), 0) for j in range(LANES)]
        self.schedule = [[read(schedule_address(n, f), 0) for f in range(FIELDS)]
                         for n in range(CODES)]
        self.signs = np.stack([code_signs(code) for code in self.code])
        enabled = [j for j in range(LANES) if (self.lane_enable >> j) & 1]
        self.last_lane = enabled[-1] if enabled else None


class Field:
    def __init__(self, field_index, rx_beams, config):
        self.field_index = field_index
        self.rx_beams = tuple(rx_beams)
        self.tx_beams = tuple(config.schedule[n][field_index] for n in range(CODES))
        self.beats = []
        self.last_message_index = None


class Slot:
    def __init__(self, config):
        self.config = config
        self.fields = []
        self.beat_count = 0
        self.cfg_reset_seen = False


# ============================================================================
# Block model
# ============================================================================

class ImbModel:
    """Transaction model: beats in acceptance order, register accesses in program order."""

    def __init__(self, lags=4):
        assert 2 <= lags <= 5
        self.lags = lags
        self.close = close_beat(lags)
        self.registers = {}
        self.messages = []
        self.watch = {}
        self.framing_errors = 0
        self.sample_held = False
        self._zero_memories()
        self.previous_beams = [0] * CODES
        self.slot = None

    # ------------------------------------------------------------------
    # Memories
    # ------------------------------------------------------------------

    def _zero_memories(self):
        self.power = [[[0] * BEAMS for _ in range(BEAMS)] for _ in range(CODES)]
        self.sinr = [[[0] * BEAMS for _ in range(BEAMS)] for _ in range(CODES)]
        self.share = [[0] * CODES for _ in range(BEAMS)]
        self._note_all()

    def entry(self, key):
        space = key[0]
        if space == "power":
            return self.power[key[1]][key[2]][key[3]]
        if space == "sinr":
            return sign_extend(self.sinr[key[1]][key[2]][key[3]], 16) & 0xFFFFFFFF
        return self.share[key[1]][key[2]]

    def watch_entry(self, key):
        """Record every window value of the entry with the message index it appears at."""
        self.watch[key] = [(len(self.messages) - 1, self.entry(key))]

    def _note(self, key, value):
        history = self.watch.get(key)
        if history is not None and history[-1][1] != value:
            history.append((len(self.messages), value))

    def _note_all(self):
        for key, history in self.watch.items():
            value = self.entry(key)
            if history[-1][1] != value:
                history.append((len(self.messages) - 1, value))

    # ------------------------------------------------------------------
    # Resets and clear
    # ------------------------------------------------------------------

    def core_reset(self):
        self.slot = None
        self.framing_errors = 0
        self.sample_held = False
        self.previous_beams = [0] * CODES
        self._zero_memories()

    def cfg_reset(self):
        self.registers = {}
        if self.slot is not None:
            self.slot.cfg_reset_seen = True

    def clear(self):
        self.slot = None
        self._zero_memories()

    # ------------------------------------------------------------------
    # Control interface
    # ------------------------------------------------------------------

    def register(self, address):
        return self.registers.get(address, 0)

    def axi_write(self, address, data, strobe=0xF):
        address &= ADDRESS_END - 1
        if address >= REGISTER_END:
            return SLVERR
        address &= ~3
        if address == REG_CONTROL:
            if (strobe & 1) and (data & 1):
                self.clear()
            return OKAY
        if address == REG_STATUS:
            if (strobe & 1) and (data & STATUS_SAMPLE_HELD):
                self.sample_held = False
            return OKAY
        mask = REGISTER_MASKS.get(address)
        if mask is None:
            return OKAY
        byte_mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                byte_mask |= 0xFF << (8 * byte)
        old = self.registers.get(address, 0)
        self.registers[address] = ((old & ~byte_mask) | (data & byte_mask)) & mask
        return OKAY

    def status(self):
        value = self.framing_errors << 16
        if self.slot is not None:
            value |= STATUS_SLOT_ACTIVE
        if self.sample_held:
            value |= STATUS_SAMPLE_HELD
        return value

    def axi_read(self, address):
        """Value and response of a read with the core out of reset and not clearing."""
        address &= (ADDRESS_END - 1) & ~3
        if address < REGISTER_END:
            if address == REG_ID:
                return ID_VALUE, OKAY
            if address == REG_STATUS:
                return self.status(), OKAY
            return self.registers.get(address, 0), OKAY
        if address >= SHARE_WINDOW_END:
            return 0, OKAY
        if address >= SHARE_WINDOW:
            index = (address >> 2) & 0xFF
            return self.share[index >> 3][index & 7], OKAY
        index = (address >> 2) & 0x1FFF
        code, tx, rx = index >> 10, (index >> 5) & 0x1F, index & 0x1F
        if address >= SINR_WINDOW:
            return sign_extend(self.sinr[code][tx][rx], 16) & 0xFFFFFFFF, OKAY
        return self.power[code][tx][rx], OKAY

    @staticmethod
    def entry_key(address):
        """Memory entry behind a window address, or None."""
        address &= (ADDRESS_END - 1) & ~3
        if address < POWER_WINDOW or address >= SHARE_WINDOW_END:
            return None
        if address >= SHARE_WINDOW:
            index = (address >> 2) & 0xFF
            return ("share", index >> 3, index & 7)
        index = (address >> 2) & 0x1FFF
        space = "sinr" if address >= SINR_WINDOW else "power"
        return (space, index >> 10, (index >> 5) & 0x1F, index & 0x1F)

    # ------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------

    def beat(self, tdata, tuser):
        """One accepted beat; returns what it did to the slot and field state."""
        field_start = tuser & 1
        field_index = (tuser >> 1) & 0x1F
        rx_beams = [(tuser >> (6 + 5 * c)) & 0x1F for c in range(CHAINS)]

        # Idle
        if self.slot is None:
            if not field_start:
                return "drop"
            self._start_slot()
            self.slot.fields.append(Field(field_index, rx_beams, self.slot.config))
            self.slot.beat_count = 0
            self.slot.fields[-1].beats.append(tdata)
            return "slot_start"

        # Inside a slot
        slot = self.slot
        slot.beat_count += 1
        event = "data"
        if field_start:
            if slot.beat_count < MIN_SPACING:
                self.framing_errors = min(self.framing_errors + 1, 0xFFFF)
                event = "framing"
            elif slot.cfg_reset_seen:
                event = "ignored"
            else:
                slot.fields.append(Field(field_index, rx_beams, slot.config))
                slot.beat_count = 0
                event = "field_start"

        for field in slot.fields:
            field.beats.append(tdata)

        # Windows close in field order
        while slot.fields and len(slot.fields[0].beats) == self.close + 1:
            self._update_field(slot.fields.pop(0), slot.config)

        if slot.beat_count == self.close:
            assert not slot.fields
            self.slot = None
            event = "slot_end" if event == "data" else event
        return event

    def held_beat(self):
        """A beat offered while s_axis_tready is low; only an open slot's beat sets SAMPLE_HELD."""
        # The model ends a slot with its beat CLOSE_BEAT, so a slot that drains,
        # a clear, a core reset and an idle block all find it closed.
        if self.slot is not None:
            self.sample_held = True
        return self.sample_held

    def _start_slot(self):
        config = SlotConfig(self.registers)
        self.slot = Slot(config)
        if config.scheduled_beam != self.previous_beams:
            for rx in range(BEAMS):
                for n in range(CODES):
                    self.share[rx][n] = self.power[n][config.scheduled_beam[n]][rx]
            self.previous_beams = list(config.scheduled_beam)
            self._note_all()

    # ------------------------------------------------------------------
    # Correlator bank and energy
    # ------------------------------------------------------------------

    def field_energies(self, beats, config):
        count = len(beats)
        samples_i = np.zeros((CHAINS, 2 * count), dtype=np.int64)
        samples_q = np.zeros((CHAINS, 2 * count), dtype=np.int64)
        for index, tdata in enumerate(beats):
            for chain, pair in enumerate(beat_samples(tdata)):
                for half in range(2):
                    samples_i[chain, 2 * index + half] = pair[half][0]
                    samples_q[chain, 2 * index + half] = pair[half][1]

        starts = 16 + self.lags - 1
        energies = []
        for chain in range(CHAINS):
            windows_i = np.stack([samples_i[chain, s:s + CHIPS] for s in range(starts)])
            windows_q = np.stack([samples_q[chain, s:s + CHIPS] for s in range(starts)])
            sums_i = windows_i @ config.signs.T
            sums_q = windows_q @ config.signs.T
            for n in range(CODES):
                offset = config.offset[8 * chain + n]
                energy = 0
                for lag in range(self.lags):
                    acc_i = int(sums_i[offset + lag, n])
                    acc_q = int(sums_q[offset + lag, n])
                    assert -(1 << (ACC_W - 1)) <= acc_i < (1 << (ACC_W - 1))
                    assert -(1 << (ACC_W - 1)) <= acc_q < (1 << (ACC_W - 1))
                    energy += (acc_i >> 6) ** 2 + (acc_q >> 6) ** 2
                assert energy < (1 << ENERGY_W)
                energies.append(energy)
        return energies

    # ------------------------------------------------------------------
    # Update engine
    # ------------------------------------------------------------------

    def _update_field(self, field, config):
        energies = self.field_energies(field.beats, config)
        for lane in range(LANES):
            if not (config.lane_enable >> lane) & 1:
                continue
            chain, n = lane >> 3, lane & 7
            tx = field.tx_beams[n]
            rx = field.rx_beams[chain]

            power = ema(self.power[n][tx][rx], energies[lane], config.ema_shift)
            self.power[n][tx][rx] = power
            self._note(("power", n, tx, rx), power)

            if tx == config.scheduled_beam[n]:
                self.share[rx][n] = power
                self._note(("share", rx, n), power)

            denominator = config.noise_floor[chain] + sum(self.share[rx]) - self.share[rx][n]
            sinr = sinr_value(power, denominator)
            self.sinr[n][tx][rx] = sinr & 0xFFFF
            self._note(("sinr", n, tx, rx), sinr & 0xFFFFFFFF)

            last = 1 if lane == config.last_lane else 0
            if last:
                field.last_message_index = len(self.messages)
            self.messages.append(pack_message(last, chain, n, tx, rx, power, sinr))

    # ------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------

    def share_invariant_holds(self):
        beams = self.previous_beams
        return all(self.share[rx][n] == self.power[n][beams[n]][rx]
                   for rx in range(BEAMS) for n in range(CODES))
