"""Bit-exact reference model of the tracker: correlation, loop engine and result records."""

from functools import lru_cache

import numpy as np

MASK32 = 0xFFFFFFFF
CODE_LENGTH = 10230
WORDS_PER_BUFFER = 512
CHANNELS = 24

COS_TABLE = np.array([7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7], dtype=np.int64)
SIN_TABLE = np.array([1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1], dtype=np.int64)

# register 1 and register 2 feedback masks of codes 0 to 3
CODE_MASKS = [(0x20A1, 0x28D8), (0x20A1, 0x28D8), (0x3408, 0x2992), (0x3408, 0x2992)]

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

ADJ_STEP_RESET = 0x00055555
CODE_RATE_LIMIT = (1 << 30) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def limit_code_rate(value):
    """A signed code rate held to 0 .. 2^30 - 1."""
    return max(0, min(CODE_RATE_LIMIT, value))


def lfsr_step(state, mask):
    feedback = bin(state & mask).count("1") & 1
    return ((state << 1) & 0x3FFF) | feedback


@lru_cache(maxsize=None)
def _next_states(mask):
    return [lfsr_step(state, mask) for state in range(1 << 14)]


@lru_cache(maxsize=4096)
def _register_run(state, mask, count):
    table = _next_states(mask)
    states = [0] * count
    for index in range(count):
        states[index] = state
        state = table[state]
    return tuple(states), state


def chip_sequence(state1, state2, code, count):
    """Chip bits of one code for count steps from the given register states."""
    mask1, mask2 = CODE_MASKS[code]
    run1 = np.array(_register_run(state1, mask1, count)[0], dtype=np.int64)
    run2 = np.array(_register_run(state2, mask2, count)[0], dtype=np.int64)
    return (((run1 >> 13) ^ (run2 >> 13)) & 1).astype(np.int8)


def step_registers(state1, state2, code, count):
    mask1, mask2 = CODE_MASKS[code]
    return _register_run(state1, mask1, count)[1], _register_run(state2, mask2, count)[1]


def pack_code_pair(values):
    """Context word layout of four 14-bit register values (code c register 1, code c register 2, ...)."""
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0x3FFF) << (16 * index)
    return word


def unpack_code_pair(word):
    return [(word >> (16 * index)) & 0x3FFF for index in range(4)]


# Loop engine

def scale_pair(u, v):
    for shift in range(11):
        a = u >> shift
        b = v >> shift
        if -32768 <= a <= 32767 and -32768 <= b <= 32767:
            return a, b, shift
    raise ValueError("pair does not scale")


def arctangent(x, y):
    if x < 0:
        x = -x
        y = -y
    x = wrap(x, 20)
    y = wrap(y, 20)
    z = 0
    for index in range(16):
        if y >= 0:
            x, y, z = x + (y >> index), y - (x >> index), z + ATAN_TABLE[index]
        else:
            x, y, z = x - (y >> index), y + (x >> index), z - ATAN_TABLE[index]
        x = wrap(x, 20)
        y = wrap(y, 20)
        z = wrap(z, 16)
    return z


def envelope(u, v):
    a = abs(u)
    b = abs(v)
    return max(a, b) + (min(a, b) >> 1)


class LoopSettings:
    def __init__(self):
        self.k_c1 = 0
        self.k_c2 = 0
        self.k_s1 = 0
        self.k_s2 = 0
        self.k_d1 = 0
        self.k_d2 = 0
        self.code_shift = 0
        self.k_res = 0
        self.adj_step = ADJ_STEP_RESET

    def register_writes(self):
        """(address, value) pairs that program these settings."""
        return [
            (0x020, self.k_c1 & 0xFFFF), (0x024, self.k_c2 & 0xFFFF),
            (0x028, self.k_s1 & 0xFFFF), (0x02C, self.k_s2 & 0xFFFF),
            (0x030, self.k_d1 & 0xFFFF), (0x034, self.k_d2 & 0xFFFF),
            (0x038, self.code_shift & 0xF), (0x03C, self.k_res & 0xFFFF),
            (0x040, self.adj_step & MASK32),
        ]


