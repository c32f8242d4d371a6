# ----------------------------------------------------------------
# test_model.py : unit and convergence checks of the model
# ----------------------------------------------------------------

import filecmp
import itertools
import json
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
from bunburia_model import (BANK_SELECT, BUSY, CONFIG_LOST, CONTROL, DONE, ERROR, EXPECT_FAIL,
                            FAIL_VALID, ID, ID_VALUE, MBIST_CONTROL, MBIST_CYCLES, MBIST_FAIL,
                            MBIST_STATUS, PASS, REF_REFUSED, REFUSED, START, STATUS, Block, Fault,
                            ModelError, reference_index, ring_address, run_mbist)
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
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, 0)
    assert block.ring_read(ring_address(MBIST_STATUS), poll=True) == (1, 0)
    assert block.ring_read(ring_address(MBIST_FAIL), poll=True) == (1, 0)
    assert block.ring_read(ring_address(0x00D)) == (0, None)
    assert block.ring_read(ring_address(reference_index(0, 1, 0))) == (0, None)
    assert block.ring_read(ring_address(ID, node=0xA)) == (0, None)
    assert block.ring_write(ring_address(reference_index(0, 0, 3)), 1) == 0
    assert block.error == CONFIG_LOST | REF_REFUSED
    assert block.ring_write(ring_address(ERROR), 0x3) == 1
    assert block.error == 0


def test_status_carries_the_lanes_beyond_two():
    for lanes in range(2, 9):
        block = Block(lanes=lanes)
        assert block.ring_read(ring_address(STATUS), poll=True) == (1, 0x10 | (lanes - 2) << 8)
        block.reset_both()
        assert block.core.status() == (lanes - 2) << 8
    for lanes in (1, 9):
        with pytest.raises(ModelError):
            Block(lanes=lanes)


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


# -- March simulator ---------------------------------------------

def failing_reads(fault=None, **options):
    return [(background, element, address, failing)
            for background, element, address, failing in model.march_reads(fault, **options)
            if failing]


def first_failure(macro, address, element, background=0):
    return FAIL_VALID | background << 15 | element << 12 | address << 4 | macro


def test_fault_free_test_passes():
    assert model.MBIST_OPERATIONS == 2 * 10 * 256
    assert MBIST_CYCLES == model.MBIST_OPERATIONS + 6
    assert run_mbist() == (0x14060006, 0)
    assert run_mbist()[0] >> 16 == MBIST_CYCLES


def test_expect_fail_fails_every_macro():
    assert run_mbist(expect_fail=True) == (0x1406FFF2, 0x00011000)
    reads = list(model.march_reads(expect_fail=True))
    assert len(reads) == 2 * 5 * 256
    assert all(failing == 0xFFF for background, element, address, failing in reads)


def test_background_words():
    assert model.background_word(model.CHECKERBOARD, 0, 64) == 0xAAAAAAAAAAAAAAAA
    assert model.background_word(model.CHECKERBOARD, 1, 64) == 0x5555555555555555
    assert model.background_word(model.CHECKERBOARD, 200, 32) == 0xAAAAAAAA
    assert model.background_word(model.CHECKERBOARD, 255, 32) == 0x55555555
    assert model.background_word(model.SOLID, 7, 64) == 0


