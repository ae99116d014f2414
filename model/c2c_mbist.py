from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

WORDS = 512
BITS = 64
ROWS = 256
COLUMNS = 128
MACROS = 8
ALL_BITS = (1 << BITS) - 1
LOW_HALF = (1 << 32) - 1
EVEN_BITS = 0x5555_5555_5555_5555
ODD_BITS = ALL_BITS ^ EVEN_BITS

READ = "read"
WRITE = "write"

# run timing in clk edges from the accepted start
GUARD_CYCLES = 2
BIST_ENABLE_RISE = 4
FIRST_OPERATION_EDGE = BIST_ENABLE_RISE + GUARD_CYCLES
OPERATIONS = 12288
LAST_OPERATION_EDGE = FIRST_OPERATION_EDGE + OPERATIONS - 1
BIST_ENABLE_FALL = LAST_OPERATION_EDGE + GUARD_CYCLES + 1
RUN_CYCLES = BIST_ENABLE_FALL + GUARD_CYCLES
RESULT_LATENCY = 3

# register fields
MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_FAIL_BIT = 1 << 2
MBIST_READY = 1 << 3
MBIST_MACROS_SHIFT = 8


# physical map of the macro
def cell_place(address, bit):
    row = ~address >> 1 & (ROWS - 1)
    low_column = address & 1
    if bit < 32:
        return row, 2 * bit + 1 - low_column
    return row, 2 * bit + low_column


def cell_at(row, column):
    high_address = ROWS - 1 - row
    bit = column // 2
    if bit < 32:
        low_column = 1 - column % 2
    else:
        low_column = column % 2
    return 2 * high_address + low_column, bit


def physical_array(background):
    array = np.zeros((ROWS, COLUMNS), dtype=np.uint8)
    for address in range(WORDS):
        word = background(address)
        for bit in range(BITS):
            array[cell_place(address, bit)] = word >> bit & 1
    return array


# backgrounds
def solid(address):
    return 0


def checkerboard(address):
    phase = (address ^ address >> 1) & 1
    return LOW_HALF << 32 if phase == 0 else LOW_HALF


# operation sequence
class Operation(NamedTuple):
    index: int
    element: int
    address: int
    kind: str
    data: int | None
    mask: int | None
    expected: int | None

    @property
    def edge(self):
        return FIRST_OPERATION_EDGE + self.index


MARCH_C_MINUS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)
MASK_ELEMENT = 12


def march_steps(background):
    for number, (order, steps) in enumerate(MARCH_C_MINUS):
        addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
        for address in addresses:
            word = background(address)
            for step in steps:
                value = word if step[1] == "0" else word ^ ALL_BITS
                if step[0] == "w":
                    yield number, address, WRITE, value, ALL_BITS, None
                else:
                    yield number, address, READ, None, None, value


def mask_steps(background):
    for address in range(WORDS):
        word = background(address)
        expected = word ^ EVEN_BITS
        yield MASK_ELEMENT, address, WRITE, word ^ ALL_BITS, EVEN_BITS, None
        yield MASK_ELEMENT, address, READ, None, None, expected
        yield MASK_ELEMENT, address, WRITE, word, ODD_BITS, None
        yield MASK_ELEMENT, address, READ, None, None, expected


def operations(pattern=checkerboard):
    steps = []
    steps.extend(march_steps(solid))
    for element, address, kind, data, mask, expected in march_steps(pattern):
        steps.append((element + len(MARCH_C_MINUS), address, kind, data, mask, expected))
    steps.extend(mask_steps(pattern))
    return [Operation(index, *step) for index, step in enumerate(steps)]


def bist_enables(edge):
    bist_enable = BIST_ENABLE_RISE <= edge < BIST_ENABLE_FALL
    memory_enable = FIRST_OPERATION_EDGE <= edge <= LAST_OPERATION_EDGE
    return bist_enable, memory_enable


# faults
class Fault:
    def route(self, address):
        return address

    def enabled(self, mask):
        return mask

    def store(self, address, old, new):
        return new

    def after_write(self, words, address, old, new):
        pass

    def preset(self, words):
        pass


