# ----------------------------------------------------------------
# bunburia_model.py : bit-exact transaction model of bunburia_ftl
# ----------------------------------------------------------------

import math
from collections import namedtuple

# -- Constants ---------------------------------------------------

NODE_ID         = 0xB
ID_VALUE        = 0x42461700
MAX_BEATS       = 512
SLOT_WORDS      = 64
BANK_WORDS      = 256
HISTORY_PAIRS   = 2 * BANK_WORDS
ANTENNAS        = 4
CELLS           = 2
LANES           = 2

# register indexes
ID              = 0x000
CONTROL         = 0x001
BANK_SELECT     = 0x002
STATUS          = 0x003
ERROR           = 0x004
COUNTS          = 0x005
MBIST_CONTROL   = 0x006
MBIST_STATUS    = 0x007
C0_FREQ         = 0x008
C0_TIME         = 0x009
C1_FREQ         = 0x00A
C1_TIME         = 0x00B
MBIST_FAIL      = 0x00C
SLOT_BASE       = 0x010
REFERENCE_BASE  = 0x400
REFERENCE_END   = 0x7FF

# error bits
REF_REFUSED     = 0x1
CONFIG_LOST     = 0x2

# MBIST_CONTROL and MBIST_STATUS bits
START           = 0x1
EXPECT_FAIL     = 0x2
BUSY            = 0x1
DONE            = 0x2
PASS            = 0x4
REFUSED         = 0x8
FAIL_VALID      = 1 << 16

# Core cycles of a fault-free test: the operations, one start cycle and
# five cycles of command and fail registers
MBIST_CYCLES    = 5126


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
SNAPSHOT_INDEXES = (STATUS, COUNTS, MBIST_STATUS, C0_FREQ, C0_TIME, C1_FREQ, C1_TIME,
                    MBIST_FAIL)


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


# Words left by a memory test, which no case may use before rewriting them
TEST_DATA = Unknown("memory test data")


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


# -- Memory test -------------------------------------------------

MACROS          = 12
HISTORY_MACROS  = 8
MACRO_WORDS     = 256
SOLID           = 0
CHECKERBOARD    = 1
BACKGROUNDS     = (SOLID, CHECKERBOARD)
FAULT_KINDS     = ("stuck0", "stuck1", "rise", "fall", "alias", "coupling", "bridge")

# March C-: (descending, operations) of elements 0 to 5, where r0 reads the
# background word and w1 writes its inverse
MARCH_C_MINUS = (
    (False, ("w0",)),
    (False, ("r0", "w1")),
    (False, ("r1", "w0")),
    (True,  ("r0", "w1")),
    (True,  ("r1", "w0")),
    (False, ("r0",)),
)
MBIST_OPERATIONS = len(BACKGROUNDS) * MACRO_WORDS * sum(len(ops) for order, ops in MARCH_C_MINUS)


def macro_width(macro):
    return 64 if macro < HISTORY_MACROS else 32


