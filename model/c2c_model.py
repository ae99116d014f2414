from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

WIDTH = 256
PHASES = 32
TAPS = 4
FIRST_CENTER = 64
LAST_CENTER_MARGIN = 64
CORRECTION_LIMIT = 32
PITCH_MIN = 128
PITCH_MAX = 1920
GAIN_MAX = 15

STATUS_FRAMING = 1
STATUS_CHAIN = 2
STATUS_OVERRUN = 4
STATUS_CLAMPED = 8
STATUS_MASK = 15


def round_half_away(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def kernel_table():
    table = np.zeros((PHASES, TAPS), dtype=np.int64)
    for phase in range(PHASES):
        s = Fraction(phase, PHASES)
        exact = [
            (-s**3 + 2 * s**2 - s) / 2,
            (3 * s**3 - 5 * s**2 + 2) / 2,
            (-3 * s**3 + 4 * s**2 + s) / 2,
            (s**3 - s**2) / 2,
        ]
        taps = [round_half_away(64 * weight) for weight in exact]
        balanced = 1 if phase < PHASES // 2 else 2
        taps[balanced] += 64 - sum(taps)
        table[phase] = taps
    return table


def coefficient_word(taps):
    return sum((int(tap) & 0xFF) << (8 * t) for t, tap in enumerate(taps))


@dataclass(frozen=True)
class Config:
    pitch: int = 640
    gain: int = 7
    tracking: bool = True
    coefficients: np.ndarray | None = None

    def table(self):
        if self.coefficients is None:
            return kernel_table()
        return np.asarray(self.coefficients, dtype=np.int64)

    def check(self):
        if not PITCH_MIN <= self.pitch <= PITCH_MAX:
            raise ValueError(f"PITCH {self.pitch} outside {PITCH_MIN} to {PITCH_MAX}")
        if not 0 <= self.gain <= GAIN_MAX:
            raise ValueError(f"GAIN {self.gain} outside 0 to {GAIN_MAX}")
        table = self.table()
        if table.shape != (PHASES, TAPS) or table.min() < -128 or table.max() > 127:
            raise ValueError("coefficient table must be 32 x 4 signed 8-bit values")


@dataclass
class OutputRow:
    swath: int
    center: int
    differences: np.ndarray
    correction: int
    row_sum: int
    next_correction: int
    nonzero: int
    clamped: bool = False


def tap_positions(center, pitch):
    whole, fraction = divmod(pitch, PHASES)
    forward = (center + whole, fraction)
    if fraction == 0:
        back = (center - whole, 0)
    else:
        back = (center - whole - 1, PHASES - fraction)
    return forward, back


def interpolate(pixels, position, table):
    row, phase = position
    taps = pixels[row - 1:row + 3]
    total = table[phase] @ taps
    return np.clip((total + 32) >> 6, 0, 255)


def arbitrate(forward, back):
    opposite = ((forward > 0) & (back < 0)) | ((forward < 0) & (back > 0))
    smaller = np.where(np.abs(back) < np.abs(forward), back, forward)
    return np.where(opposite, 0, smaller)


def gradient_sign(pixels, position):
    # use the outer taps, which carry no weight in y_forward at phase 0, so that
    # pixel noise on a featureless area does not correlate the sign with y_forward
    row, _ = position
    return np.sign(pixels[row + 2] - pixels[row - 1])


def stepped_correction(correction, row_sum, gain):
    step = abs(row_sum) >> gain
    if row_sum < 0:
        step = -step
    return correction - step


def next_correction(correction, row_sum, gain):
    return max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, stepped_correction(correction, row_sum, gain)))


# STATUS.clamped, release 2.1: a step that lands on the limit is not cut
def step_clamped(correction, row_sum, gain):
    stepped = stepped_correction(correction, row_sum, gain)
    return stepped > CORRECTION_LIMIT or stepped < -CORRECTION_LIMIT


def sets_clamped(correction, row_sum, config):
    return config.tracking and step_clamped(correction, row_sum, config.gain)


# one core cycle of STATUS; a flag set in the cycle of a clearing write stays set
def status_after(status, sets=0, clears=0):
    return ((status & ~clears) | sets) & STATUS_MASK


