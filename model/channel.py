# ----------------------------------------------------------------
# channel.py : two-cell pilot signal generator
# ----------------------------------------------------------------

import cmath
import math
import random

from bunburia_model import ANTENNAS, CELLS, Beat

SAMPLE_RATE     = 122.88e6
SYMBOL_SAMPLES  = 4384
FFT_SIZE        = 4096
FULL_BEATS      = 410
FULL_OFFSET     = -205
PILOT_SPACING   = 8


def quantize(value):
    return max(-32768, min(32767, round(value * 32768)))


def reference_value(bits):
    return complex(-1 if bits & 1 else 1, -1 if bits & 2 else 1)


def pack_words(symbols, words):
    packed = []
    for word in range(words):
        value = 0
        for position in range(16):
            element = 16 * word + position
            if element < len(symbols):
                value |= symbols[element] << (2 * position)
        packed.append(value)
    return packed


def make_beats(slot, beats, element_value, absent_last=False):
    """Frame one symbol; element_value(antenna, element) gives the received sample."""
    frame = []
    for pair in range(beats):
        last = pair == beats - 1
        elements = []
        for antenna in range(ANTENNAS):
            samples = []
            for e in range(2):
                if last and absent_last and e == 1:
                    samples.append((0, 0))
                else:
                    value = element_value(antenna, 2 * pair + e)
                    samples.append((quantize(value.real), quantize(value.imag)))
            elements.append(tuple(samples))
        user = 0
        if pair == 0:
            user |= 8 | slot
        if last and absent_last:
            user |= 4
        frame.append(Beat(tuple(elements), user, last))
    return frame


class Channel:
    """Two cells on the same resource elements, each with its own gains,
    Doppler and sampling-clock offset, seen by four antennas."""

    def __init__(self, seed, doppler=(1620.0, -1620.0), offset_ppm=(0.0, 0.0),
                 gain=0.25, noise=0.004):
        self.seed = seed
        self.doppler = doppler
        self.offset = [ppm * 1e-6 for ppm in offset_ppm]
        self.noise = noise
        self.random = random.Random(seed)
        self.gains = []
        for cell in range(CELLS):
            row = []
            for antenna in range(ANTENNAS):
                size = gain * (0.7 + 0.6 * self.random.random())
                row.append(size * cmath.exp(2j * math.pi * self.random.random()))
            self.gains.append(row)
        self.time = 0
        self.sequences = {}

    def sequence(self, cell, key):
        """QPSK reference of one cell, long enough for an overlong symbol."""
        if (cell, key) not in self.sequences:
            source = random.Random(self.seed * 1000 + cell * 100 + key)
            self.sequences[(cell, key)] = [source.randrange(4) for element in range(1200)]
        return self.sequences[(cell, key)]

    def words(self, cell, key, beats):
        return pack_words(self.sequence(cell, key), (2 * beats + 15) // 16)

    def symbol(self, slot, key, beats=FULL_BEATS, distance=4 * SYMBOL_SAMPLES,
               carrier_offset=FULL_OFFSET, spacing=PILOT_SPACING, absent_last=None):
        """Advance by distance samples and frame the next pilot symbol."""
        if absent_last is None:
            absent_last = beats == FULL_BEATS
        self.time += distance
        rotation = []
        for cell in range(CELLS):
            doppler_turns = self.doppler[cell] * self.time / SAMPLE_RATE
            offset_turns = self.offset[cell] * self.time / FFT_SIZE
            rotation.append((doppler_turns, offset_turns))
        keys = key if isinstance(key, tuple) else (key,) * CELLS
        references = [self.sequence(cell, keys[cell]) for cell in range(CELLS)]

        def element_value(antenna, element):
            subcarrier = spacing * carrier_offset + spacing * element / 2
            value = complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
            for cell in range(CELLS):
                turns = rotation[cell][0] + rotation[cell][1] * subcarrier
                value += (self.gains[cell][antenna] * reference_value(references[cell][element])
                          * cmath.exp(2j * math.pi * turns))
            return value

        return make_beats(slot, beats, element_value, absent_last)