# First failures worked out by hand from the element table, one history
# and one reference macro for each kind
@pytest.mark.parametrize("fault, expected", [
    (Fault("stuck0", 0, 17, 3), first_failure(0, 17, 2)),
    (Fault("stuck0", 9, 250, 31), first_failure(9, 250, 2)),
    (Fault("stuck1", 7, 0, 63), first_failure(7, 0, 1)),
    (Fault("stuck1", 11, 128, 0), first_failure(11, 128, 1)),
    (Fault("rise", 3, 99, 40), first_failure(3, 99, 2)),
    (Fault("rise", 8, 1, 1), first_failure(8, 1, 2)),
    (Fault("fall", 1, 200, 12), first_failure(1, 200, 3)),
    (Fault("fall", 10, 5, 16), first_failure(10, 5, 3)),
    (Fault("alias", 4, 10, 0, address2=20), first_failure(4, 20, 1)),
    (Fault("alias", 9, 30, 0, address2=3), first_failure(9, 30, 1)),
    (Fault("coupling", 6, 40, 58, address2=41, bit2=60), first_failure(6, 41, 4)),
    (Fault("coupling", 11, 2, 7, address2=255, bit2=31), first_failure(11, 255, 4)),
    (Fault("bridge", 2, 77, 29, bit2=30), first_failure(2, 77, 1, background=1)),
    (Fault("bridge", 10, 66, 14, bit2=15), first_failure(10, 66, 1, background=1)),
])
def test_each_fault_kind_is_found(fault, expected):
    status, fail = run_mbist(fault)
    assert status == MBIST_CYCLES << 16 | 1 << (4 + fault.macro) | DONE
    assert fail == expected
    assert run_mbist(fault._asdict()) == (status, fail)


def test_fall_fault_depends_on_the_bit_before_the_test():
    fault = Fault("fall", 1, 200, 12)
    contents = [[0] * 256 for macro in range(model.MACROS)]
    contents[1][200] = 1 << 12
    assert run_mbist(fault, contents=contents)[1] == first_failure(1, 200, 1)


def test_first_failure_is_the_earliest_read():
    # a stuck-at 1 at address 255 is read in element 1 before any rise
    # fault of address 0 is, and the lower macro wins on the same read
    assert run_mbist(Fault("stuck1", 7, 255, 0))[1] == first_failure(7, 255, 1)
    assert run_mbist(expect_fail=True)[1] & 0xF == 0


def test_coupling_fault_needs_a_descending_element():
    fault = generate_cases.COUPLING_FAULT
    assert fault.address < fault.address2
    reads = failing_reads(fault)
    assert reads and all(model.MARCH_C_MINUS[element][0] for background, element, address, failing in reads)
    assert run_mbist(fault)[1] == first_failure(fault.macro, fault.address2, 4)
    ascending = tuple((False, operations) for order, operations in model.MARCH_C_MINUS)
    assert failing_reads(fault, elements=ascending) == []


def test_bridge_needs_the_checkerboard():
    fault = generate_cases.BRIDGE_FAULT
    assert abs(fault.bit - fault.bit2) == 1
    assert failing_reads(fault, backgrounds=(model.SOLID,)) == []
    assert run_mbist(fault)[1] == first_failure(fault.macro, fault.address, 1, background=1)


@pytest.mark.parametrize("name", sorted(generate_cases.FAULT_CASES))
def test_bench_faults_sit_where_the_function_never_looks(name):
    fault = generate_cases.FAULT_CASES[name]
    assert fault.macro < model.HISTORY_MACROS
    unused = set(range(25, 32)) | set(range(57, 64))
    assert {fault.bit, fault.bit2} <= unused

    # gate runs fill the macros with random words or ones before the test
    source = random.Random(3)
    expected = run_mbist(fault)
    for fill in ((1 << 64) - 1, None):
        contents = [[fill if fill is not None else source.getrandbits(64) for word in range(256)]
                    for macro in range(model.MACROS)]
        contents = [[word & ((1 << model.macro_width(macro)) - 1) for word in words]
                    for macro, words in enumerate(contents)]
        assert run_mbist(fault, contents=contents) == expected


def test_fault_plusargs():
    for fault in generate_cases.FAULT_CASES.values():
        assert model.parse_fault(fault.plusargs()) == fault
    assert model.parse_fault("+test=ring") is None
    for bad in (dict(kind="open"), dict(macro=12), dict(bit=32, macro=8), dict(kind="bridge", bit2=3)):
        settings = dict(kind="stuck0", macro=0, address=0, bit=3)
        settings.update(bad)
        with pytest.raises(ValueError):
            Fault(**settings)


# -- Memory test registers ---------------------------------------

