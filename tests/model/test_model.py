# ----------------------------------------------------------------
# test_model.py : unit and convergence checks of the model
# ----------------------------------------------------------------

import filecmp
import itertools
import math
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import bunburia_model as model
import bench_cases
import fifo_cases
import generate_cases
from bunburia_model import (BANK_SELECT, CONFIG_LOST, CONTROL, ERROR, ID, ID_VALUE, REF_REFUSED,
                            STATUS, Block, ModelError, reference_index, ring_address)
from channel import make_beats

QPSK = [(1, 1), (-1, 1), (1, -1), (-1, -1)]


# -- Number formats ----------------------------------------------

@pytest.mark.parametrize("value, expected", [
    (32, 0), (96, 2), (160, 2), (-32, 0), (-96, -2), (-160, -2),
    (31, 0), (33, 1), (-33, -1), (64, 1), (0, 0),
])
def test_round_half_even(value, expected):
    assert model.round_half_even(value, 6) == expected


def test_saturate_and_wrap():
    assert model.saturate(1 << 23, 24) == (1 << 23) - 1
    assert model.saturate(-(1 << 23) - 1, 24) == -(1 << 23)
    assert model.saturate(5, 24) == 5
    assert model.to_signed(0xFFFF, 16) == -1
    assert model.to_signed(0x8000, 16) == -32768
    assert model.to_signed(0x17FFF, 16) == 32767


def test_tables():
    assert model.SINE[0] == 0 and model.SINE[256] == 16384 and model.SINE[128] == 11585
    assert model.ARCTAN[0] == 1 << 17
    assert model.ARCTAN[13] == 20


# -- Joint estimator ---------------------------------------------

def test_singular_determinants():
    singular = 0
    for r00, r01, r10, r11 in itertools.product(QPSK, repeat=4):
        det = model.determinant(((r00, r01), (r10, r11)))
        assert all(component in (0, 2, -2, 4, -4) for component in det)
        if det == (0, 0):
            singular += 1
        else:
            assert det[0] ** 2 + det[1] ** 2 in (8, 16)
    assert singular == 64


def test_estimator_inverts_every_regular_pair():
    source = random.Random(1)
    for r00, r01, r10, r11 in itertools.product(QPSK, repeat=4):
        references = ((r00, r01), (r10, r11))
        det = model.determinant(references)
        if det == (0, 0):
            continue
        h0 = (source.randrange(-1000, 1000), source.randrange(-1000, 1000))
        h1 = (source.randrange(-1000, 1000), source.randrange(-1000, 1000))
        received = []
        for e in range(2):
            first = model.complex_multiply((16 * h0[0], 16 * h0[1]), references[0][e])
            second = model.complex_multiply((16 * h1[0], 16 * h1[1]), references[1][e])
            received.append((first[0] + second[0], first[1] + second[1]))
        assert model.estimate_pair(references, received, det) == [h0, h1]


def test_estimator_rounds_ties_to_even():
    references = (((1, 1), (1, 1)), ((1, 1), (1, -1)))
    det = model.determinant(references)
    assert det == (2, -2)
    # y0 = a gives M0 = 2a and M1 = -2aj, so a = 16 and 48 land on ties
    assert model.estimate_pair(references, ((16, 0), (0, 0)), det) == [(0, 0), (0, 0)]
    assert model.estimate_pair(references, ((48, 0), (0, 0)), det) == [(2, 0), (0, -2)]
    assert model.estimate_pair(references, ((80, 0), (0, 0)), det) == [(2, 0), (0, -2)]


def test_estimator_saturates_on_full_scale_inputs():
    seen = set()
    for r00, r01, r10, r11 in itertools.product(QPSK, repeat=4):
        references = ((r00, r01), (r10, r11))
        det = model.determinant(references)
        if det == (0, 0):
            continue
        for y in itertools.product((-32768, 32767), repeat=4):
            for estimate in model.estimate_pair(references, ((y[0], y[1]), (y[2], y[3])), det):
                assert -2048 <= estimate[0] <= 2047 and -2048 <= estimate[1] <= 2047
                seen.update(estimate)
    assert 2047 in seen and -2048 in seen


# -- Correlation, rotator and angle ------------------------------

def test_products_and_sums_saturate():
    assert model.correlate((-2048, -2048), (-2048, -2048)) == ((1 << 23) - 1, 0)
    assert model.correlate((2047, 0), (0, 2047)) == (0, -2047 * 2047)
    big = ((1 << 23) - 1, -(1 << 23))
    assert model.antenna_sum([big] * 4) == ((1 << 23) - 1, -(1 << 23))


