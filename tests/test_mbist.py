import random
import re
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import c2c_mbist as mbist
import make_cases

OPERATIONS = mbist.operations()
SOLID_HALF = [operation for operation in OPERATIONS if operation.element <= 5]


def first_failure(fault, start_value=0, start=None, sequence=OPERATIONS):
    words = [0] * mbist.WORDS if start is None else list(start)
    address, _, bit = make_cases.fault_fields(fault)
    words[address] = words[address] & ~(1 << bit) | start_value << bit
    return mbist.first_failure(mbist.Macro(fault, words), sequence)


def old_checkerboard(address):
    return mbist.EVEN_BITS if address & 1 else mbist.ODD_BITS


def opposite_neighbours(array, axis):
    return bool(np.all(np.diff(array.astype(np.int8), axis=axis) != 0))


# physical map
def test_map_places_every_cell_once():
    places = {mbist.cell_place(address, bit) for address in range(mbist.WORDS) for bit in range(mbist.BITS)}
    assert places == {(row, column) for row in range(mbist.ROWS) for column in range(mbist.COLUMNS)}
    for address in range(mbist.WORDS):
        for bit in range(mbist.BITS):
            assert mbist.cell_at(*mbist.cell_place(address, bit)) == (address, bit)


def test_map_follows_scrambling():
    assert mbist.cell_place(0, 0) == (255, 1)
    assert mbist.cell_place(1, 0) == (255, 0)
    assert mbist.cell_place(0, 31) == (255, 63)
    assert mbist.cell_place(0, 32) == (255, 64)
    assert mbist.cell_place(1, 32) == (255, 65)
    assert mbist.cell_place(511, 63) == (0, 127)
    assert mbist.cell_place(0x1FE, 10) == (0, 21)


def test_neighbours_in_column_are_two_addresses_apart():
    for address in range(2, mbist.WORDS - 2):
        for bit in (0, 31, 32, 63):
            row, column = mbist.cell_place(address, bit)
            assert mbist.cell_at(row - 1, column) == (address + 2, bit)
            assert mbist.cell_at(row + 1, column) == (address - 2, bit)
            assert mbist.cell_place(address ^ 1, bit)[0] == row
            assert abs(mbist.cell_place(address ^ 1, bit)[1] - column) == 1


# backgrounds
def test_checkerboard_opposes_every_neighbour():
    array = mbist.physical_array(mbist.checkerboard)
    assert opposite_neighbours(array, axis=0)
    assert opposite_neighbours(array, axis=1)


def test_old_checkerboard_fails_in_column():
    array = mbist.physical_array(old_checkerboard)
    assert not opposite_neighbours(array, axis=0)


def test_checkerboard_words():
    assert mbist.checkerboard(0) == 0xFFFF_FFFF_0000_0000
    assert mbist.checkerboard(1) == 0x0000_0000_FFFF_FFFF
    assert mbist.checkerboard(2) == 0x0000_0000_FFFF_FFFF
    assert mbist.checkerboard(3) == 0xFFFF_FFFF_0000_0000
    assert all(mbist.solid(address) == 0 for address in range(mbist.WORDS))


# sequence
def test_operation_count_and_split():
    assert len(OPERATIONS) == mbist.OPERATIONS == 12288
    assert [operation.index for operation in OPERATIONS] == list(range(12288))
    counts = np.zeros((13, mbist.WORDS), dtype=int)
    for operation in OPERATIONS:
        counts[operation.element, operation.address] += 1
    assert np.all(counts[0:6].sum(axis=0) == 10)
    assert np.all(counts[6:12].sum(axis=0) == 10)
    assert np.all(counts[12] == 4)
    assert counts[0:12].sum() == 10240 and counts[12].sum() == 2048


def test_elements_follow_march_c_minus():
    steps = {0: "w0", 1: "r0 w1", 2: "r1 w0", 3: "r0 w1", 4: "r1 w0", 5: "r0"}
    for element in range(13):
        chosen = [operation for operation in OPERATIONS if operation.element == element]
        background = mbist.solid if element < 6 else mbist.checkerboard
        per_address = 4 if element == 12 else len(steps[element % 6].split())
        addresses = [operation.address for operation in chosen[::per_address]]
        expected_order = range(mbist.WORDS - 1, -1, -1) if element % 6 in (3, 4) and element != 12 else range(mbist.WORDS)
        assert addresses == list(expected_order), element
        assert [operation.address for operation in chosen] == [a for a in addresses for _ in range(per_address)]
        if element == 12:
            continue
        for operation, step in zip(chosen, steps[element % 6].split() * mbist.WORDS):
            value = background(operation.address) ^ (mbist.ALL_BITS if step[1] == "1" else 0)
            if step[0] == "w":
                assert (operation.kind, operation.data, operation.mask, operation.expected) == (mbist.WRITE, value, mbist.ALL_BITS, None)
            else:
                assert (operation.kind, operation.data, operation.mask, operation.expected) == (mbist.READ, None, None, value)