@dataclass(frozen=True)
class StuckAt(Fault):
    address: int
    bit: int
    value: int

    def force(self, word):
        return word | 1 << self.bit if self.value else word & ~(1 << self.bit)

    def store(self, address, old, new):
        return self.force(new) if address == self.address else new

    def preset(self, words):
        words[self.address] = self.force(words[self.address])


@dataclass(frozen=True)
class Transition(Fault):
    address: int
    bit: int
    rising: bool

    def store(self, address, old, new):
        if address != self.address:
            return new
        before = old >> self.bit & 1
        after = new >> self.bit & 1
        if self.rising and before == 0 and after == 1:
            return new & ~(1 << self.bit)
        if not self.rising and before == 1 and after == 0:
            return new | 1 << self.bit
        return new


@dataclass(frozen=True)
class AddressFault(Fault):
    reaching: int
    reached: int

    def route(self, address):
        return self.reached if address == self.reaching else address


@dataclass(frozen=True)
class HorizontalCoupling(Fault):
    address: int
    bit: int

    def after_write(self, words, address, old, new):
        if address != self.address ^ 1:
            return
        if not old >> self.bit & 1 and new >> self.bit & 1:
            words[self.address] ^= 1 << self.bit


@dataclass(frozen=True)
class VerticalCoupling(Fault):
    address: int
    bit: int

    def __post_init__(self):
        if not 2 <= self.address <= WORDS - 3:
            raise ValueError(f"vertical coupling needs both column neighbours, address {self.address}")

    def after_write(self, words, address, old, new):
        above = words[self.address - 2] >> self.bit & 1
        below = words[self.address + 2] >> self.bit & 1
        own = words[self.address] >> self.bit & 1
        if above == below != own:
            words[self.address] ^= 1 << self.bit


@dataclass(frozen=True)
class MaskFault(Fault):
    bit: int

    def enabled(self, mask):
        return mask | 1 << self.bit


# one macro
class Macro:
    def __init__(self, fault=None, start=None):
        self.fault = fault or Fault()
        self.words = [0] * WORDS if start is None else [int(word) & ALL_BITS for word in start]
        if len(self.words) != WORDS:
            raise ValueError(f"start state needs {WORDS} words")
        self.fault.preset(self.words)

    def write(self, address, data, mask):
        fault = self.fault
        target = fault.route(address)
        mask = fault.enabled(mask)
        old = self.words[target]
        new = fault.store(target, old, old & ~mask | data & mask)
        self.words[target] = new
        fault.after_write(self.words, target, old, new)

    def read(self, address):
        return self.words[self.fault.route(address)]


@dataclass(frozen=True)
class Failure:
    index: int
    macro: int
    element: int
    address: int
    bit: int

    @property
    def register(self):
        return self.macro | self.element << 4 | self.address << 8 | self.bit << 24


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def first_failure(macro, sequence, number=0):
    for operation in sequence:
        if operation.kind == WRITE:
            macro.write(operation.address, operation.data, operation.mask)
            continue
        difference = macro.read(operation.address) ^ operation.expected
        if difference:
            return Failure(operation.index, number, operation.element, operation.address, lowest_bit(difference))
    return None


@dataclass(frozen=True)
class Result:
    failures: tuple

    @property
    def failing_macros(self):
        return sum(1 << failure.macro for failure in self.failures)

    @property
    def first(self):
        if not self.failures:
            return None
        return min(self.failures, key=lambda failure: (failure.index, failure.macro))

    @property
    def mbist(self):
        value = MBIST_DONE | MBIST_READY | self.failing_macros << MBIST_MACROS_SHIFT
        return value | MBIST_FAIL_BIT if self.failures else value

    @property
    def mbist_fail(self):
        return self.first.register if self.failures else 0


def run(faults=None, starts=None, sequence=None):
    faults = faults or {}
    starts = starts or {}
    sequence = operations() if sequence is None else sequence
    if not set(faults) | set(starts) <= set(range(MACROS)):
        raise ValueError(f"macros are 0 to {MACROS - 1}")

    failures = []
    for number in range(MACROS):
        macro = Macro(faults.get(number), starts.get(number))
        failure = first_failure(macro, sequence, number)
        if failure is not None:
            failures.append(failure)
    return Result(tuple(failures))