def loop_engine(g, sums, loop_state, settings, epoch_count):
    """One dump through steps 1 to 9. Returns the record, the new loop state and the tile update."""
    s = [wrap(value, 26) for value in sums]

    ia, qa, shift_a = scale_pair(s[2], s[3])
    ib, qb, shift_b = scale_pair(s[6], s[7])
    phase_a = arctangent(ia, qa)
    phase_b = arctangent(ib, qb)

    carrier_error = wrap((phase_a + phase_b) >> 1, 16)
    subcarrier_error = wrap((phase_b - phase_a) >> 1, 16)

    early = sum(envelope(s[x], s[x + 1]) for x in (8, 10, 12, 14))
    late = sum(envelope(s[x], s[x + 1]) for x in (16, 18, 20, 22))
    prompt = envelope(s[2], s[3]) + envelope(s[6], s[7])

    code_error = saturate((early - late) >> settings.code_shift, 16)
    coarse = saturate((code_error * wrap(settings.k_res, 16)) >> 8, 16)
    difference = coarse - subcarrier_error
    if difference >= 8192:
        step = 1
    elif difference < -8192:
        step = -1
    else:
        step = 0

    integrator_c, integrator_s, integrator_d, word3 = loop_state
    dump_count = ((word3 >> 16) + 1) & 0xFFFF
    adj_bit = word3 & 1

    def filter_loop(integrator, error, gain1, gain2):
        updated = (integrator + error * wrap(gain2, 16)) & MASK32
        rate = (updated + error * wrap(gain1, 16)) & MASK32
        return updated, rate

    integrator_c, rate_c = filter_loop(integrator_c, carrier_error, settings.k_c1, settings.k_c2)
    integrator_s, rate_s = filter_loop(integrator_s, subcarrier_error, settings.k_s1, settings.k_s2)
    integrator_d, rate_d = filter_loop(integrator_d, code_error, settings.k_d1, settings.k_d2)
    rate_d = limit_code_rate(wrap(rate_d, 32))

    adjustment = 0
    if step != 0:
        adjustment = (step * settings.adj_step) & MASK32
        adj_bit ^= 1

    step_code = {0: 0, 1: 1, -1: 3}[step]
    record = [0] * 20
    record[0] = (g & 0xFF) | (step_code << 8) | ((epoch_count & 0xFFFF) << 16)
    for index in range(8):
        record[1 + index] = s[index] & MASK32
    record[9] = (phase_a & 0xFFFF) | ((phase_b & 0xFFFF) << 16)
    record[10] = (carrier_error & 0xFFFF) | ((subcarrier_error & 0xFFFF) << 16)
    record[11] = (code_error & 0xFFFF) | ((coarse & 0xFFFF) << 16)
    record[12] = rate_c
    record[13] = rate_s
    record[14] = rate_d
    record[15] = early & MASK32
    record[16] = late & MASK32
    record[17] = prompt & MASK32
    record[18] = (shift_a & 0xF) | ((shift_b & 0xF) << 8) | (dump_count << 16)
    record[19] = adjustment

    new_state = (integrator_c, integrator_s, integrator_d, (dump_count << 16) | adj_bit)
    update = {"rc": rate_c, "rs": rate_s, "rd": rate_d, "adjustment": adjustment if step else None}
    return record, new_state, update


# Channel setup

class ChannelSetup:
    """Software's setup words of one channel: context words 14, 15, 18 to 23 and loop state words 0 to 3.

    ENABLE clears loop state word 3, so a value written there never reaches a record.
    """

    def __init__(self, g, rc, rs, rd, start_values, initial_states, f0, n0, previous_chips, pc0, ps0, loop_words):
        self.g = g
        self.context = {
            14: (rc & MASK32) | ((rs & MASK32) << 32),
            15: rd & MASK32,
            18: pack_code_pair(start_values[0:4]),
            19: pack_code_pair(start_values[4:8]),
            20: pack_code_pair(initial_states[0:4]),
            21: pack_code_pair(initial_states[4:8]),
            22: (f0 & MASK32) | ((n0 & 0x3FFF) << 32) | ((previous_chips & 0xF) << 48),
            23: (pc0 & MASK32) | ((ps0 & MASK32) << 32),
        }
        self.loop_words = [value & MASK32 for value in loop_words]


