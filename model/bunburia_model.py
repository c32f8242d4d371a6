# ----------------------------------------------------------------
# bunburia_model.py : bit-exact transaction model of bunburia_ftl
# ----------------------------------------------------------------

import math
from collections import namedtuple

# -- Constants ---------------------------------------------------

NODE_ID         = 0xB
ID_VALUE        = 0x42461300
MAX_BEATS       = 512
SLOT_WORDS      = 64
BANK_WORDS      = 256
HISTORY_PAIRS   = 2 * BANK_WORDS
ANTENNAS        = 4
CELLS           = 2

# register indexes
ID              = 0x000
CONTROL         = 0x001
BANK_SELECT     = 0x002
STATUS          = 0x003
ERROR           = 0x004
COUNTS          = 0x005
C0_FREQ         = 0x008
C0_TIME         = 0x009
C1_FREQ         = 0x00A
C1_TIME         = 0x00B
SLOT_BASE       = 0x010
REFERENCE_BASE  = 0x400
REFERENCE_END   = 0x7FF

# error bits
REF_REFUSED     = 0x1
CONFIG_LOST     = 0x2


def slot_distance(slot):
    return SLOT_BASE + 4 * slot


def slot_freq_gain(slot):
    return SLOT_BASE + 4 * slot + 1


def slot_time_gain(slot):
    return SLOT_BASE + 4 * slot + 2


def slot_geometry(slot):
    return SLOT_BASE + 4 * slot + 3


def reference_index(cell, bank, word):
    return REFERENCE_BASE + (cell << 9) + (bank << 8) + word


def ring_address(index, node=NODE_ID):
    return (node << 12) | index


# writable bits of every RW register
WRITE_MASK = {CONTROL: 0x00000001, BANK_SELECT: 0x00000003}
for _slot in range(4):
    WRITE_MASK[slot_distance(_slot)] = 0x8000FFFF
    WRITE_MASK[slot_freq_gain(_slot)] = 0xFFFFFFFF
    WRITE_MASK[slot_time_gain(_slot)] = 0xFFFFFFFF
    WRITE_MASK[slot_geometry(_slot)] = 0xF3FF03FF
CONFIG_INDEXES = sorted(WRITE_MASK)
SNAPSHOT_INDEXES = (STATUS, COUNTS, C0_FREQ, C0_TIME, C1_FREQ, C1_TIME)


class ModelError(Exception):
    """Raised when a request has no single outcome or breaks the framing rules."""


# -- Number formats ----------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])


# SIN[256] = 16384 closes the quarter wave
SINE = [math.floor(16384 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]
ARCTAN = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20 + 0.5) for i in range(14)]


# -- Joint estimator ---------------------------------------------

def reference_symbol(word, element):
    bits = (word >> (2 * (element & 15))) & 3
    return (-1 if bits & 1 else 1, -1 if bits & 2 else 1)


def determinant(references):
    (r00, r01), (r10, r11) = references
    return complex_subtract(complex_multiply(r00, r11), complex_multiply(r10, r01))


