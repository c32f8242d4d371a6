#!/usr/bin/env python3
# ----------------------------------------------------------------
# generate_cases.py : writes the testbench cases into tests/cases
# ----------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bunburia_model import (BANK_SELECT, BUSY, C0_FREQ, C0_TIME, C1_FREQ, C1_TIME, CONTROL,
                            CORE_PERIOD_NS, COUNTS, CONFIG_INDEXES, DONE, ERROR, EXPECT_FAIL,
                            FAIL_VALID, ID, LANES, MACROS, MBIST_CONTROL, MBIST_CYCLES, MBIST_FAIL,
                            MBIST_STATUS, NODE_ID, PASS, REFERENCE_BASE, REFUSED, RING_PERIOD_NS,
                            SLOT_WORDS, START, STATUS, Block, Fault, ModelError, reference_index,
                            ring_address, run_mbist, slot_distance, slot_freq_gain, slot_geometry,
                            slot_time_gain)
from channel import (FULL_BEATS, FULL_OFFSET, PILOT_SPACING, SYMBOL_SAMPLES, Channel,
                     make_beats, reference_value)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/generate_cases.py"

# command opcodes
END         = 0x00
BEAT        = 0x01
RING_WRITE  = 0x02
RING_READ   = 0x03
WAIT_IDLE   = 0x04
CORE_RESET  = 0x05
RING_RESET  = 0x06
BOTH_RESET  = 0x07
WAIT_RING   = 0x08
WAIT_CORE   = 0x09
RING_POLL   = 0x0A
RING_RETRY  = 0x0B
MARK_SYMBOL = 0x0C

RESET_LENGTH    = 8
RING_PER_CORE   = CORE_PERIOD_NS / RING_PERIOD_NS
CONFIRM_WAIT    = 64
FOUR_SYMBOLS    = 4 * SYMBOL_SAMPLES
TEN_SYMBOLS     = 10 * SYMBOL_SAMPLES
BURST_PERIOD    = 20 * 122880      # 20 ms between bursts


# -- Loop gains --------------------------------------------------

def frequency_gains(distance):
    """Proportional and integral gain for a pull of 0.1 and 0.5 of the error per symbol."""
    return min(65535, round(0.1 * 2 ** 24 / distance)), min(65535, round(0.5 * 2 ** 24 / distance))


def timing_gains(distance):
    """Largest integral gain at four symbols, scaled down for longer distances."""
    integral = min(65535, round(65535 * FOUR_SYMBOLS / distance))
    return integral // 4, integral


def pack_data(elements):
    value = 0
    for antenna, pair in enumerate(elements):
        for e, (i, q) in enumerate(pair):
            value |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (64 * antenna + 32 * e)
    return value


# -- Case writer -------------------------------------------------

def case_directory(lanes):
    """The block's cases, or those of a derivative with another lane count."""
    if lanes == LANES:
        return CASE_DIR
    return "%s%d" % (CASE_DIR, lanes)