def stopped_block():
    """A configured block on bank 1, with ENABLE 0 and the stream idle."""
    block = configured_block(words=64)
    block.beat(flat_symbol(1)[0])
    block.ring_write(ring_address(CONTROL), 0, retry=True)
    block.settle()
    block.drain()
    return block


def poll(block, index):
    return block.ring_read(ring_address(index), poll=True)[1]


def test_start_needs_enable_zero_in_the_ring():
    block = configured_block()
    assert block.ring_write(ring_address(MBIST_CONTROL), START) == 0
    block = stopped_block()
    assert block.ring_write(ring_address(CONTROL), 1) == 1
    assert block.ring_write(ring_address(MBIST_CONTROL), START) == 0
    with pytest.raises(ModelError):
        block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    assert poll(block, MBIST_STATUS) == 0


def test_start_writes_race_transfers_and_reference_words():
    block = stopped_block()
    block.ring_write(ring_address(model.slot_freq_gain(1)), 5)
    with pytest.raises(ModelError):
        block.ring_write(ring_address(MBIST_CONTROL), START)
    block = stopped_block()
    block.ring_write(ring_address(reference_index(0, 0, 0)), 5)
    with pytest.raises(ModelError):
        block.ring_write(ring_address(MBIST_CONTROL), START)


def test_test_overwrites_memories_and_forgets_the_length():
    block = stopped_block()
    for beat in flat_symbol(4):
        with pytest.raises(ModelError):
            block.beat(beat)
    block = configured_block(words=64)
    for beat in flat_symbol(4):
        block.beat(beat)
    assert block.core.previous_count == 4
    block.ring_write(ring_address(CONTROL), 0, retry=True)
    with pytest.raises(ModelError):
        block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    block.drain()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    block.finish_transfers()
    assert block.core.mbist_status == BUSY and block.core.previous_count == 0
    assert poll(block, MBIST_STATUS) == 0x14060006
    assert poll(block, MBIST_FAIL) == 0

    # the active bank holds test data, and so does the history
    block.ring_write(ring_address(CONTROL), 1, retry=True)
    block.settle()
    with pytest.raises(ModelError):
        block.beat(flat_symbol(1)[0])
    core = block.core
    core.symbol = None
    core.previous_count = 4
    core.banks = configured_block(words=64).core.banks
    with pytest.raises(ModelError):
        block.beat(flat_symbol(1)[0])


def test_first_symbol_after_a_test_correlates_nothing():
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    poll(block, MBIST_STATUS)
    assert block.core.active == [1, 1]
    for word in range(64):
        for cell, value in enumerate((0x88888888, 0)):
            block.ring_write(ring_address(reference_index(cell, 0, word)), value, retry=True)
    block.ring_write(ring_address(BANK_SELECT), 0, retry=True)
    block.ring_write(ring_address(CONTROL), 1, retry=True)
    block.settle()
    records = [record for record in (block.beat(beat) for number in range(2) for beat in flat_symbol(8))
               if record]
    assert block.core.active == [0, 0]
    assert records[0].level == (0, 0) and records[0].freq_error == (0, 0)
    assert records[1].level != (0, 0)


def test_core_refuses_start_in_an_open_symbol():
    plain = configured_block(words=64)
    block = configured_block(words=64)
    frame = flat_symbol(8)
    plain.beat(frame[0])
    block.beat(frame[0])
    block.ring_write(ring_address(CONTROL), 0, retry=True)
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    assert poll(block, MBIST_STATUS) == REFUSED
    assert poll(block, MBIST_FAIL) == 0
    block.ring_write(ring_address(CONTROL), 1, retry=True)
    block.settle()
    for beat in frame[1:]:
        plain.beat(beat)
        block.beat(beat)
    assert block.records == plain.records and len(block.records) == 1
    assert block.core.banks == plain.core.banks


def test_refused_start_changes_nothing_else():
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    assert poll(block, MBIST_STATUS) == 0x14060006
    block.ring_write(ring_address(CONTROL), 1, retry=True)
    block.settle()
    block.core.config[CONTROL] = 1
    block.ring.update({CONTROL: 0})
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    assert poll(block, MBIST_STATUS) == 0x14060006 | REFUSED
    assert poll(block, MBIST_FAIL) == 0