def test_rotator_wraps():
    start, slope = model.phase_ramp(-(1 << 23), -(1 << 23), 65535, -512, 15)
    assert 0 <= start < 1 << 24 and 0 <= slope < 1 << 24
    assert slope == ((-(1 << 23) * 65535 * 15) >> 20) & 0xFFFFFF
    assert model.cosine_sine(0) == (16384, 0)
    assert model.cosine_sine((1 << 24) - 1) == (16384, 0)
    assert model.cosine_sine(1 << 22) == (0, 16384)
    assert model.cosine_sine(1 << 23) == (-16384, 0)
    assert model.rotate((1000, -2000), 0) == (1000, -2000)
    assert model.rotate((1000, 0), 1 << 22) == (0, -1000)


def test_zero_vector_angle():
    assert model.vector_angle(0, 0) == 0
    assert model.level((0, 0)) == 0


def angle_error(x, y):
    exact = math.atan2(y, x) / (2 * math.pi) * 65536
    difference = (model.vector_angle(x, y) - exact) % 65536
    return min(difference, 65536 - difference)


def test_angle_accuracy():
    source = random.Random(2)
    vectors = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, -1), (3, -1), (-5, 2),
               ((1 << 41) - 1, 0), (-(1 << 41), 1), (-(1 << 41), -1), (1 << 40, -(1 << 40))]
    for bits in (2, 8, 19, 20, 21, 30, 41):
        for count in range(400):
            vectors.append((source.randrange(-(1 << bits), 1 << bits),
                            source.randrange(-(1 << bits), 1 << bits)))
    for x, y in vectors:
        if (x, y) != (0, 0):
            assert angle_error(x, y) <= 2, (x, y)


def test_loop_filter_saturates():
    accumulator, word = model.loop_step((1 << 39) - 10, 32767, 65535, 65535)
    assert accumulator == (1 << 39) - 1
    assert word == (1 << 23) - 1
    accumulator, word = model.loop_step(-(1 << 39), -32768, 65535, 65535)
    assert (accumulator, word) == (-(1 << 39), -(1 << 23))
    assert model.loop_step(0, 100, 0x1000, 0x2000) == (100 * 0x2000, (100 * 0x3000) >> 16)


def test_evaluation_record_layout():
    record = model.Evaluation((1, -1), (2, -2), (3, -3), (4, -4), (5, 40))
    text = record.to_hex()
    assert len(text) == 48 and text[:4] == "0000"
    value = int(text, 16)
    assert value >> 152 & 0xFFFFFF == 1
    assert value >> 104 & 0xFFFFFF == 0xFFFFFF
    assert value >> 64 & 0xFFFF == 3
    assert value >> 40 & 0x3F == 5
    assert value >> 24 & 0xFFFF == 0xFFFD
    assert value & 0x3F == 40


# -- Block behaviour ---------------------------------------------

def configured_block(words=1):
    block = Block()
    block.ring_write(ring_address(ERROR), 0x3)
    for index, value in ((model.slot_distance(0), 17536),
                         (model.slot_freq_gain(0), 478 << 16 | 96),
                         (model.slot_time_gain(0), 65535 << 16 | 16383),
                         (model.slot_geometry(0), 8 << 28 | 1 << 16),
                         (CONTROL, 1)):
        block.ring_write(ring_address(index), value, retry=True)
    # cell 0 alternates 1+j and 1-j and cell 1 stays at 1+j, so no pair is singular
    for cell, value in enumerate((0x88888888, 0)):
        for word in range(words):
            block.ring_write(ring_address(reference_index(cell, 1, word)), value, retry=True)
    block.ring_write(ring_address(BANK_SELECT), 3, retry=True)
    block.settle()
    return block


def flat_symbol(beats, value=(4000, 1000), slot=0):
    return make_beats(slot, beats, lambda antenna, element: complex(*value) / 32768)


def test_power_up_and_register_map():
    block = Block()
    assert block.ring_read(ring_address(ID)) == (1, ID_VALUE)
    assert block.ring_read(ring_address(ERROR)) == (1, CONFIG_LOST)
    assert block.ring_read(ring_address(STATUS), poll=True) == (1, 0x10)
    block.ring_write(ring_address(model.slot_geometry(2)), 0xFFFFFFFF, retry=True)
    assert block.ring_read(ring_address(model.slot_geometry(2))) == (1, 0xF3FF03FF)
    assert block.ring_read(ring_address(0x006)) == (0, None)
    assert block.ring_read(ring_address(reference_index(0, 1, 0))) == (0, None)
    assert block.ring_read(ring_address(ID, node=0xA)) == (0, None)
    assert block.ring_write(ring_address(reference_index(0, 0, 3)), 1) == 0
    assert block.error == CONFIG_LOST | REF_REFUSED
    assert block.ring_write(ring_address(ERROR), 0x3) == 1
    assert block.error == 0