class Channel:
    """Correlator state of one running channel, advanced one buffer at a time."""

    def __init__(self, g, context):
        self.g = g
        word22 = context[22]
        word23 = context[23]
        self.f = word22 & MASK32
        self.n0 = (word22 >> 32) & 0x3FFF
        previous = (word22 >> 48) & 0xF
        self.pc = word23 & MASK32
        self.ps = (word23 >> 32) & MASK32
        starts = unpack_code_pair(context[18]) + unpack_code_pair(context[19])
        initial = unpack_code_pair(context[20]) + unpack_code_pair(context[21])
        self.advance = 0
        self.first_period = CODE_LENGTH - self.n0
        self.next_epoch = self.first_period
        self.start_chips = []
        self.initial_chips = []
        self.previous_chip = []
        for code in range(4):
            self.initial_chips.append(chip_sequence(initial[2 * code], initial[2 * code + 1], code, self.first_period))
            self.start_chips.append(chip_sequence(starts[2 * code], starts[2 * code + 1], code, CODE_LENGTH))
            self.previous_chip.append((previous >> code) & 1)
        self.sums = np.zeros(24, dtype=np.int64)

    def chips(self, code, advances):
        """Chip bits for an array of chip advance counts (-1 is the chip before the start)."""
        result = np.empty(advances.shape, dtype=np.int64)
        before = advances < 0
        first = (advances >= 0) & (advances < self.first_period)
        later = advances >= self.first_period
        result[before] = self.previous_chip[code]
        result[first] = self.initial_chips[code][advances[first]]
        result[later] = self.start_chips[code][(advances[later] - self.first_period) % CODE_LENGTH]
        return result

    def run_pass(self, i_samples, q_samples, rc, rs, rd):
        """Correlate one buffer. Returns a list of (sample index of the epoch, dumped sums).

        An epoch at index `count` is a wrap on the addition after the last
        sample. It closes the sums in this pass, so its rates are in force at
        the next one.
        """
        count = len(i_samples)
        index = np.arange(count, dtype=np.uint64)
        pc = (np.uint64(self.pc) + index * np.uint64(rc)) & np.uint64(MASK32)
        ps = (np.uint64(self.ps) + index * np.uint64(rs)) & np.uint64(MASK32)
        pa = (pc - ps) & np.uint64(MASK32)
        pb = (pc + ps) & np.uint64(MASK32)
        code_total = np.uint64(self.f) + np.arange(count + 1, dtype=np.uint64) * np.uint64(rd)
        carries = (code_total >> np.uint64(32)).astype(np.int64)
        fraction = code_total[:count] & np.uint64(MASK32)
        # one entry past the last sample, for a wrap on the addition after it
        ends = self.advance + carries
        advances = ends[:count]
        upper_half = fraction >= np.uint64(1 << 31)

        i_values = i_samples.astype(np.int64)
        q_values = q_samples.astype(np.int64)
        wiped = []
        for phase in (pa, pb):
            k = (phase >> np.uint64(28)).astype(np.int64)
            c = COS_TABLE[k]
            s = SIN_TABLE[k]
            wiped.append((i_values * c + q_values * s, q_values * c - i_values * s))

        taps = (advances, np.where(upper_half, advances + 1, advances), np.where(upper_half, advances, advances - 1))
        products = np.empty((24, count), dtype=np.int64)
        for t in range(3):
            for b in range(2):
                for d in range(2):
                    sign = 1 - 2 * self.chips(2 * b + d, taps[t])
                    x = 8 * t + 4 * b + 2 * d
                    products[x] = wiped[b][0] * sign
                    products[x + 1] = wiped[b][1] * sign

        # epochs: the first sample whose advance count reaches the end of a period,
        # or the addition after the last sample
        dumps = []
        start = 0
        while True:
            positions = np.nonzero(ends >= self.next_epoch)[0]
            if len(positions) == 0:
                break
            epoch = int(positions[0])
            self.sums += products[:, start:epoch].sum(axis=1)
            dumps.append((epoch, [int(value) for value in self.sums]))
            self.sums[:] = 0
            start = epoch
            self.next_epoch += CODE_LENGTH
        self.sums += products[:, start:].sum(axis=1)

        self.pc = (self.pc + count * rc) & MASK32
        self.ps = (self.ps + count * rs) & MASK32
        total = self.f + count * rd
        self.advance += total >> 32
        self.f = total & MASK32
        return dumps