def test_mask_element():
    chosen = [operation for operation in OPERATIONS if operation.element == 12]
    for first in range(0, len(chosen), 4):
        address = chosen[first].address
        word = mbist.checkerboard(address)
        expected = word ^ mbist.EVEN_BITS
        assert [tuple(operation[3:]) for operation in chosen[first:first + 4]] == [
            (mbist.WRITE, word ^ mbist.ALL_BITS, mbist.EVEN_BITS, None),
            (mbist.READ, None, None, expected),
            (mbist.WRITE, word, mbist.ODD_BITS, None),
            (mbist.READ, None, None, expected),
        ]


# run timing
def test_run_timing():
    assert OPERATIONS[0].edge == 6 and OPERATIONS[-1].edge == 12293
    assert mbist.RUN_CYCLES == 12298
    assert round(mbist.RUN_CYCLES / 117.5, 1) == 104.7
    assert round(mbist.RUN_CYCLES * 7.5 / 1000, 1) == 92.2
    assert "12,298 ``clk`` cycles (104.7 µs at 117.5 MHz, 92.2 µs at 133.3 MHz)" in (ROOT / "doc" / "interface.rst").read_text()

    enables = [mbist.bist_enables(edge) for edge in range(mbist.RUN_CYCLES + 3)]
    assert [edge for edge, (_, memory) in enumerate(enables) if memory] == [operation.edge for operation in OPERATIONS]
    changes = [edge for edge in range(1, len(enables)) if enables[edge][0] != enables[edge - 1][0]]
    assert changes == [4, 12296]
    for change in changes:
        assert not any(enables[edge][1] for edge in range(change - 2, change + 2))

    last_read = max(operation.edge for operation in OPERATIONS if operation.kind == mbist.READ)
    assert last_read + mbist.RESULT_LATENCY < mbist.RUN_CYCLES


# fault-free runs
def test_fault_free_run():
    result = mbist.run()
    assert (result.mbist, result.mbist_fail) == (0x0000000A, 0)


def test_fault_free_from_any_start():
    generator = random.Random(3)
    start = [generator.getrandbits(64) for _ in range(mbist.WORDS)]
    assert mbist.first_failure(mbist.Macro(None, start), OPERATIONS) is None


# fault classes
HAND_WORKED = [
    (mbist.StuckAt(6, 3, 1), 1, (1, 6, 3)),
    (mbist.StuckAt(499, 45, 0), 0, (2, 499, 45)),
    (mbist.Transition(299, 17, rising=True), 0, (2, 299, 17)),
    (mbist.Transition(299, 17, rising=True), 1, (2, 299, 17)),
    (mbist.Transition(164, 58, rising=False), 1, (1, 164, 58)),
    (mbist.Transition(164, 58, rising=False), 0, (3, 164, 58)),
    (mbist.AddressFault(reaching=466, reached=197), 0, (1, 466, 0)),
    (mbist.AddressFault(reaching=197, reached=466), 0, (1, 466, 0)),
    (mbist.HorizontalCoupling(349, 36), 0, (1, 349, 36)),
    (mbist.HorizontalCoupling(348, 36), 0, (2, 348, 36)),
    (mbist.VerticalCoupling(135, 9), 1, (7, 135, 9)),
    (mbist.VerticalCoupling(440, 40), 0, (7, 440, 40)),
    (mbist.MaskFault(50), 0, (12, 0, 50)),
    (mbist.MaskFault(27), 0, (12, 0, 27)),
]


@pytest.mark.parametrize("fault, start_value, expected", HAND_WORKED, ids=lambda item: repr(item))
def test_fault_class_element(fault, start_value, expected):
    failure = first_failure(fault, start_value)
    assert (failure.element, failure.address, failure.bit) == expected


def test_mask_fault_read_by_bit_parity():
    odd = first_failure(mbist.MaskFault(27))
    even = first_failure(mbist.MaskFault(50))
    assert OPERATIONS[odd.index - 1].mask == mbist.EVEN_BITS
    assert OPERATIONS[even.index - 1].mask == mbist.ODD_BITS


def test_fault_result_ignores_other_cells():
    generator = random.Random(7)
    for _, fault, start_value in make_cases.FAULT_CASES:
        start = [generator.getrandbits(64) for _ in range(mbist.WORDS)]
        assert first_failure(fault, start_value, start) == first_failure(fault, start_value)