def test_accesses_during_a_test():
    block = stopped_block()
    gain = model.slot_freq_gain(0)
    old_gain = block.core.config[gain]
    assert block.ring_write(ring_address(MBIST_CONTROL), START | EXPECT_FAIL) == 1
    assert block.ring_write(ring_address(CONTROL), 1) == 0
    assert block.ring_write(ring_address(BANK_SELECT), 0) == 0
    assert block.ring_write(ring_address(MBIST_CONTROL), 0) == 0
    assert block.ring_write(ring_address(reference_index(0, 0, 0)), 1) == 0
    assert block.ring_write(ring_address(reference_index(0, 1, 0)), 1) == 0
    assert block.error == 0
    assert block.ring_write(ring_address(gain), 0x00010001, retry=True) == 1
    assert block.ring_write(ring_address(model.slot_time_gain(0)), 0) == 0
    assert block.ring_read(ring_address(gain)) == (1, 0x00010001)
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, EXPECT_FAIL)
    assert block.core.config[gain] == old_gain
    with pytest.raises(ModelError):
        block.settle()

    assert poll(block, MBIST_STATUS) == 0x1406FFF2
    assert block.core.config[gain] == 0x00010001
    assert poll(block, MBIST_FAIL) == 0x00011000
    assert block.ring_write(ring_address(CONTROL), 1) == 1


def test_guarded_write_after_the_test_may_end():
    block = stopped_block()
    assert block.ring_write(ring_address(MBIST_CONTROL), START) == 1
    block.elapse(model.TEST_RING_CYCLES, model.TEST_RING_CYCLES + 1)
    with pytest.raises(ModelError):
        block.ring_write(ring_address(CONTROL), 1)

    # a retried write waits for the test and its mark
    assert block.ring_write(ring_address(CONTROL), 1, retry=True) == 1
    assert block.core.mbist_status == 0x14060006 and block.mark is None


def test_poll_cannot_end_on_the_view_before_the_start():
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    poll(block, MBIST_STATUS)
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    with pytest.raises(ModelError):
        poll(block, MBIST_STATUS)

    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    poll(block, MBIST_STATUS)
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    block.elapse(model.SNAPSHOT_RING_CYCLES, model.SNAPSHOT_RING_CYCLES + 1)
    assert poll(block, MBIST_STATUS) == 0x14060006


def test_core_reset_stops_the_test():
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    block.elapse(100, 101)
    assert block.test_marked()
    block.reset_core()
    assert block.ring_write(ring_address(CONTROL), 1) == 0
    assert poll(block, MBIST_STATUS) == 0
    assert poll(block, MBIST_FAIL) == 0
    assert block.ring_write(ring_address(CONTROL), 1) == 1
    block.settle()
    with pytest.raises(ModelError):
        block.beat(flat_symbol(1)[0])


def test_ring_reset_clears_expect_fail():
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), EXPECT_FAIL, retry=True)
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, EXPECT_FAIL)
    block.ring_write(ring_address(MBIST_CONTROL), START | EXPECT_FAIL, retry=True)
    assert poll(block, MBIST_STATUS) == 0x1406FFF2
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, EXPECT_FAIL)
    block.reset_ring()
    with pytest.raises(ModelError):
        block.ring_read(ring_address(MBIST_CONTROL))
    assert poll(block, MBIST_CONTROL) == 0
    assert poll(block, MBIST_STATUS) == 0x1406FFF2
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    assert poll(block, MBIST_STATUS) == 0x14060006


def test_ring_reset_during_a_test_keeps_the_mark():
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START, retry=True)
    block.finish_transfers()
    block.reset_ring()
    assert block.mark == "set"
    assert poll(block, MBIST_STATUS) == 0x14060006
    assert block.ring_write(ring_address(CONTROL), 1) == 1

    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START)
    with pytest.raises(ModelError):
        block.reset_ring()