def check_swath(swath):
    pixels = np.asarray(swath)
    if pixels.ndim != 2 or pixels.shape[1] != WIDTH:
        raise ValueError(f"a swath is rows x {WIDTH} pixels, got shape {pixels.shape}")
    if not np.issubdtype(pixels.dtype, np.integer):
        raise ValueError("pixels must be integers")
    if pixels.size and (pixels.min() < 0 or pixels.max() > 255):
        raise ValueError("pixels must be 0 to 255")
    return pixels.astype(np.int64)


def process_swath(swath, config, index=0, correction_rule=None, gradient_rule=None):
    config.check()
    pixels = check_swath(swath)
    table = config.table()
    rule = correction_rule or next_correction
    gradient = gradient_rule or gradient_sign
    correction = 0

    for center in range(FIRST_CENTER, len(pixels) - LAST_CENTER_MARGIN + 1):
        pitch = config.pitch + correction
        assert PITCH_MIN - CORRECTION_LIMIT <= pitch <= PITCH_MAX + CORRECTION_LIMIT
        forward, back = tap_positions(center, pitch)

        y_forward = interpolate(pixels, forward, table)
        y_back = interpolate(pixels, back, table)
        differences = arbitrate(y_forward - pixels[center], y_back - pixels[center])

        row_sum = int(np.sum(gradient(pixels, forward) * (y_forward - y_back)))
        updated = rule(correction, row_sum, config.gain) if config.tracking else correction
        clamped = sets_clamped(correction, row_sum, config)

        yield OutputRow(
            swath=index,
            center=center,
            differences=differences,
            correction=correction,
            row_sum=row_sum,
            next_correction=updated,
            nonzero=int(np.count_nonzero(differences)),
            clamped=clamped,
        )
        correction = updated


def run(swaths, config, correction_rule=None):
    configs = [config] * len(swaths) if isinstance(config, Config) else list(config)
    if len(configs) != len(swaths):
        raise ValueError("give one configuration, or one for each swath")

    rows = []
    for index, (swath, swath_config) in enumerate(zip(swaths, configs)):
        rows.extend(process_swath(swath, swath_config, index, correction_rule))
    return rows


WORDS_PER_ROW = WIDTH // 8


@dataclass(frozen=True)
class Word:
    data: int | tuple
    sof: bool = False
    eol: bool = False


@dataclass(frozen=True)
class Enable:
    on: bool


@dataclass
class Reception:
    swaths: list
    framing: list

    @property
    def framing_count(self):
        return len(self.framing)


def word_pixels(data):
    if isinstance(data, (int, np.integer)):
        if not 0 <= data < 1 << 64:
            raise ValueError(f"word {data:#x} is not 64 bits")
        return [(int(data) >> (8 * i)) & 0xFF for i in range(8)]
    pixels = [int(pixel) for pixel in data]
    if len(pixels) != 8 or min(pixels) < 0 or max(pixels) > 255:
        raise ValueError(f"a word is eight pixels of 0 to 255, got {pixels}")
    return pixels


def swath_words(swath):
    pixels = check_swath(swath)
    for row in range(len(pixels)):
        for word in range(WORDS_PER_ROW):
            yield Word(
                data=tuple(int(pixel) for pixel in pixels[row, 8 * word:8 * word + 8]),
                sof=row == 0 and word == 0,
                eol=word == WORDS_PER_ROW - 1,
            )


def finished_swath(rows):
    return np.array(rows, dtype=np.int64).reshape(len(rows), WIDTH)


def receive(items):
    swaths = []
    framing = []
    enabled = False
    rows = None
    row = []

    for index, item in enumerate(items):
        # enable changes
        if isinstance(item, Enable):
            if enabled and not item.on:
                if rows is not None:
                    swaths.append(finished_swath(rows))
                rows = None
                row = []
            enabled = bool(item.on)
            continue

        if not isinstance(item, Word):
            raise TypeError(f"item {index} is neither a Word nor an Enable")
        if not enabled:
            raise ValueError(f"item {index} is a transfer while CTRL.enable is 0")
        pixels = word_pixels(item.data)

        # waiting for a swath
        if rows is None:
            if not item.sof:
                framing.append(index)
                continue
            rows = []
        elif item.sof and not row:
            swaths.append(finished_swath(rows))
            rows = []

        # word within a row
        position = len(row) // 8
        misplaced_sof = item.sof and position != 0
        eol_mismatch = item.eol != (position == WORDS_PER_ROW - 1)
        if misplaced_sof or eol_mismatch:
            framing.append(index)

        row.extend(pixels)
        if len(row) == WIDTH:
            rows.append(row)
            row = []

    if rows is not None:
        swaths.append(finished_swath(rows))
    return Reception(swaths, framing)