def test_vertical_coupling_needs_checkerboard():
    fault = mbist.VerticalCoupling(135, 9)
    assert first_failure(fault, sequence=SOLID_HALF) is None
    assert first_failure(fault).element == 7
    assert first_failure(fault, sequence=mbist.operations(old_checkerboard)) is None


@dataclass(frozen=True)
class StateCoupling(mbist.Fault):
    aggressor: int
    victim: int
    bit: int
    state: int
    forced: int

    def after_write(self, words, address, old, new):
        if words[self.aggressor] >> self.bit & 1 == self.state:
            words[self.victim] = words[self.victim] & ~(1 << self.bit) | self.forced << self.bit


@pytest.mark.parametrize("offset", (-2, 2))
@pytest.mark.parametrize("state, forced", ((0, 0), (0, 1), (1, 0), (1, 1)))
def test_static_fault_between_column_neighbours_found_by_solid_half(offset, state, forced):
    fault = StateCoupling(aggressor=200 + offset, victim=200, bit=40, state=state, forced=forced)
    failure = mbist.first_failure(mbist.Macro(fault), SOLID_HALF)
    assert failure is not None and failure.element <= 5


# registers over eight macros
def test_register_fields():
    failure = mbist.Failure(index=0, macro=5, element=12, address=0x1FF, bit=63)
    assert failure.register == 0x3F01FFC5


def test_single_faulty_macro():
    result = mbist.run({5: mbist.StuckAt(6, 3, 1)})
    assert result.mbist == 0x0000200E
    assert result.mbist_fail == 0x03000615


def test_tie_gives_lowest_macro():
    fault = mbist.HorizontalCoupling(348, 36)
    result = mbist.run({6: fault, 3: fault})
    assert result.mbist == 0x0000480E
    assert result.mbist_fail == 0x24015C23


def test_earliest_read_wins_over_macro_number():
    result = mbist.run({1: mbist.MaskFault(50), 6: mbist.StuckAt(6, 3, 1)})
    assert result.mbist == 0x0000420E
    assert result.mbist_fail == 0x03000616


# case file
CLASS_FAULTS = {
    0: lambda address, reached, bit: mbist.StuckAt(address, bit, 0),
    1: lambda address, reached, bit: mbist.StuckAt(address, bit, 1),
    2: lambda address, reached, bit: mbist.Transition(address, bit, rising=True),
    3: lambda address, reached, bit: mbist.Transition(address, bit, rising=False),
    4: lambda address, reached, bit: mbist.AddressFault(reaching=address, reached=reached),
    5: lambda address, reached, bit: mbist.HorizontalCoupling(address, bit),
    6: lambda address, reached, bit: mbist.VerticalCoupling(address, bit),
    7: lambda address, reached, bit: mbist.MaskFault(bit),
}


def field(word, high, low):
    return word >> low & (1 << (high - low + 1)) - 1


def committed_cases():
    lines = (ROOT / "tests" / "cases" / make_cases.MBIST_FILE).read_text().splitlines()
    assert lines[0] == "// generated by model/make_cases.py from model/c2c_mbist.py; do not edit"
    words = [line for line in lines if not line.startswith("//")]
    assert all(re.fullmatch("[0-9a-f]{32}", word) for word in words)
    return [int(word, 16) for word in words]


def test_fault_cases_match_generator(tmp_path):
    make_cases.write_mbist_cases(tmp_path)
    committed = ROOT / "tests" / "cases" / make_cases.MBIST_FILE
    assert (tmp_path / make_cases.MBIST_FILE).read_bytes() == committed.read_bytes()


def test_fault_cases_read_back():
    words = committed_cases()
    assert len(words) == 8
    for line, word in enumerate(words):
        kind, macro = field(word, 127, 120), field(word, 119, 112)
        address, reached, bit, start_value = field(word, 111, 96), field(word, 95, 80), field(word, 79, 72), field(word, 71, 64)
        assert kind == macro == line
        fault = CLASS_FAULTS[kind](address, reached, bit)
        start = [0] * mbist.WORDS
        start[address] = start_value << bit
        result = mbist.run({macro: fault}, {macro: start})
        assert (field(word, 63, 32), field(word, 31, 0)) == (result.mbist, result.mbist_fail)
        assert result.mbist == 0x0000000E | 1 << (8 + macro)
        assert result.mbist_fail & 7 == macro


def test_fault_cases_spread():
    words = committed_cases()
    cells = [(field(word, 111, 96), field(word, 79, 72)) for word in words if field(word, 127, 120) not in (4, 7)]
    assert {bit < 32 for _, bit in cells} == {True, False}
    assert {address & 1 for address, _ in cells} == {0, 1}
    assert {address >= 256 for address, _ in cells} == {True, False}