def ring_reset_in_a_test(expect_fail=0):
    block = stopped_block()
    block.ring_write(ring_address(MBIST_CONTROL), START | expect_fail, retry=True)
    block.elapse(100, 101)
    assert block.test_marked()
    block.reset_ring()
    return block


def test_ring_reset_during_a_test_reloads_and_refuses():
    block = ring_reset_in_a_test()
    gain = model.slot_freq_gain(0)
    old_gain = block.core.config[gain]
    assert poll(block, CONTROL) == 0
    assert block.core.testing and block.mark == "set"
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, 0)
    assert block.ring_read(ring_address(BANK_SELECT)) == (1, 3)
    for index, data in ((CONTROL, 1), (BANK_SELECT, 0), (MBIST_CONTROL, START),
                        (reference_index(0, 0, 0), 1), (reference_index(0, 1, 0), 1)):
        assert block.ring_write(ring_address(index), data) == 0
    assert block.error == 0

    # a slot write is taken, and its transfer waits for the test
    assert block.ring_write(ring_address(gain), 0x00020002, retry=True) == 1
    assert block.core.testing and block.core.config[gain] == old_gain
    assert block.ring_write(ring_address(model.slot_time_gain(0)), 0) == 0
    assert block.ring_read(ring_address(gain)) == (1, 0x00020002)

    assert poll(block, MBIST_STATUS) == 0x14060006
    assert block.core.config[gain] == 0x00020002
    assert poll(block, MBIST_FAIL) == 0
    assert block.ring_write(ring_address(CONTROL), 1) == 1


def test_slot_retry_waits_for_the_reload_in_a_test():
    block = ring_reset_in_a_test()
    gain = model.slot_freq_gain(0)
    before = block.since_start[1]
    assert block.ring_write(ring_address(gain), 7, retry=True) == 1
    assert block.core.testing and block.ring_valid and block.transfers == [gain]
    assert block.since_start[1] >= before + model.CHANNEL_RING_CYCLES + model.SNAPSHOT_RING_CYCLES
    assert block.ring_read(ring_address(CONTROL)) == (1, 0)


def test_ring_reset_keeps_the_expect_fail_of_the_running_test():
    block = ring_reset_in_a_test(EXPECT_FAIL)
    assert poll(block, CONTROL) == 0
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, 0)
    assert poll(block, MBIST_STATUS) == 0x1406FFF2
    assert poll(block, MBIST_FAIL) == 0x00011000
    assert block.ring_read(ring_address(MBIST_CONTROL)) == (1, 0)


def test_accesses_after_a_ring_reset_may_meet_the_end_of_the_test():
    block = ring_reset_in_a_test()
    before = block.since_start[1]
    poll(block, CONTROL)
    assert block.since_start[1] > before
    block.elapse(model.MARK_RING_CYCLES, model.MARK_RING_CYCLES + 1)
    for index in (CONTROL, reference_index(0, 0, 0)):
        with pytest.raises(ModelError):
            block.ring_write(ring_address(index), 1)
    assert poll(block, MBIST_STATUS) == 0x14060006


# -- Bench plan --------------------------------------------------

MBIST_CASES = ("mbist", "mbist_refused", "mbist_reset", "mbist_ring_reset", "mbist_coupling",
               "mbist_bridge")