# count chain
COUNT_MODULUS = 4096
HOLD_CYCLES = 16
KEPT_LIMIT = 2


@dataclass(frozen=True)
class RowSync:
    tag: int
    swath_start: bool


@dataclass
class ChainCopy:
    head: bool = False
    armed: bool = True
    kept: list = field(default_factory=list)
    held: tuple | None = None
    held_age: int = 0
    status: int = 0

    def reset(self):
        self.armed = False
        self.kept = []
        self.held = None
        self.held_age = 0
        self.status = 0


def swath_drop(copy, first_beat_of_swath, west_sync):
    west_swath_start = west_sync is not None and west_sync.swath_start
    return first_beat_of_swath or (copy.armed and west_swath_start)


# east count of a judged west count, and whether it sets STATUS.chain
def judge_west(copy, candidate):
    tag, count = candidate
    if copy.kept and copy.kept[0][0] == tag:
        _, local = copy.kept.pop(0)
        return (tag, (count + local) % COUNT_MODULUS), False
    return (tag, count), True


# One core cycle of a copy. west and west_sync are what its west port register holds, final a
# local (tag, count) that becomes final in the cycle. It returns the (tag, count) that the east
# port sends from the next cycle, or None.
def chain_cycle(copy, west=None, final=None, first_beat_of_swath=False, west_sync=None):
    if copy.head:
        return final

    # the drop comes before everything else in its cycle and sets no flag
    if swath_drop(copy, first_beat_of_swath, west_sync):
        copy.kept = []
        copy.held = None

    # a held count is judged first, and an arrival in the same cycle takes its place
    arrival = west if copy.armed else None
    east = None
    chain = False
    if copy.held is not None and (copy.kept or arrival is not None or copy.held_age == HOLD_CYCLES - 1):
        east, chain = judge_west(copy, copy.held)
        copy.held = None
    if arrival is not None:
        if east is None and copy.kept:
            east, chain = judge_west(copy, arrival)
        else:
            copy.held = arrival
            copy.held_age = 0
    elif copy.held is not None:
        copy.held_age += 1

    if final is not None:
        if len(copy.kept) == KEPT_LIMIT:
            copy.kept.pop(0)
            chain = True
        copy.kept.append(final)
    if chain:
        copy.status = status_after(copy.status, sets=STATUS_CHAIN)
    return east


# Copies side by side, copy 0 the head. What a copy sends from its east port reaches the west
# port register of its neighbour one cycle later.
class ChainRow:

    def __init__(self, copies):
        self.copies = [ChainCopy(head=index == 0) for index in range(copies)]
        self.east = [(None, None)] * copies
        self.ports = [(None, None)] * copies

    def reset(self, index):
        self.copies[index].reset()
        self.east[index] = (None, None)
        self.ports[index] = (None, None)

    # finals and first_beats map a copy to its count that becomes final and to the RowSync of
    # its own first beat in the cycle
    def cycle(self, finals=None, first_beats=None):
        finals = finals or {}
        first_beats = first_beats or {}
        sent = []
        for index, copy in enumerate(self.copies):
            west, west_sync = self.ports[index]
            first_beat = first_beats.get(index)
            if copy.head:
                count = chain_cycle(copy, final=finals.get(index))
                sync = first_beat
            else:
                own_swath_start = first_beat is not None and first_beat.swath_start
                count = chain_cycle(copy, west, finals.get(index), own_swath_start, west_sync)
                sync = west_sync if copy.armed else None
            sent.append((count, sync))
        self.ports = [(None, None)] + self.east[:-1]
        self.east = sent
        return sent[-1][0]