def test_bank_swap_at_first_beat():
    block = configured_block()
    assert block.core.status() == 0x1A
    block.beat(flat_symbol(1)[0])
    assert block.core.status() == 0x15
    with pytest.raises(ModelError):
        block.ring_write(ring_address(reference_index(0, 0, 0)), 0)
    block.settle()
    assert block.ring_write(ring_address(reference_index(0, 1, 0)), 0) == 0
    assert block.ring_write(ring_address(reference_index(0, 0, 0)), 0) == 1


def test_framing_and_qualification():
    block = configured_block(words=64)
    core = block.core
    frame = flat_symbol(8)
    for beat in frame[:3]:
        block.beat(beat)
    for beat in frame:
        block.beat(beat)
    assert core.malformed == 1 and core.previous_count == 8

    for beat in frame[1:4]:
        block.beat(beat)
    assert core.malformed == 2 and core.previous_count == 8

    record = None
    for beat in frame:
        record = block.beat(beat)
    assert record.level != (0, 0)

    for beat in flat_symbol(520):
        assert block.beat(beat) is None
    assert core.malformed == 3 and core.previous_count == 0


def test_first_of_burst_writes_history_only():
    block = configured_block(words=65)
    block.ring_write(ring_address(model.slot_distance(1)), 1 << 31, retry=True)
    block.ring_write(ring_address(model.slot_geometry(1)), 8 << 28, retry=True)
    block.settle()
    assert block.beat(flat_symbol(1, slot=1)[0]) is None
    assert block.core.previous_count == 1
    record = block.beat(flat_symbol(1)[0])
    assert record.level != (0, 0)


def test_core_reset_replays_ring_copy():
    block = configured_block()
    block.beat(flat_symbol(1)[0])
    block.reset_core()
    assert block.ring_write(ring_address(CONTROL), 1) == 0
    assert block.ring_read(ring_address(CONTROL)) == (1, 1)
    assert block.ring_read(ring_address(STATUS), poll=True) == (1, 0x15)
    assert block.core.previous_count == 0 and block.error == 0


def test_ring_reset_reloads_core_copy():
    block = configured_block()
    block.ring_write(ring_address(model.slot_freq_gain(0)), 0x12345678, retry=True)
    block.reset_ring()
    with pytest.raises(ModelError):
        block.ring_read(ring_address(model.slot_freq_gain(0)), poll=True)
    block.ring_write(ring_address(model.slot_freq_gain(0)), 0x12345678, retry=True)
    assert block.ring_read(ring_address(model.slot_freq_gain(0)), poll=True) == (1, 0x12345678)
    assert block.ring_read(ring_address(BANK_SELECT)) == (1, 3)


@pytest.mark.parametrize("order", ["core first", "ring first", "together"])
def test_both_copies_lost(order):
    block = configured_block()
    if order == "core first":
        block.reset_core()
        block.reset_ring()
    elif order == "ring first":
        block.reset_ring()
        block.reset_core()
    else:
        block.reset_both()
    assert block.error == CONFIG_LOST
    assert block.ring_read(ring_address(STATUS), poll=True) == (1, 0x10)
    assert block.ring_read(ring_address(CONTROL)) == (1, 0)
    with pytest.raises(ModelError):
        block.beat(flat_symbol(1)[0])


def test_reset_after_last_beat_loses_evaluation():
    block = configured_block()
    for beat in flat_symbol(4):
        block.beat(beat)
    assert len(block.records) == 1
    block.reset_core()
    assert block.records == []


# -- Convergence -------------------------------------------------

def test_bursts_converge_to_doppler():
    case = generate_cases.bursts(count=10)
    for record in case.block.records[-6:]:
        assert abs(record.freq[0] - 221) <= 1
        assert abs(record.freq[1] + 221) <= 1


def test_carrier_offset_removes_frequency_bias():
    right = generate_cases.offsets(count=90)
    for record in right.block.records[-12:]:
        assert abs(record.freq[0]) <= 1 and abs(record.freq[1]) <= 1

    wrong = generate_cases.offsets(count=90, register_offset=0)
    for record in wrong.block.records[-12:]:
        assert record.freq[0] <= -4 and record.freq[1] <= -4


def test_timing_loop_holds_without_upper_half():
    case = generate_cases.offsets(count=28)
    pattern = (0, 0, 1, 1, 0, 2, 0, 1, 2, 0, 0, 1, 0, 0)
    records = case.block.records
    for number, record in enumerate(records):
        if pattern[number % len(pattern)] == 2 and number > 0:
            assert record.time_error == (0, 0)
            assert record.time == records[number - 1].time
            assert record.freq_error != (0, 0)


# -- Generated files ---------------------------------------------

def test_cases_are_current(tmp_path):
    for build in generate_cases.CASES + bench_cases.CASES + fifo_cases.CASES:
        case = build()
        case.write_files(str(tmp_path))
        for suffix in (".cmd.hex", ".exp.hex"):
            name = case.name + suffix
            assert filecmp.cmp(str(tmp_path / name),
                               os.path.join(generate_cases.CASE_DIR, name), shallow=False), name