def plan_problems(plusargs, case_directory=generate_cases.CASE_DIR):
    """Ways in which the bench runs break the rules for memory test cases."""
    problems = []
    if len(plusargs) != 12:
        problems.append("%d runs, not 12" % len(plusargs))
    runs = {}
    for entry in plusargs:
        words = entry.split()
        names = words[0][len("+test="):].split(",") if words[0].startswith("+test=") else []
        fault_text = " ".join(word for word in words if word.startswith("+fault_"))
        for name in names:
            runs.setdefault(name, []).append((names, fault_text))
            if not os.path.exists(os.path.join(case_directory, name + ".cmd.hex")):
                problems.append("no case file for %s" % name)
        faulty = [name for name in names if name in generate_cases.FAULT_CASES]
        if len([name for name in names if name in MBIST_CASES]) > 1:
            problems.append("%r plays more than one memory test case" % entry)
        if "workload" in names and len(names) > 1:
            problems.append("the workload run carries %s" % names)
        if fault_text and len(faulty) != 1:
            problems.append("%r carries a fault but not one fault case" % entry)
        if fault_text and any(name in MBIST_CASES and name not in faulty for name in names):
            problems.append("%r plays a fault-free memory test with a fault" % entry)
        for name in faulty:
            if fault_text != generate_cases.FAULT_CASES[name].plusargs():
                problems.append("%r does not carry the fault of %s" % (entry, name))
    for name in MBIST_CASES:
        if len(runs.get(name, ())) != 1:
            problems.append("%s is played by %d runs" % (name, len(runs.get(name, ()))))
    return problems


def test_bench_plan():
    with open(os.path.join(ROOT, "design.json")) as stream:
        plusargs = json.load(stream)["bench"]["plusargs"]
    assert plan_problems(plusargs) == []

    # the derivative plays the same runs from its own cases
    with open(os.path.join(ROOT, "design_ftl8.json")) as stream:
        bench = json.load(stream)["bench"]
    assert bench["plusargs"] == plusargs
    assert bench["data"] == ["tests/cases8"]
    assert plan_problems(plusargs, generate_cases.case_directory(8)) == []
    assert len(plan_problems(plusargs, os.path.join(ROOT, "tests", "model"))) > 0

    moved = [entry.replace(",mbist_reset", "") for entry in plusargs]
    moved[0] += ",mbist_reset"
    assert len(plan_problems(moved)) == 1
    bit = generate_cases.COUPLING_FAULT.bit
    shifted = [entry.replace("+fault_bit=%d " % bit, "+fault_bit=%d " % (bit - 1)) for entry in plusargs]
    assert len(plan_problems(shifted)) == 1
    assert len(plan_problems(plusargs + ["+test=ring"])) == 1
    assert len(plan_problems([entry.replace("recovery", "recovery,mbist_coupling") for entry in plusargs])) == 2
    doubled = [entry.replace(",mbist_ring_reset", "") for entry in plusargs]
    doubled = [entry + ",mbist_ring_reset" if entry == "+test=ring,mbist" else entry for entry in doubled]
    assert len(plan_problems(doubled)) == 1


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

@pytest.mark.parametrize("lanes", [2, 8])
def test_cases_are_current(tmp_path, monkeypatch, lanes):
    monkeypatch.setattr(generate_cases.Case, "lanes", lanes)
    directory = generate_cases.case_directory(lanes)
    names = set()
    for build in generate_cases.CASES + bench_cases.CASES + fifo_cases.CASES:
        case = build()
        case.write_files(str(tmp_path))
        for suffix in (".cmd.hex", ".exp.hex"):
            name = case.name + suffix
            names.add(name)
            assert filecmp.cmp(str(tmp_path / name), os.path.join(directory, name), shallow=False), name
    assert names == {name for name in os.listdir(directory) if name.endswith(".hex")}


def test_derivative_cases_differ_in_status_alone():
    """The eight-lane cases are the block's but for the lane field of STATUS
    and the order case's race timing."""
    status_poll = "0a%04x" % ring_address(STATUS)
    for name in sorted(os.listdir(generate_cases.case_directory(8))):
        if not name.endswith(".hex") or name.startswith("order."):
            continue
        with open(os.path.join(generate_cases.CASE_DIR, name)) as stream:
            block_lines = stream.read().splitlines()
        with open(os.path.join(generate_cases.case_directory(8), name)) as stream:
            lanes_lines = stream.read().splitlines()
        assert len(block_lines) == len(lanes_lines), name
        for block_line, lanes_line in zip(block_lines[2:], lanes_lines[2:]):
            if block_line.startswith(status_poll):
                assert int(lanes_line[6:14], 16) == int(block_line[6:14], 16) | 6 << 8, name
            else:
                assert lanes_line == block_line, name