def estimate_pair(references, received, det):
    """Both cells' Q1.11 estimates of one antenna, for a pair with det != 0."""
    (r00, r01), (r10, r11) = references
    y0, y1 = received
    numerators = (
        complex_subtract(complex_multiply(r11, y0), complex_multiply(r10, y1)),
        complex_subtract(complex_multiply(r00, y1), complex_multiply(r01, y0)),
    )
    divisor = 4 if det[0] ** 2 + det[1] ** 2 == 16 else 2
    weight = (det[0] // divisor, -det[1] // divisor)
    estimates = []
    for numerator in numerators:
        product = complex_multiply(numerator, weight)
        estimates.append((saturate(round_half_even(product[0], 6), 12),
                          saturate(round_half_even(product[1], 6), 12)))
    return estimates


# -- Correlation and antenna sum ---------------------------------

def correlate(current, previous):
    h_i, h_q = current
    g_i, g_q = previous
    return (saturate(h_i * g_i + h_q * g_q, 24), saturate(h_q * g_i - h_i * g_q, 24))


def antenna_sum(products):
    return (saturate(sum(p[0] for p in products), 24),
            saturate(sum(p[1] for p in products), 24))


# -- Phase rotator -----------------------------------------------

def phase_ramp(frequency, timing, distance, carrier_offset, spacing):
    slope = ((timing * distance * spacing) >> 20) & 0xFFFFFF
    start = (frequency * distance + to_signed(slope, 24) * carrier_offset) & 0xFFFFFF
    return start, slope


def cosine_sine(phase):
    index = ((phase + 8192) >> 14) & 1023
    quadrant = index >> 8
    fraction = index & 255
    if quadrant == 0:
        return SINE[256 - fraction], SINE[fraction]
    if quadrant == 1:
        return -SINE[fraction], SINE[256 - fraction]
    if quadrant == 2:
        return -SINE[256 - fraction], -SINE[fraction]
    return SINE[fraction], -SINE[256 - fraction]


def rotate(vector, phase):
    cosine, sine = cosine_sine(phase)
    real, imaginary = vector
    return (saturate((real * cosine + imaginary * sine + 8192) >> 14, 24),
            saturate((imaginary * cosine - real * sine + 8192) >> 14, 24))


# -- Angle unit --------------------------------------------------

def vector_angle(x, y):
    if x == 0 and y == 0:
        return 0
    size = max(abs(x), abs(y)).bit_length()
    if size > 20:
        x >>= size - 20
        y >>= size - 20
    else:
        x <<= 20 - size
        y <<= 20 - size

    base = 0
    if x < 0:
        x, y, base = -x, -y, 32768

    angle = 0
    for i in range(14):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ARCTAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ARCTAN[i]
    return to_signed(base + ((angle + 8) >> 4), 16)


def level(vector):
    return max(abs(vector[0]), abs(vector[1])).bit_length()


# -- Loop filter -------------------------------------------------

def loop_step(accumulator, error, proportional, integral):
    accumulator = saturate(accumulator + error * integral, 40)
    word = saturate((accumulator + error * proportional) >> 16, 24)
    return accumulator, word


# -- Records -----------------------------------------------------

Beat = namedtuple("Beat", "elements user last")


class Evaluation(namedtuple("Evaluation", "freq time freq_error time_error level")):
    """One fe_update pulse: per-cell tuples of the fe_ and eq_ words."""

    def to_hex(self):
        value = 0
        for cell in range(CELLS):
            value = (value << 24) | (self.freq[cell] & 0xFFFFFF)
            value = (value << 24) | (self.time[cell] & 0xFFFFFF)
        for cell in range(CELLS):
            value = (value << 16) | (self.freq_error[cell] & 0xFFFF)
            value = (value << 16) | (self.time_error[cell] & 0xFFFF)
            value = (value << 8) | (self.level[cell] & 0x3F)
        return "%048x" % value


class Unknown:
    """A stored value that depends on when a reset hit a transfer."""

    def __init__(self, *candidates):
        self.candidates = candidates

    def __repr__(self):
        return "Unknown%r" % (self.candidates,)


def known(value, what):
    if isinstance(value, Unknown):
        raise ModelError("%s depends on reset timing" % what)
    return value


# -- Symbol state ------------------------------------------------

class Symbol:
    def __init__(self, slot, config, frequency, timing):
        self.slot = slot
        self.beats = 0
        distance = config[slot_distance(slot)]
        geometry = config[slot_geometry(slot)]
        freq_gain = config[slot_freq_gain(slot)]
        time_gain = config[slot_time_gain(slot)]
        self.first_of_burst = distance >> 31 & 1
        self.split = geometry >> 16 & 0x3FF
        self.freq_gain = (freq_gain & 0xFFFF, freq_gain >> 16)
        self.time_gain = (time_gain & 0xFFFF, time_gain >> 16)
        offset = to_signed(geometry & 0x3FF, 10)
        spacing = geometry >> 28 & 0xF
        self.phase = []
        self.slope = []
        for cell in range(CELLS):
            start, slope = phase_ramp(frequency[cell], timing[cell], distance & 0xFFFF, offset, spacing)
            self.phase.append(start)
            self.slope.append(slope)
        self.doppler = [(0, 0)] * CELLS
        self.offset = [(0, 0)] * CELLS
        self.low = 0
        self.high = 0


# -- Core domain -------------------------------------------------

class Core:
    def __init__(self):
        # SRAM contents have no reset and survive every reset
        self.banks = [[[None] * BANK_WORDS for bank in range(2)] for cell in range(CELLS)]
        self.history = [[None] * HISTORY_PAIRS for cell in range(CELLS)]
        self.reset()

    def reset(self):
        self.config = {}
        self.config_valid = False
        self.active = [0, 0]
        self.pending = [0, 0]
        self.frequency = [0, 0]
        self.timing = [0, 0]
        self.frequency_acc = [0, 0]
        self.timing_acc = [0, 0]
        self.previous_count = 0
        self.evaluations = 0
        self.malformed = 0
        self.symbol = None
        self.stray = False

    def status(self):
        return (self.active[0] | self.pending[0] << 1 | self.active[1] << 2
                | self.pending[1] << 3 | int(self.config_valid) << 4)

    def counts(self):
        return (self.malformed & 0xFFFF) << 16 | (self.evaluations & 0xFFFF)

    def apply_bank_select(self, value, replay):
        for cell in range(CELLS):
            bank = value >> cell & 1
            if replay:
                self.active[cell] = bank
                self.pending[cell] = 0
            else:
                self.pending[cell] = int(bank != self.active[cell])

    # framing

    def beat(self, beat):
        """Take one accepted beat; return an Evaluation, or None."""
        first = beat.user >> 3 & 1
        if first:
            if self.symbol is not None:
                self.reject_symbol()
            self.stray = False
            self.start_symbol(beat.user & 3)
        elif self.symbol is None:
            if not self.stray:
                self.malformed += 1
                self.stray = True
            return None

        symbol = self.symbol
        pair = symbol.beats
        symbol.beats += 1
        if pair < MAX_BEATS:
            present = not (beat.last and beat.user >> 2 & 1)
            self.take_pair(symbol, pair, beat.elements, present)
        if not beat.last:
            return None

        self.symbol = None
        if symbol.beats > MAX_BEATS:
            self.reject_symbol()
            return None
        return self.finish_symbol(symbol)

    def reject_symbol(self):
        self.symbol = None
        self.malformed += 1
        self.previous_count = 0

    def start_symbol(self, slot):
        for cell in range(CELLS):
            if self.pending[cell]:
                self.active[cell] ^= 1
                self.pending[cell] = 0
        config = {index: known(self.config[index], "register 0x%03x" % index)
                  for index in CONFIG_INDEXES}
        self.symbol = Symbol(slot, config, self.frequency, self.timing)

    # datapath of one pair

    def take_pair(self, symbol, pair, elements, present):
        references = []
        for cell in range(CELLS):
            word_address = symbol.slot * SLOT_WORDS + (pair >> 3)
            word = self.banks[cell][self.active[cell]][word_address]
            if word is None or isinstance(word, Unknown):
                raise ModelError("cell %d bank %d word %d not loaded"
                                 % (cell, self.active[cell], word_address))
            references.append(tuple(reference_symbol(word, 2 * pair + e) for e in range(2)))

        det = determinant(references)
        valid = present and det != (0, 0)
        estimates = [[(0, 0)] * ANTENNAS for cell in range(CELLS)]
        if valid:
            for antenna in range(ANTENNAS):
                solved = estimate_pair(references, elements[antenna], det)
                for cell in range(CELLS):
                    estimates[cell][antenna] = solved[cell]

        counted = False
        for cell in range(CELLS):
            previous = self.history[cell][pair]
            self.history[cell][pair] = (valid, estimates[cell])
            counted = (valid and pair < self.previous_count and not symbol.first_of_burst
                       and previous[0])
            if counted:
                products = [correlate(estimates[cell][a], previous[1][a]) for a in range(ANTENNAS)]
                total = antenna_sum(products)
            else:
                total = (0, 0)

            rotated = rotate(total, symbol.phase[cell])
            symbol.phase[cell] = (symbol.phase[cell] + symbol.slope[cell]) & 0xFFFFFF
            sign = -1 if pair < symbol.split else 1
            if pair == 0:
                doppler, offset = (0, 0), (0, 0)
            else:
                doppler, offset = symbol.doppler[cell], symbol.offset[cell]
            symbol.doppler[cell] = (doppler[0] + rotated[0], doppler[1] + rotated[1])
            symbol.offset[cell] = (offset[0] + sign * rotated[0], offset[1] + sign * rotated[1])
            for component in symbol.doppler[cell] + symbol.offset[cell]:
                if saturate(component, 40) != component:
                    raise ModelError("accumulator beyond 40 bits")

        if counted:
            if pair < symbol.split:
                symbol.low += 1
            else:
                symbol.high += 1

    # end of a well-formed symbol

    def finish_symbol(self, symbol):
        self.previous_count = symbol.beats
        if symbol.beats & 1:
            for cell in range(CELLS):
                self.history[cell][symbol.beats] = (False, [(0, 0)] * ANTENNAS)
        if symbol.first_of_burst:
            return None

        freq_error = [0, 0]
        time_error = [0, 0]
        levels = [0, 0]
        for cell in range(CELLS):
            doppler = symbol.doppler[cell]
            offset = symbol.offset[cell]
            upper = (doppler[0] + offset[0], doppler[1] + offset[1])
            lower = (doppler[0] - offset[0], doppler[1] - offset[1])
            angle_doppler = vector_angle(*doppler)
            angle_timing = to_signed(vector_angle(*upper) - vector_angle(*lower), 16)
            levels[cell] = level(doppler)

            if symbol.low + symbol.high > 0:
                self.frequency_acc[cell], self.frequency[cell] = loop_step(
                    self.frequency_acc[cell], angle_doppler, *symbol.freq_gain)
                freq_error[cell] = angle_doppler
            if symbol.low > 0 and symbol.high > 0:
                self.timing_acc[cell], self.timing[cell] = loop_step(
                    self.timing_acc[cell], angle_timing, *symbol.time_gain)
                time_error[cell] = angle_timing

        self.evaluations += 1
        return Evaluation(tuple(self.frequency), tuple(self.timing), tuple(freq_error),
                          tuple(time_error), tuple(levels))


# -- Whole block with the ring node ------------------------------

class Block:
    """Ring and core domains with their crossings, at transaction level.

    A crossing is either idle or holds transfers in flight; settle() lets every
    transfer complete, as a poll followed by a long enough wait does on the bench.
    """

    def __init__(self):
        self.core = Core()
        self.records = []
        self.in_flight_record = False
        self.ring = {}
        self.ring_valid = False
        self.error = 0
        self.transfers = []
        self.fifo = []
        self.reload_pending = False
        self.replay_pending = False
        self.view_confirmed = False
        self.reset_both()

    # resets

    def drop_record(self):
        if self.in_flight_record:
            self.records.pop()
            self.in_flight_record = False

    def lose_fifo(self):
        for cell, bank, word, value in self.fifo:
            stored = self.core.banks[cell][bank][word]
            if stored != value:
                self.core.banks[cell][bank][word] = Unknown(stored, value)
        self.fifo = []

    def load_defaults(self):
        self.ring = {index: 0 for index in CONFIG_INDEXES}
        self.ring_valid = True
        self.error |= CONFIG_LOST
        self.reload_pending = False
        self.replay_pending = True

    def reset_core(self):
        self.drop_record()
        self.lose_fifo()
        self.transfers = []
        self.core.reset()
        self.view_confirmed = False
        if self.ring_valid:
            self.replay_pending = True
        else:
            self.load_defaults()

    def reset_ring(self):
        self.in_flight_record = False
        self.lose_fifo()
        for index in self.transfers:
            if index == BANK_SELECT:
                raise ModelError("ring reset during a bank selection transfer")
            old = self.core.config.get(index, 0)
            if old != self.ring[index]:
                self.core.config[index] = Unknown(old, self.ring[index])
        self.transfers = []
        self.ring = {}
        self.ring_valid = False
        self.error = 0
        self.view_confirmed = False
        if self.core.config_valid:
            self.reload_pending = True
        else:
            self.load_defaults()

    def reset_both(self):
        self.drop_record()
        self.lose_fifo()
        self.transfers = []
        self.core.reset()
        self.error = 0
        self.view_confirmed = False
        self.load_defaults()

    # crossings

    def finish_replay(self):
        if self.replay_pending:
            self.core.config = dict(self.ring)
            self.core.apply_bank_select(known(self.ring[BANK_SELECT], "BANK_SELECT"), replay=True)
            self.core.config_valid = True
            self.replay_pending = False

    def finish_transfers(self):
        self.finish_replay()
        for index in self.transfers:
            self.core.config[index] = self.ring[index]
            if index == BANK_SELECT:
                self.core.apply_bank_select(self.ring[index], replay=False)
        self.transfers = []

    def settle(self):
        self.in_flight_record = False
        if self.reload_pending:
            self.ring = dict(self.core.config)
            self.ring_valid = True
            self.reload_pending = False
        self.finish_transfers()
        for cell, bank, word, value in self.fifo:
            self.core.banks[cell][bank][word] = value
        self.fifo = []
        self.view_confirmed = True

    def advance(self):
        """Time passes after the last beat, so its evaluation is out."""
        self.in_flight_record = False

    # pilot stream

    def beat(self, beat):
        if self.transfers:
            raise ModelError("beat races a configuration transfer")
        if not self.ring_valid and self.replay_pending:
            raise ModelError("beat waits for a replay that cannot start")
        self.finish_replay()
        if not known(self.core.config[CONTROL], "CONTROL") & 1:
            raise ModelError("beat offered while ENABLE is 0")
        before = tuple(self.core.active)
        record = self.core.beat(beat)
        if tuple(self.core.active) != before:
            self.view_confirmed = False
        self.in_flight_record = record is not None
        if record is not None:
            self.records.append(record)
        return record

    # ring accesses

    def snapshot(self, index):
        core = self.core
        if index == STATUS:
            return core.status()
        if index == COUNTS:
            return core.counts()
        words = (core.frequency[0], core.timing[0], core.frequency[1], core.timing[1])
        return words[index - C0_FREQ] & 0xFFFFFFFF

    def ring_read(self, address, poll=False):
        """Return (ack, data) of a read; poll=True gives the value a poll ends on."""
        self.advance()
        index = address & 0xFFF
        if address >> 12 != NODE_ID:
            return 0, None
        if index == ID:
            return 1, ID_VALUE
        if index == ERROR:
            return 1, self.error
        if index in WRITE_MASK:
            if poll:
                self.settle()
            elif not self.ring_valid:
                raise ModelError("read races the reload")
            return 1, known(self.ring[index], "register 0x%03x" % index)
        if index in SNAPSHOT_INDEXES:
            if poll:
                self.settle()
                return 1, self.snapshot(index)
            if self.replay_pending and self.ring_valid:
                return 0, None
            raise ModelError("snapshot registers are read by polling")
        return 0, None

    def ring_write(self, address, data, retry=False):
        """Return the ack of a write; retry=True gives the outcome of RING_RETRY."""
        self.advance()
        index = address & 0xFFF
        if address >> 12 != NODE_ID:
            return 0
        if index == ERROR:
            self.error &= ~data
            return 1
        if index in WRITE_MASK:
            return self.write_config(index, data, retry)
        if REFERENCE_BASE <= index <= REFERENCE_END:
            return self.write_reference(index, data, retry)
        return 0

    def write_config(self, index, data, retry):
        if retry:
            # accepted only once the channel is idle, so earlier transfers are done
            if self.reload_pending:
                self.settle()
            self.finish_transfers()
            if index == BANK_SELECT:
                self.settle()
        elif self.replay_pending and self.ring_valid:
            return 0
        elif self.transfers or self.reload_pending or (index == BANK_SELECT and self.fifo):
            raise ModelError("write of 0x%03x races a transfer" % index)
        self.ring[index] = data & WRITE_MASK[index]
        self.transfers.append(index)
        if index == BANK_SELECT:
            self.view_confirmed = False
        return 1

    def write_reference(self, index, data, retry):
        cell = index >> 9 & 1
        bank = index >> 8 & 1
        word = index & 0xFF
        if retry:
            self.settle()
        elif not (self.ring_valid and self.view_confirmed and not self.replay_pending
                  and not self.reload_pending and not self.fifo):
            raise ModelError("reference write before the bank view is confirmed")

        idle = bank != self.core.active[cell] and not self.core.pending[cell]
        if not idle:
            if retry:
                raise ModelError("retried write into an active or pending bank never ends")
            self.error |= REF_REFUSED
            return 0
        self.fifo.append((cell, bank, word, data & 0xFFFFFFFF))
        return 1