class Tracker:
    """The tracker at buffer granularity: context, loop state, enables, gains and the epoch count."""

    def __init__(self, channels=CHANNELS):
        self.context = {g: {} for g in range(channels)}
        self.loop_state = {g: (0, 0, 0, 0) for g in range(channels)}
        self.enable_request = {}
        self.channels = {}
        self.settings = LoopSettings()
        self.epoch_count = 0
        self.pending_adjustment = {}
        # (channels per tile, passes) when schedules overrun and each tile
        # completes only its first passes before the next buffer cuts it off
        self.pass_limit = None

    def core_reset(self):
        self.channels = {}
        self.enable_request = {}
        self.pending_adjustment = {}
        self.epoch_count = 0

    def write_setup(self, setup):
        for word, value in setup.context.items():
            self.context[setup.g][word] = value
        self.loop_state[setup.g] = tuple(setup.loop_words)

    def request_enable(self, g, enable):
        self.enable_request[g] = enable
        if enable:
            integrator_c, integrator_s, integrator_d, _ = self.loop_state[g]
            self.loop_state[g] = (integrator_c, integrator_s, integrator_d, 0)

    def run_buffer(self, i_samples, q_samples):
        """Replay one complete buffer for every enabled channel. Returns the records in order of channel."""
        for g, enable in sorted(self.enable_request.items()):
            if enable:
                self.channels[g] = Channel(g, self.context[g])
                self.pending_adjustment.pop(g, None)
            else:
                self.channels.pop(g, None)
                self.pending_adjustment.pop(g, None)
        self.enable_request = {}

        records = []
        passes = {}
        for g in sorted(self.channels):
            if self.pass_limit is not None:
                tile = g // self.pass_limit[0]
                passes[tile] = passes.get(tile, 0) + 1
                if passes[tile] > self.pass_limit[1]:
                    continue
            channel = self.channels[g]
            rc = self.context[g][14] & MASK32
            rs = (self.context[g][14] >> 32) & MASK32
            rd = wrap(self.context[g][15], 32)
            adjustment = self.pending_adjustment.pop(g, None)
            if adjustment is not None:
                rd += wrap(adjustment, 32)
            rd = limit_code_rate(rd)
            for epoch, sums in channel.run_pass(i_samples, q_samples, rc, rs, rd):
                record, state, update = loop_engine(g, sums, self.loop_state[g], self.settings, self.epoch_count)
                self.loop_state[g] = state
                self.context[g][14] = update["rc"] | (update["rs"] << 32)
                self.context[g][15] = update["rd"]
                if update["adjustment"] is not None:
                    self.pending_adjustment[g] = update["adjustment"]
                records.append({"g": g, "dump_count": record[18] >> 16, "epoch_sample": epoch, "record": record})
        return records


# Setup pacing

TILES = 4
SETUP_SHARE = 6
SHARE_RENEWAL_CYCLES = 4096


def setup_beats(target, enabling):
    """Beats that a setup command sends into its tile."""
    if target == 0:
        return 1
    if target == 1:
        return 0
    return 2 if enabling else 1


class SetupShares:
    """Each tile's share of setup beats in the current buffer.

    The shares renew when the first word of a buffer reaches the tiles, or
    SHARE_RENEWAL_CYCLES after the last renewal when no buffer starts. A tile
    is paced while one of its channels is enabled or was at the last renewal.
    Beats into a tile that is not paced count all the same.
    """

    def __init__(self, per_tile, tiles=TILES):
        self.per_tile = per_tile
        self.used = [0] * tiles
        self.enabled = set()
        self.running_at_renewal = [False] * tiles

    def tile_enabled(self, tile):
        return any(g // self.per_tile == tile for g in self.enabled)

    def paced(self, tile):
        return self.tile_enabled(tile) or self.running_at_renewal[tile]

    def renew(self):
        self.used = [0] * len(self.used)
        self.running_at_renewal = [self.tile_enabled(tile) for tile in range(len(self.used))]

    def reset(self):
        self.used = [0] * len(self.used)
        self.enabled = set()
        self.running_at_renewal = [False] * len(self.used)

    def admits(self, tile, beats):
        return beats == 0 or not self.paced(tile) or self.used[tile] + beats <= SETUP_SHARE

    def take(self, tile, beats):
        self.used[tile] += beats

    def set_enable(self, g, enable):
        if enable:
            self.enabled.add(g)
        else:
            self.enabled.discard(g)


# Result banks and status

BANK_AGE_LIMIT = 112000


def second_record(age):
    """A record due while the active bank, `age` core cycles old, already holds one of its channel.

    An old enough bank is swapped first (an early swap, which absorbs the next
    strobe edge), and in a younger one the record is dropped.
    """
    return "early" if age >= BANK_AGE_LIMIT else "dropped"


def buffer_count(words, restart=0):
    """BUFFER_COUNT once the core has taken `words` stream words, counted from the last restart of its count."""
    return (max(0, words - restart) // WORDS_PER_BUFFER) & 0xFFFF


def pack_samples(i_samples, q_samples):
    """32-bit words of four samples each, sample 0 in the low byte."""
    i4 = (np.asarray(i_samples, dtype=np.int64) & 0xF).reshape(-1, 4)
    q4 = (np.asarray(q_samples, dtype=np.int64) & 0xF).reshape(-1, 4)
    words = np.zeros(i4.shape[0], dtype=np.int64)
    for k in range(4):
        words |= (i4[:, k] | (q4[:, k] << 4)) << (8 * k)
    return words


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    i_samples = np.empty(len(words) * 4, dtype=np.int64)
    q_samples = np.empty(len(words) * 4, dtype=np.int64)
    for k in range(4):
        i_nibble = (words >> (8 * k)) & 0xF
        q_nibble = (words >> (8 * k + 4)) & 0xF
        i_samples[k::4] = np.where(i_nibble >= 8, i_nibble - 16, i_nibble)
        q_samples[k::4] = np.where(q_nibble >= 8, q_nibble - 16, q_nibble)
    return i_samples, q_samples