def background_word(background, address, width):
    if background == SOLID:
        return 0
    odd_bits = int("10" * (width // 2), 2)
    return odd_bits if address % 2 == 0 else odd_bits >> 1


class Fault(namedtuple("Fault", "kind macro address bit address2 bit2")):
    """One memory fault, with the fields of the bench's fault plusargs."""

    def __new__(cls, kind, macro, address, bit, address2=0, bit2=0):
        fault = super().__new__(cls, kind, macro, address, bit, address2, bit2)
        if kind not in FAULT_KINDS:
            raise ValueError("unknown fault kind %r" % (kind,))
        width = macro_width(macro) if 0 <= macro < MACROS else 0
        if not (width and 0 <= address < MACRO_WORDS and 0 <= address2 < MACRO_WORDS
                and 0 <= bit < width and 0 <= bit2 < width):
            raise ValueError("fault outside the macros: %r" % (fault,))
        if kind == "alias" and address2 == address:
            raise ValueError("an alias needs two addresses")
        if kind == "coupling" and (address2, bit2) == (address, bit):
            raise ValueError("a coupling fault needs two cells")
        if kind == "bridge" and bit2 == bit:
            raise ValueError("a bridge needs two bits")
        return fault

    def plusargs(self):
        text = "+fault_kind=%s +fault_macro=%d +fault_address=%d +fault_bit=%d" % self[:4]
        if self.kind in ("alias", "coupling"):
            text += " +fault_address2=%d" % self.address2
        if self.kind in ("coupling", "bridge"):
            text += " +fault_bit2=%d" % self.bit2
        return text


def parse_fault(text):
    """The Fault named by a string of fault plusargs, or None."""
    fields = {}
    for word in text.split():
        if word.startswith("+fault_") and "=" in word:
            name, value = word[len("+fault_"):].split("=", 1)
            fields[name] = value if name == "kind" else int(value, 0)
    return Fault(**fields) if fields else None


class Memory:
    """Words of one macro, with at most one fault."""

    def __init__(self, width, fault=None, words=None):
        self.fault = fault
        self.words = list(words) if words is not None else [0] * MACRO_WORDS
        self.mask = (1 << width) - 1

    def target(self, address):
        fault = self.fault
        if fault and fault.kind == "alias" and address == fault.address2:
            return fault.address
        return address

    def read(self, address):
        address = self.target(address)
        word = self.words[address]
        fault = self.fault
        if fault and address == fault.address:
            if fault.kind == "stuck0":
                word &= ~(1 << fault.bit)
            elif fault.kind == "stuck1":
                word |= 1 << fault.bit
            elif fault.kind == "bridge":
                both = word >> fault.bit & word >> fault.bit2 & 1
                word &= ~(1 << fault.bit | 1 << fault.bit2)
                word |= both << fault.bit | both << fault.bit2
        return word

    def write(self, address, value):
        address = self.target(address)
        old = self.words[address]
        fault = self.fault
        if fault and address == fault.address:
            bit = 1 << fault.bit
            if fault.kind == "rise" and not old & bit:
                value &= ~bit
            elif fault.kind == "fall" and old & bit:
                value |= bit
        self.words[address] = value & self.mask
        if (fault and fault.kind == "coupling" and address == fault.address
                and not old >> fault.bit & 1 and value >> fault.bit & 1):
            self.words[fault.address2] &= ~(1 << fault.bit2)


def march_reads(fault=None, expect_fail=False, elements=MARCH_C_MINUS, backgrounds=BACKGROUNDS,
                contents=None):
    """Yield (background, element, address, failing macros) for every read, in test order.

    contents optionally gives each macro's words before the test (0 otherwise).
    Only the fall kind depends on them, through the faulty bit's value.
    """
    if isinstance(fault, dict):
        fault = Fault(**fault)
    memories = [Memory(macro_width(macro), fault if fault and fault.macro == macro else None,
                       contents[macro] if contents else None)
                for macro in range(MACROS)]
    widths = [macro_width(macro) for macro in range(MACROS)]
    invert = -1 if expect_fail else 0
    for background in backgrounds:
        for element, (descending, operations) in enumerate(elements):
            addresses = range(MACRO_WORDS - 1, -1, -1) if descending else range(MACRO_WORDS)
            for address in addresses:
                words = [background_word(background, address, width) for width in widths]
                for operation in operations:
                    inverse = operation[1] == "1"
                    if operation[0] == "w":
                        for memory, word in zip(memories, words):
                            memory.write(address, ~word & memory.mask if inverse else word)
                        continue
                    failing = 0
                    for macro, (memory, word) in enumerate(zip(memories, words)):
                        expected = word ^ (memory.mask if inverse else 0) ^ (invert & memory.mask)
                        if memory.read(address) != expected:
                            failing |= 1 << macro
                    yield background, element, address, failing


def run_mbist(fault=None, expect_fail=False, contents=None):
    """MBIST_STATUS and MBIST_FAIL after one whole test."""
    fail_bits = 0
    first = 0
    for background, element, address, failing in march_reads(fault, expect_fail, contents=contents):
        if failing and not first:
            macro = (failing & -failing).bit_length() - 1
            first = FAIL_VALID | background << 15 | element << 12 | address << 4 | macro
        fail_bits |= failing
    status = DONE | (0 if fail_bits else PASS) | fail_bits << 4 | MBIST_CYCLES << 16
    return status, first


# -- Core domain -------------------------------------------------

class Core:
    def __init__(self, fault=None, lanes=LANES):
        if not 2 <= lanes <= 8:
            raise ModelError("%d lanes, the design takes 2 to 8" % lanes)
        self.lanes = lanes
        # SRAM contents have no reset and survive every reset
        self.banks = [[[None] * BANK_WORDS for bank in range(2)] for cell in range(CELLS)]
        self.history = [[None] * HISTORY_PAIRS for cell in range(CELLS)]
        self.fault = fault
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
        self.mbist_status = 0
        self.mbist_fail = 0
        self.test_result = None

    @property
    def testing(self):
        return self.test_result is not None

    def status(self):
        return (self.active[0] | self.pending[0] << 1 | self.active[1] << 2
                | self.pending[1] << 3 | int(self.config_valid) << 4 | (self.lanes - 2) << 8)

    def counts(self):
        return (self.malformed & 0xFFFF) << 16 | (self.evaluations & 0xFFFF)

    # memory test

    def overwrite_memories(self):
        for cell in range(CELLS):
            self.history[cell] = [TEST_DATA] * HISTORY_PAIRS
            for bank in range(2):
                self.banks[cell][bank] = [TEST_DATA] * BANK_WORDS

    def mbist_command(self, value):
        """A transfer of MBIST_CONTROL; START is applied or refused here."""
        if not value & START:
            return
        if self.testing:
            raise ModelError("START reached the core during a test")
        enable = known(self.config[CONTROL], "CONTROL") & 1
        if enable or self.symbol is not None:
            self.mbist_status |= REFUSED
            return
        self.mbist_status = BUSY
        self.mbist_fail = 0
        self.previous_count = 0
        self.overwrite_memories()
        self.test_result = run_mbist(self.fault, bool(value & EXPECT_FAIL))

    def finish_test(self):
        self.mbist_status, self.mbist_fail = self.test_result
        self.test_result = None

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
            qualified = valid and pair < self.previous_count and not symbol.first_of_burst
            if qualified and not isinstance(previous, tuple):
                raise ModelError("history pair %d of cell %d holds no symbol" % (pair, cell))
            counted = qualified and previous[0]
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

CORE_PERIOD_NS          = 0.678168
RING_PERIOD_NS          = 5.0
TEST_RING_CYCLES        = int(MBIST_CYCLES * CORE_PERIOD_NS / RING_PERIOD_NS)

# Ring cycles after an acknowledged write by which its transfer has come
# back, and by which the snapshot view shows what the core made of it.
# Both are upper bounds with a wide margin.
CHANNEL_RING_CYCLES     = 16
SNAPSHOT_RING_CYCLES    = 16

# A test is surely still running, and its mark set, this long after the
# START write was acknowledged
MARK_RING_CYCLES        = TEST_RING_CYCLES - SNAPSHOT_RING_CYCLES

GUARDED_INDEXES = (CONTROL, BANK_SELECT, MBIST_CONTROL)


class Block:
    """Ring and core domains with their crossings, at transaction level.

    A crossing is either idle or holds transfers in flight; settle() lets every
    transfer complete, as a poll followed by a long enough wait does on the bench.
    During a memory test the block also counts the ring cycles since the START
    write, as lower and upper bounds, so that it can tell which accesses
    surely meet the running test.
    """

    def __init__(self, fault=None, lanes=LANES):
        self.core = Core(fault, lanes)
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
        self.expect_fail = 0
        self.mbist_data = 0
        self.mark = None
        self.since_start = None
        self.start_view = None
        self.stream_busy = False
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

    def lose_start(self):
        # A START cut by a core reset may have started the test first
        if MBIST_CONTROL in self.transfers and self.mbist_data & START:
            self.core.overwrite_memories()

    def reset_core(self):
        self.drop_record()
        self.lose_fifo()
        self.lose_start()
        self.transfers = []
        self.core.reset()
        self.view_confirmed = False
        self.stream_busy = False
        self.start_view = None
        if self.mark:
            self.mark = "clearing"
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
            if index == MBIST_CONTROL:
                raise ModelError("ring reset during an MBIST_CONTROL transfer")
            old = self.core.config.get(index, 0)
            if old != self.ring[index]:
                self.core.config[index] = Unknown(old, self.ring[index])
        self.transfers = []
        self.ring = {}
        self.ring_valid = False
        self.error = 0
        self.expect_fail = 0
        self.view_confirmed = False
        self.start_view = None
        # the reload snapshot marks a test that still runs
        self.mark = "set" if self.core.testing else None
        if self.core.config_valid:
            self.reload_pending = True
        else:
            self.load_defaults()

    def reset_both(self):
        self.drop_record()
        self.lose_fifo()
        self.lose_start()
        self.transfers = []
        self.core.reset()
        self.error = 0
        self.expect_fail = 0
        self.mark = None
        self.start_view = None
        self.stream_busy = False
        self.view_confirmed = False
        self.load_defaults()

    # time during a test

    def elapse(self, low, high):
        """At least low and at most high ring cycles pass."""
        if self.since_start is not None:
            self.since_start = [self.since_start[0] + low, self.since_start[1] + high]

    def surely_testing(self):
        return self.core.testing and self.since_start[1] < MARK_RING_CYCLES

    def test_marked(self):
        """True while the ring surely refuses the guarded writes for a test."""
        if self.mark is None:
            return False
        if self.transfers == [MBIST_CONTROL]:
            # the core decides as soon as the START arrives, on a state
            # that no access in between can change
            self.finish_transfers()
        if self.mark == "set" and self.surely_testing():
            return True
        raise ModelError("access races the end of the test mark")

    def channel_held(self):
        """True while a transfer surely waits in the core for the test."""
        return (bool(self.transfers) and MBIST_CONTROL not in self.transfers
                and self.surely_testing())

    def finish_test(self):
        self.core.finish_test()
        if self.mark == "set":
            self.mark = "clearing"

    def wait_for_test(self):
        """A retried access goes on until the test and its mark are over."""
        self.finish_transfers(wait_for_test=True)
        if self.core.testing:
            self.finish_test()
        self.mark = None
        self.start_view = None

    # crossings

    def reload(self):
        """The first snapshot after a ring reset loads the ring copy from the core's."""
        if self.reload_pending:
            self.ring = dict(self.core.config)
            self.ring_valid = True
            self.reload_pending = False

    def finish_replay(self):
        if self.replay_pending:
            self.core.config = dict(self.ring)
            self.core.apply_bank_select(known(self.ring[BANK_SELECT], "BANK_SELECT"), replay=True)
            self.core.config_valid = True
            self.replay_pending = False

    def finish_transfers(self, wait_for_test=False):
        self.finish_replay()
        while self.transfers:
            if self.core.testing:
                if not wait_for_test:
                    raise ModelError("a transfer waits for the end of the memory test")
                self.finish_test()
            index = self.transfers.pop(0)
            if index == MBIST_CONTROL:
                self.core.mbist_command(self.mbist_data)
                if self.mark == "set" and not self.core.testing:
                    self.mark = "clearing"
            else:
                self.core.config[index] = self.ring[index]
                if index == BANK_SELECT:
                    self.core.apply_bank_select(self.ring[index], replay=False)

    def settle(self):
        self.in_flight_record = False
        self.reload()
        self.finish_transfers()
        if self.core.testing:
            raise ModelError("settle while a memory test runs")
        for cell, bank, word, value in self.fifo:
            self.core.banks[cell][bank][word] = value
        self.fifo = []
        self.view_confirmed = True
        self.mark = None
        self.start_view = None

    def advance(self):
        """Time passes after the last beat, so its evaluation is out."""
        self.in_flight_record = False

    def drain(self):
        """Every evaluation has been seen, and its history writes are done."""
        self.stream_busy = False

    # pilot stream

    def beat(self, beat):
        if self.transfers:
            raise ModelError("beat races a configuration transfer")
        if self.core.testing:
            raise ModelError("beat offered during a memory test")
        if not self.ring_valid and self.replay_pending:
            raise ModelError("beat waits for a replay that cannot start")
        self.finish_replay()
        if not known(self.core.config[CONTROL], "CONTROL") & 1:
            raise ModelError("beat offered while ENABLE is 0")
        before = tuple(self.core.active)
        self.stream_busy = True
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
        if index == MBIST_STATUS:
            return core.mbist_status
        if index == MBIST_FAIL:
            return core.mbist_fail
        words = (core.frequency[0], core.timing[0], core.frequency[1], core.timing[1])
        return words[index - C0_FREQ] & 0xFFFFFFFF

    def poll_test(self):
        """The MBIST_STATUS value that a poll ends on: that of the finished test."""
        self.finish_transfers(wait_for_test=True)
        if self.core.testing:
            self.finish_test()
        value = self.core.mbist_status
        if (self.start_view is not None and value == self.start_view
                and self.since_start[0] < SNAPSHOT_RING_CYCLES):
            raise ModelError("the poll can end on the view from before the START")
        self.settle()
        return value

    def ring_read(self, address, poll=False):
        """Return (ack, data) of a read; poll=True gives the value a poll ends on."""
        self.advance()
        if not poll:
            self.elapse(1, 2)
        index = address & 0xFFF
        if address >> 12 != NODE_ID:
            return 0, None
        if index == ID:
            return 1, ID_VALUE
        if index == ERROR:
            return 1, self.error
        if index in WRITE_MASK or index == MBIST_CONTROL:
            if poll and self.core.testing:
                # The reload snapshot comes during a test too, while every
                # transfer stays held in the core until the test ends.
                self.elapse(1, SNAPSHOT_RING_CYCLES + 2)
                self.reload()
            elif poll:
                self.settle()
            elif not self.ring_valid:
                raise ModelError("read races the reload")
            if index == MBIST_CONTROL:
                return 1, self.expect_fail << 1
            return 1, known(self.ring[index], "register 0x%03x" % index)
        if index in SNAPSHOT_INDEXES:
            if poll:
                if index == MBIST_STATUS:
                    return 1, self.poll_test()
                self.settle()
                return 1, self.snapshot(index)
            if self.replay_pending and self.ring_valid:
                return 0, None
            raise ModelError("snapshot registers are read by polling")
        return 0, None

    def ring_write(self, address, data, retry=False):
        """Return the ack of a write; retry=True gives the outcome of RING_RETRY."""
        self.advance()
        self.elapse(1, CHANNEL_RING_CYCLES if retry else 2)
        index = address & 0xFFF
        if address >> 12 != NODE_ID:
            return 0
        if index == ERROR:
            self.error &= ~data
            return 1
        if index in WRITE_MASK or index == MBIST_CONTROL:
            return self.write_config(index, data, retry)
        if REFERENCE_BASE <= index <= REFERENCE_END:
            return self.write_reference(index, data, retry)
        return 0

    def write_config(self, index, data, retry):
        guarded = index in GUARDED_INDEXES
        if retry:
            # accepted only once the channel is idle, so earlier transfers are done
            if guarded and self.mark:
                self.wait_for_test()
            if self.reload_pending and self.core.testing:
                # After a ring reset during a test the write is taken once
                # the reload is in, and its transfer waits for the test.
                self.elapse(0, SNAPSHOT_RING_CYCLES)
                self.reload()
            elif self.reload_pending:
                self.settle()
            self.finish_transfers(wait_for_test=True)
            if index in (BANK_SELECT, MBIST_CONTROL):
                self.settle()
            if index == MBIST_CONTROL and known(self.ring[CONTROL], "CONTROL") & 1:
                raise ModelError("retried MBIST_CONTROL write with ENABLE 1 never ends")
        elif self.replay_pending and self.ring_valid:
            return 0
        elif (index == MBIST_CONTROL and self.ring_valid
              and known(self.ring[CONTROL], "CONTROL") & 1):
            return 0
        elif guarded and self.test_marked():
            return 0
        elif self.channel_held():
            return 0
        elif (self.transfers or self.reload_pending
              or (index in (BANK_SELECT, MBIST_CONTROL) and self.fifo)):
            raise ModelError("write of 0x%03x races a transfer" % index)

        if index == MBIST_CONTROL:
            if data & START and self.stream_busy and self.core.symbol is None:
                raise ModelError("START may meet the evaluation of the last symbol")
            self.expect_fail = data >> 1 & 1
            self.mbist_data = data & (START | EXPECT_FAIL)
            if data & START:
                self.mark = "set"
                self.since_start = [0, 0]
                self.start_view = self.core.mbist_status
        else:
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
            if self.mark:
                self.wait_for_test()
            self.settle()
        elif self.test_marked():
            # refused for the test, with no error bit
            return 0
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