class Case:
    """Drives the model and writes the command list that repeats it on the bench."""

    # STATUS carries the lane count, so a generator sets it for every case
    lanes = LANES

    def __init__(self, name, title, channel=None, generator=COMMAND, fault=None):
        self.name = name
        self.title = title
        self.generator = generator
        if self.lanes != LANES:
            self.generator += " --lanes %d" % self.lanes
        self.block = Block(fault, self.lanes)
        self.channel = channel
        self.lines = []
        self.symbols = 0
        self.beats = 0
        self.ring_ops = 0
        self.config = {index: 0 for index in CONFIG_INDEXES}

    def command(self, op, arg0=0, arg1=0, flags=0, last=0, data=0):
        self.lines.append("%02x%04x%08x%x%x%064x"
                          % (op, arg0 & 0xFFFF, arg1 & 0xFFFFFFFF, flags & 0xF, last << 3, data))

    # waits and resets

    def wait_ring(self, cycles):
        self.block.advance()
        self.block.elapse(cycles, cycles + 1)
        self.command(WAIT_RING, cycles)

    def wait_core(self, cycles):
        self.block.advance()
        self.block.elapse(cycles * RING_PER_CORE, cycles * RING_PER_CORE + 1)
        self.command(WAIT_CORE, cycles)

    def wait_idle(self, extra=0):
        self.block.advance()
        self.block.drain()
        self.block.elapse(extra * RING_PER_CORE, extra * RING_PER_CORE + 1)
        self.command(WAIT_IDLE, extra, len(self.block.records))

    # a reset command also reads ID around each ring reset edge
    def core_reset(self, length=RESET_LENGTH):
        self.block.elapse(length, length + 2)
        self.block.reset_core()
        self.command(CORE_RESET, length)

    def ring_reset(self, length=RESET_LENGTH):
        self.block.elapse(length, length + 8)
        self.block.reset_ring()
        self.command(RING_RESET, length)

    def both_reset(self, length=RESET_LENGTH):
        self.block.elapse(length, length + 8)
        self.block.reset_both()
        self.command(BOTH_RESET, length)

    # ring operations

    def write(self, index, data, node=NODE_ID, expect=None):
        ack = self.block.ring_write(ring_address(index, node), data)
        if expect is not None and ack != expect:
            raise ModelError("write of 0x%03x: ack %d, case expects %d" % (index, ack, expect))
        self.command(RING_WRITE, ring_address(index, node), data, ack)
        self.ring_ops += 1
        return ack

    def retry(self, index, data):
        self.block.ring_write(ring_address(index), data, retry=True)
        if index in self.config:
            self.config[index] = data
        self.command(RING_RETRY, ring_address(index), data)
        self.ring_ops += 1

    def read(self, index, node=NODE_ID, expect=None):
        ack, value = self.block.ring_read(ring_address(index, node))
        if expect is not None and ack != expect:
            raise ModelError("read of 0x%03x: ack %d, case expects %d" % (index, ack, expect))
        self.command(RING_READ, ring_address(index, node), value or 0, ack)
        self.ring_ops += 1
        return value

    def poll(self, index):
        ack, value = self.block.ring_read(ring_address(index), poll=True)
        self.command(RING_POLL, ring_address(index), value)
        self.ring_ops += 1
        return value

    def settle(self):
        """Poll STATUS, then wait for every transfer and the bank view to be confirmed."""
        self.poll(STATUS)
        self.command(WAIT_RING, CONFIRM_WAIT)
        self.block.settle()
        self.block.drain()

    def poll_snapshots(self):
        for index in (STATUS, COUNTS, C0_FREQ, C0_TIME, C1_FREQ, C1_TIME):
            self.poll(index)

    # configuration

    def configure_slot(self, slot, distance, first_of_burst=False, frequency=None, timing=None,
                       carrier_offset=FULL_OFFSET, split=FULL_BEATS // 2, spacing=PILOT_SPACING):
        frequency = frequency or frequency_gains(max(distance, 1))
        timing = timing or timing_gains(max(distance, 1))
        self.retry(slot_distance(slot), int(first_of_burst) << 31 | distance)
        self.retry(slot_freq_gain(slot), frequency[1] << 16 | frequency[0])
        self.retry(slot_time_gain(slot), timing[1] << 16 | timing[0])
        self.retry(slot_geometry(slot), spacing << 28 | split << 16 | (carrier_offset & 0x3FF))

    def restore_config(self):
        """Write back every register that differs from its default."""
        for index in CONFIG_INDEXES:
            if self.config[index] and index != CONTROL:
                self.retry(index, self.config[index])
        if self.config[CONTROL]:
            self.retry(CONTROL, self.config[CONTROL])

    def load(self, cell, bank, slot, words, first_word=0):
        for word, value in enumerate(words):
            if word >= first_word:
                self.retry(reference_index(cell, bank, slot * SLOT_WORDS + word), value)

    def load_slot(self, bank, slot, key, beats):
        for cell in range(2):
            self.load(cell, bank, slot, self.channel.words(cell, key, beats))

    def select(self, value):
        self.retry(BANK_SELECT, value)
        self.settle()

    def power_up(self):
        self.both_reset()
        self.wait_ring(RESET_LENGTH)
        self.read(ID, expect=1)
        self.poll(ERROR)
        self.write(ERROR, 0xFFFFFFFF, expect=1)
        self.read(ERROR, expect=1)

    def start(self, slots):
        self.power_up()
        for slot, settings in slots.items():
            self.configure_slot(slot, **settings)
        self.retry(CONTROL, 1)
        self.settle()

    # pilot stream

    def send(self, frame, gap=0, count=True):
        for number, beat in enumerate(frame):
            self.block.beat(beat)
            self.command(BEAT, gap if number == 0 else 0, 0, beat.user, int(beat.last),
                         pack_data(beat.elements))
            self.beats += 1
        if count:
            self.symbols += 1

    def symbol(self, slot, key=None, gap=0, **options):
        self.send(self.channel.symbol(slot, slot if key is None else key, **options), gap)

    # output

    def finish(self):
        self.block.advance()
        self.command(END, 0, len(self.block.records))

    def write_files(self, directory=CASE_DIR):
        header = ["// Generated by %s, do not edit." % self.generator, "// %s: %s" % (self.name, self.title)]
        with open(os.path.join(directory, self.name + ".cmd.hex"), "w") as stream:
            stream.write("\n".join(header + self.lines) + "\n")
        records = [record.to_hex() for record in self.block.records] + ["f" * 48]
        with open(os.path.join(directory, self.name + ".exp.hex"), "w") as stream:
            stream.write("\n".join(header + records) + "\n")

    def summary(self):
        return ("%-14s %4d symbols %6d beats %4d evaluations %5d ring operations %6d commands"
                % (self.name, self.symbols, self.beats, len(self.block.records), self.ring_ops,
                   len(self.lines)))


FULL_SLOT = dict(distance=FOUR_SYMBOLS)


# -- Cases -------------------------------------------------------

def workload():
    case = Case("workload", "twelve back-to-back 273-RB symbols, cells at +-1620 Hz",
                Channel(11, offset_ppm=(0.5, -0.5)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(12):
        if number == 6:
            case.command(MARK_SYMBOL)
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def gaps():
    case = Case("gaps", "symbol gaps of 0, 1, 24, 25, 26 and 3000 cycles",
                Channel(12, offset_ppm=(0.3, 0.7)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for gap in (0, 0, 0, 1, 24, 25, 26, 3000, 0):
        case.symbol(0, gap=gap)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def bursts(count=4):
    case = Case("bursts", "bursts with distances of 4, 10 and 4 symbols at 1620 Hz",
                Channel(13, doppler=(1620.0, -1620.0), offset_ppm=(0.2, -0.2)))
    case.start({0: dict(distance=0, first_of_burst=True),
                1: dict(distance=FOUR_SYMBOLS),
                2: dict(distance=TEN_SYMBOLS)})
    for slot in range(3):
        case.load_slot(1, slot, slot, FULL_BEATS)
    case.select(0x3)
    for burst in range(count):
        case.symbol(0, distance=BURST_PERIOD)
        case.symbol(1, distance=FOUR_SYMBOLS)
        case.symbol(2, distance=TEN_SYMBOLS)
        case.symbol(1, distance=FOUR_SYMBOLS)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def corners():
    case = Case("corners", "saturation, phase wrap, singular pairs and absent elements",
                Channel(14, offset_ppm=(0.5, -0.5)))
    channel = case.channel

    # cell 1 copies cell 0 on every third pair of slot 3, so those pairs are singular
    ratio_bits = {(1, 1): 0, (-1, 1): 1, (1, -1): 2, (-1, -1): 3}
    first, second = channel.sequence(0, 3), channel.sequence(1, 3)
    for pair in range(0, 512, 3):
        r00, r01, r11 = (reference_value(first[2 * pair]), reference_value(first[2 * pair + 1]),
                         reference_value(second[2 * pair + 1]))
        r10 = r00 * r11 / r01
        second[2 * pair] = ratio_bits[(round(r10.real), round(r10.imag))]

    # slot 0 pairs solve with det = 2 - 2j
    channel.sequences[(0, 5)] = [0, 0, 0, 0]
    channel.sequences[(1, 5)] = [0, 2, 0, 2]

    maximum = (65535, 65535)
    case.start({0: dict(distance=0, frequency=maximum, timing=maximum, carrier_offset=0, split=1),
                1: dict(distance=65535, carrier_offset=-512, spacing=15),
                2: dict(distance=FOUR_SYMBOLS, split=50),
                3: dict(distance=FOUR_SYMBOLS)})
    case.load_slot(1, 0, 5, 2)
    case.load_slot(1, 1, 1, FULL_BEATS)
    case.load_slot(1, 2, 2, 100)
    case.load_slot(1, 3, 3, FULL_BEATS)
    case.select(0x3)

    # constant errors near half a turn drive both integrators into saturation
    angles = ((0.48, 0.96), (-0.48, -0.96))
    sizes = (0.3, 0.05)
    references = [channel.sequence(cell, 5) for cell in range(2)]
    for number in range(276):
        def element_value(antenna, element, number=number):
            pair = element >> 1
            value = 0
            for cell in range(2):
                turns = number * angles[cell][pair] + 0.1 * antenna + 0.3 * cell
                value += (sizes[pair] * cmath.exp(2j * math.pi * turns)
                          * reference_value(references[cell][element]))
            return value
        case.send(make_beats(0, 2, element_value))

    # saturated words through a wrapping phase ramp
    for number in range(3):
        case.symbol(1, distance=FOUR_SYMBOLS)

    # full-scale inputs on every antenna
    source = random.Random(140)
    extremes = (-32768, 32767)
    for number in range(3):
        frame = make_beats(2, 100, lambda antenna, element: 0)
        frame = [beat._replace(elements=tuple(
                     tuple((source.choice(extremes), source.choice(extremes)) for e in range(2))
                     for antenna in range(4)))
                 for beat in frame]
        case.send(frame)

    # singular pairs, then one-beat symbols with and without the second element
    for number in range(3):
        case.symbol(3, distance=FOUR_SYMBOLS)
    case.symbol(2, beats=1, absent_last=True, carrier_offset=FULL_OFFSET)
    case.symbol(2, beats=1, absent_last=False, carrier_offset=FULL_OFFSET)
    case.symbol(2, beats=1, absent_last=False, carrier_offset=FULL_OFFSET)

    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def ring():
    case = Case("ring", "register map, acceptance rules and bank swaps",
                Channel(15, offset_ppm=(0.3, -0.3)))
    case.power_up()

    # defaults and writable bits
    case.poll(CONTROL)
    for index in CONFIG_INDEXES:
        case.read(index, expect=1)
    for index in CONFIG_INDEXES:
        if index != BANK_SELECT:
            case.retry(index, 0xFFFFFFFF)
            case.read(index, expect=1)
    case.configure_slot(0, **FULL_SLOT)
    case.configure_slot(1, distance=0x1234, first_of_burst=True, frequency=(0x1111, 0x2222),
                        timing=(0x3333, 0x4444), carrier_offset=-1, split=0x3FF, spacing=15)
    case.configure_slot(2, distance=0xFFFF, frequency=(0xFFFF, 0), timing=(0, 0xFFFF),
                        carrier_offset=-512, split=0, spacing=0)
    case.configure_slot(3, distance=1, frequency=(1, 2), timing=(3, 4), carrier_offset=511,
                        split=512, spacing=1)
    case.retry(CONTROL, 1)
    for index in CONFIG_INDEXES:
        case.read(index, expect=1)
    case.read(ID, expect=1)

    # addresses that are not answered
    for index in (ID, STATUS, COUNTS, MBIST_STATUS, C0_FREQ, C1_TIME, MBIST_FAIL):
        case.write(index, 0xFFFFFFFF, expect=0)
    for index in (0x00D, 0x00E, 0x00F, 0x020, 0x3FF, 0x800, 0xFFF):
        case.read(index, expect=0)
        case.write(index, 0xFFFFFFFF, expect=0)
    for index in (REFERENCE_BASE, reference_index(1, 1, 255)):
        case.read(index, expect=0)
    for node in (0x0, 0xA, 0xC, 0xF):
        case.read(ID, node=node, expect=0)
        case.write(CONTROL, 0, node=node, expect=0)
        case.write(reference_index(0, 1, 0), 0x55555555, node=node, expect=0)

    # refused write into the active bank
    case.settle()
    case.write(reference_index(0, 0, 0), 0x12345678, expect=0)
    case.write(reference_index(1, 0, 5), 0x9ABCDEF0, expect=0)
    case.read(ERROR, expect=1)
    case.write(ERROR, 0x1, expect=1)
    case.read(ERROR, expect=1)

    # refused writes while a swap is pending
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    case.write(reference_index(0, 1, 0), 0x0F0F0F0F, expect=0)
    case.write(reference_index(1, 0, 0), 0xF0F0F0F0, expect=0)
    case.read(ERROR, expect=1)
    case.write(ERROR, 0x3, expect=1)
    case.read(ERROR, expect=1)

    for number in range(3):
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()

    # new cell 0 reference in bank 0, a withdrawn request, then the swap
    case.load(0, 0, 0, case.channel.words(0, 4, FULL_BEATS))
    case.select(0x2)
    case.select(0x3)
    case.select(0x2)
    for number in range(2):
        case.symbol(0, key=(4, 0))
    case.wait_idle()
    case.poll_snapshots()

    case.settle()
    case.write(reference_index(0, 0, 1), 0x00000000, expect=0)
    case.write(ERROR, 0x1, expect=1)
    case.write(reference_index(0, 1, 1), case.channel.words(0, 0, FULL_BEATS)[1], expect=1)
    case.read(ERROR, expect=1)
    for index in CONFIG_INDEXES:
        case.read(index, expect=1)
    case.finish()
    return case


def reset_core():
    case = Case("reset_core", "core reset in mid-symbol and after a last beat",
                Channel(16, offset_ppm=(0.4, -0.4)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(3):
        case.symbol(0)

    # reset after beat 200, the rest of the symbol is discarded
    frame = case.channel.symbol(0, 0)
    case.send(frame[:200])
    case.core_reset()
    case.write(CONTROL, 1, expect=0)
    case.read(CONTROL, expect=1)
    case.settle()
    case.send(frame[200:], count=False)
    for number in range(3):
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()

    # reset right after a last beat loses that evaluation
    case.symbol(0)
    case.core_reset()
    case.read(ID, expect=1)
    case.read(ERROR, expect=1)
    case.settle()
    for number in range(2):
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def reset_ring():
    case = Case("reset_ring", "ring reset in mid-traffic while the core tracks",
                Channel(17, offset_ppm=(-0.4, 0.6)))
    case.start({0: FULL_SLOT, 2: dict(distance=TEN_SYMBOLS, carrier_offset=-100, split=77)})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(3):
        case.symbol(0)

    frame = case.channel.symbol(0, 0)
    case.send(frame[:200])
    case.ring_reset()
    case.send(frame[200:], count=False)
    for number in range(2):
        case.symbol(0)

    # only ID and ERROR answer until the reload
    case.wait_ring(RESET_LENGTH)
    case.read(ID, expect=1)
    case.read(ERROR, expect=1)
    case.poll(CONTROL)
    for index in CONFIG_INDEXES:
        case.read(index, expect=1)
    case.settle()
    case.wait_idle()
    case.poll_snapshots()

    for number in range(3):
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def recover(case, kind, rewrite=()):
    """Bring the block back after a reset of the given kind."""
    if kind != "core":
        case.wait_ring(RESET_LENGTH)
    if kind == "both":
        case.poll(ERROR)
        case.write(ERROR, 0x3, expect=1)
        case.restore_config()
    for index in rewrite:
        case.retry(index, case.config[index])
    case.settle()


def reset_min():
    case = Case("reset_min", "minimum-length resets around register and reference writes",
                Channel(18, offset_ppm=(0.2, -0.6)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(2):
        case.symbol(0)
    case.wait_idle()

    resets = {"core": case.core_reset, "ring": case.ring_reset, "both": case.both_reset}
    gain = slot_freq_gain(0)
    proportional, integral = frequency_gains(FOUR_SYMBOLS)

    # resets swept across a configuration transfer
    for kind in ("core", "ring", "both"):
        for offset in range(16):
            case.retry(gain, (integral + offset) << 16 | proportional)
            case.wait_core(offset)
            resets[kind]()
            recover(case, kind, rewrite=(gain,) if kind == "ring" else ())
            case.read(gain, expect=1)
    case.retry(gain, integral << 16 | proportional)
    case.settle()
    case.symbol(0, beats=1, absent_last=False)
    case.wait_idle()
    case.settle()

    # resets swept across a reference word on its way to the idle bank
    words = case.channel.words(0, 0, FULL_BEATS)
    word = 0
    for kind in ("core", "ring", "both"):
        for offset in range(16):
            case.retry(reference_index(0, 0, word), words[word])
            case.wait_core(offset)
            resets[kind]()
            recover(case, kind)
            if kind == "both":
                case.symbol(0, beats=1, absent_last=False)
                case.wait_idle()
                case.settle()
            case.retry(reference_index(0, 0, word), words[word])
            word += 1
    case.load(0, 0, 0, words, first_word=word)
    case.select(0x2)
    for number in range(3):
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def lengths():
    case = Case("lengths", "length sequences, malformed symbols and qualification",
                Channel(19, offset_ppm=(0.3, -0.3)))
    case.start({0: FULL_SLOT,
                1: dict(distance=FOUR_SYMBOLS, split=39),
                2: dict(distance=FOUR_SYMBOLS, carrier_offset=-256, split=256),
                3: dict(distance=FOUR_SYMBOLS, split=1)})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.load_slot(1, 1, 1, 78)
    case.load_slot(1, 2, 2, 512)
    case.load_slot(1, 3, 3, 1)
    case.select(0x3)

    # 410-78-78-410 and 410-78-410
    for slot in (0, 1, 1, 0, 1, 0, 0):
        case.symbol(slot, beats=FULL_BEATS if slot == 0 else 78)

    # kind a: cut short by the next first beat
    case.send(case.channel.symbol(0, 0)[:100])
    case.symbol(0)
    case.symbol(0)

    # kind b: stray beats after a last beat
    time = case.channel.time
    case.send(case.channel.symbol(0, 0)[1:6], count=False)
    case.channel.time = time
    case.symbol(0)

    # kind c: beats beyond 512, then the longest legal symbols
    case.symbol(2, beats=520, carrier_offset=-256)
    case.symbol(2, beats=512, carrier_offset=-256)
    case.symbol(2, beats=512, carrier_offset=-256)

    # one-beat symbols
    case.symbol(3, beats=1, absent_last=True)
    case.symbol(3, beats=1, absent_last=False)
    case.symbol(3, beats=1, absent_last=False)
    case.symbol(0)
    case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


def recovery():
    case = Case("recovery", "both copies lost, defaults and the CONFIG_LOST flag",
                Channel(20, offset_ppm=(0.5, 0.5)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(3):
        case.symbol(0)
    case.wait_idle()

    # ring reset while the core replays, then core reset before the ring reloads
    for first, second, pause in ((case.core_reset, case.ring_reset, 6),
                                 (case.ring_reset, case.core_reset, 0)):
        first()
        if pause:
            case.wait_ring(pause)
        second()
        case.wait_ring(RESET_LENGTH)
        case.poll(ERROR)
        case.poll(CONTROL)
        for index in CONFIG_INDEXES:
            case.read(index, expect=1)
        case.settle()
        case.write(ERROR, 0x3, expect=1)
        case.read(ERROR, expect=1)
        case.restore_config()
        case.settle()
        for number in range(3):
            case.symbol(0)
        case.wait_idle()
        case.poll_snapshots()
    case.finish()
    return case


def offsets(count=14, register_offset=FULL_OFFSET, seed=21):
    case = Case("offsets", "carrier offset and mixed lengths at a 1 ppm sampling offset",
                Channel(seed, doppler=(0.0, 0.0), offset_ppm=(1.0, 1.0)))
    case.start({0: dict(distance=FOUR_SYMBOLS, carrier_offset=register_offset),
                1: dict(distance=FOUR_SYMBOLS, carrier_offset=register_offset, split=100),
                2: dict(distance=FOUR_SYMBOLS, carrier_offset=register_offset, split=1000)})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.load_slot(1, 1, 1, 200)
    case.load_slot(1, 2, 2, 78)
    case.select(0x3)
    pattern = (0, 0, 1, 1, 0, 2, 0, 1, 2, 0, 0, 1, 0, 0)
    for number in range(count):
        slot = pattern[number % len(pattern)]
        case.symbol(slot, beats=(FULL_BEATS, 200, 78)[slot])
    case.wait_idle()
    case.poll_snapshots()
    case.finish()
    return case


# -- Memory test -------------------------------------------------

# Faults of the two fault runs, in history bits that the function writes
# as 0 and never reads (31:25 and 63:57). The aggressor of the coupling
# fault lies below its victim word, and both cells have the same
# checkerboard phase, so that only a descending element sees the fault in
# either background. The bridged bits are equal in every solid word.
COUPLING_FAULT  = Fault("coupling", macro=5, address=0x3A, bit=62, address2=0xC5, bit2=27)
BRIDGE_FAULT    = Fault("bridge", macro=2, address=0x97, bit=29, bit2=30)

# Fault-free outcomes
PASS_STATUS     = MBIST_CYCLES << 16 | PASS | DONE
ALL_FAIL_STATUS = MBIST_CYCLES << 16 | ((1 << MACROS) - 1) << 4 | DONE
ALL_FAIL_FIRST  = FAIL_VALID | 1 << 12


def expect_value(what, value, expected):
    if value != expected:
        raise ModelError("%s is 0x%08x, the case expects 0x%08x" % (what, value, expected))


def memory_test(case, expect_fail=False, expected=None):
    """START with ENABLE 0 and the datapath idle, then the outcome of the test."""
    case.retry(MBIST_CONTROL, START | int(expect_fail) << 1)
    status = case.poll(MBIST_STATUS)
    fail = case.poll(MBIST_FAIL)
    if expected is not None:
        expect_value("MBIST_STATUS", status, expected[0])
        expect_value("MBIST_FAIL", fail, expected[1])
    return status, fail


def reload_after_test(case, slot, key, beats):
    """Reload both banks after a test: the idle one, a swap at the next first beat, the other."""
    active = case.block.core.active[0]
    if case.block.core.active != [active] * 2:
        raise ModelError("the reload expects both cells on one bank")
    case.settle()
    case.load_slot(1 - active, slot, key, beats)
    case.select(0x3 * (1 - active))
    case.retry(CONTROL, 1)
    case.settle()
    case.symbol(slot, key)
    case.wait_idle()
    case.settle()
    case.load_slot(active, slot, key, beats)


def mbist():
    case = Case("mbist", "memory test outcomes, EXPECT_FAIL and the ENABLE rule")
    case.power_up()
    case.poll(MBIST_STATUS)
    case.poll(MBIST_FAIL)
    case.read(MBIST_CONTROL, expect=1)

    # fault-free test, then EXPECT_FAIL written alone and with START
    memory_test(case, expected=(PASS_STATUS, 0))
    case.retry(MBIST_CONTROL, EXPECT_FAIL)
    case.read(MBIST_CONTROL, expect=1)
    case.poll(MBIST_STATUS)
    memory_test(case, expect_fail=True, expected=(ALL_FAIL_STATUS, ALL_FAIL_FIRST))
    case.read(MBIST_CONTROL, expect=1)

    # START in the ring cycle after ENABLE = 1 is refused and changes nothing
    case.write(CONTROL, 1, expect=1)
    case.write(MBIST_CONTROL, START, expect=0)
    case.settle()
    case.read(MBIST_CONTROL, expect=1)
    case.poll(MBIST_STATUS)

    # a ring reset clears EXPECT_FAIL, and the next test passes
    case.ring_reset()
    case.wait_ring(RESET_LENGTH)
    case.poll(MBIST_CONTROL)
    case.poll(MBIST_STATUS)
    case.retry(CONTROL, 0)
    memory_test(case, expected=(PASS_STATUS, 0))
    case.read(MBIST_CONTROL, expect=1)
    case.finish()
    return case


def mbist_reset():
    case = Case("mbist_reset", "core reset during a memory test and the recovery",
                Channel(29, offset_ppm=(0.3, -0.4)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(2):
        case.symbol(0)
    case.wait_idle()

    # core reset well inside the test
    case.retry(CONTROL, 0)
    case.retry(MBIST_CONTROL, START)
    case.wait_ring(100)
    if not case.block.test_marked():
        raise ModelError("the core reset must meet the running test")
    case.core_reset()
    case.settle()
    case.poll(MBIST_STATUS)
    case.poll(MBIST_FAIL)
    case.read(MBIST_CONTROL, expect=1)
    expect_value("MBIST_STATUS", case.block.core.mbist_status, 0)

    # both banks hold test data, and the replay kept the selection
    reload_after_test(case, 0, 0, FULL_BEATS)
    for number in range(3):
        case.symbol(0)
    case.wait_idle()
    case.read(ERROR, expect=1)
    case.poll(MBIST_STATUS)
    case.poll_snapshots()
    case.finish()
    return case


def ring_reset_in_test(case):
    """A ring reset well inside a running test, then the reload."""
    case.wait_ring(100)
    if not case.block.test_marked():
        raise ModelError("the ring reset must meet the running test")
    case.ring_reset()
    case.read(ID, expect=1)
    case.read(ERROR, expect=1)
    case.poll(CONTROL)


def mbist_ring_reset():
    case = Case("mbist_ring_reset", "ring reset during a memory test, which runs on",
                Channel(30, offset_ppm=(-0.3, 0.5)))
    case.start({0: FULL_SLOT})
    case.load_slot(1, 0, 0, FULL_BEATS)
    case.select(0x3)
    for number in range(2):
        case.symbol(0)
    case.wait_idle()

    # the reload snapshot marks the test, so the guarded writes are refused
    # right after the reload, with no error bit
    case.retry(CONTROL, 0)
    case.retry(MBIST_CONTROL, START)
    ring_reset_in_test(case)
    case.write(CONTROL, 1, expect=0)
    case.write(BANK_SELECT, 0x0, expect=0)
    case.write(MBIST_CONTROL, START | EXPECT_FAIL, expect=0)
    case.read(MBIST_CONTROL, expect=1)
    for index in CONFIG_INDEXES:
        case.read(index, expect=1)

    # Reference writes wait until the selection after the reset is confirmed,
    # so that only the mark can refuse them. Bank 1 is active.
    case.wait_ring(CONFIRM_WAIT // 2)
    case.write(reference_index(0, 0, 0), 0x12345678, expect=0)
    case.write(reference_index(1, 1, 9), 0x9ABCDEF0, expect=0)
    case.read(ERROR, expect=1)

    # a slot write after the reload waits in the core for the test
    proportional, integral = frequency_gains(FOUR_SYMBOLS)
    case.retry(slot_freq_gain(0), (2 * integral) << 16 | 2 * proportional)
    case.write(slot_time_gain(0), 0, expect=0)
    case.read(slot_freq_gain(0), expect=1)
    case.read(CONTROL, expect=1)
    if not case.block.test_marked():
        raise ModelError("the guarded writes must meet the running test")

    # the whole result, and the mark gone with BUSY
    expect_value("MBIST_STATUS", case.poll(MBIST_STATUS), PASS_STATUS)
    expect_value("MBIST_FAIL", case.poll(MBIST_FAIL), 0)
    case.write(CONTROL, 0, expect=1)
    case.read(MBIST_CONTROL, expect=1)

    # reload, then symbols with the new gain
    reload_after_test(case, 0, 0, FULL_BEATS)
    for number in range(3):
        case.symbol(0)
    case.wait_idle()
    case.poll_snapshots()

    # the ring reset clears EXPECT_FAIL in the ring copy, and the test
    # goes on with the value that came with its START
    case.retry(CONTROL, 0)
    case.retry(MBIST_CONTROL, START | EXPECT_FAIL)
    expect_value("MBIST_CONTROL", case.read(MBIST_CONTROL, expect=1), EXPECT_FAIL)
    ring_reset_in_test(case)
    expect_value("MBIST_CONTROL", case.read(MBIST_CONTROL, expect=1), 0)
    case.write(CONTROL, 1, expect=0)
    expect_value("MBIST_STATUS", case.poll(MBIST_STATUS), ALL_FAIL_STATUS)
    expect_value("MBIST_FAIL", case.poll(MBIST_FAIL), ALL_FAIL_FIRST)
    case.read(MBIST_CONTROL, expect=1)
    case.read(ERROR, expect=1)
    case.finish()
    return case


def fault_case(name, fault, expected):
    case = Case(name, "memory test with a %s fault in macro %d" % (fault.kind, fault.macro),
                fault=fault)
    case.power_up()
    status, fail = memory_test(case, expected=run_mbist(fault))
    if status & 0xFFF0 != 1 << (4 + fault.macro) or fail & 0x1FFFF != expected:
        raise ModelError("%s: first failure 0x%05x, the case is written for 0x%05x" % (name, fail, expected))
    case.finish()
    return case


def mbist_coupling():
    fault = COUPLING_FAULT
    return fault_case("mbist_coupling", fault,
                      FAIL_VALID | 4 << 12 | fault.address2 << 4 | fault.macro)


def mbist_bridge():
    fault = BRIDGE_FAULT
    return fault_case("mbist_bridge", fault,
                      FAIL_VALID | 1 << 15 | 1 << 12 | fault.address << 4 | fault.macro)


# Fault plusargs of each fault case, as design.json gives them to its run
FAULT_CASES = {"mbist_coupling": COUPLING_FAULT, "mbist_bridge": BRIDGE_FAULT}


CASES = [workload, gaps, corners, ring, reset_core, reset_ring, reset_min, lengths, bursts,
         recovery, offsets, mbist, mbist_reset, mbist_ring_reset, mbist_coupling, mbist_bridge]


def options(description):
    """--lanes and --out, shared by every case generator."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--lanes", type=int, default=LANES, help="LANES of the top under test")
    parser.add_argument("--out", help="case folder (default tests/cases, or tests/casesN at N lanes)")
    return parser


def settings(arguments):
    Case.lanes = arguments.lanes
    directory = arguments.out or case_directory(arguments.lanes)
    os.makedirs(directory, exist_ok=True)
    return directory


def main():
    directory = settings(options("Writes the testbench cases.").parse_args())
    for build in CASES:
        case = build()
        case.write_files(directory)
        print(case.summary())


if __name__ == "__main__":
    main()
