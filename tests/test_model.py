import filecmp
import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import c2c_model as model
import converge
import make_cases


def blank_swath(rows=128):
    return np.zeros((rows, model.WIDTH), dtype=np.int64)


def ramp_swath(rows=129):
    return np.repeat(np.arange(rows)[:, None], model.WIDTH, axis=1)


def only_row(swath, config):
    rows = list(model.process_swath(swath, config))
    assert len(rows) == 1
    return rows[0]


def interface_kernel_table():
    text = (ROOT / "doc" / "interface.rst").read_text()
    lines = text.splitlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"\s*phase\s+tap 0\s+tap 1\s+tap 2\s+tap 3\s+COEF word", line))
    entries = []
    for line in lines[start + 2:]:
        if line.startswith("="):
            break
        fields = line.split()
        entries.append((int(fields[0]), [int(value) for value in fields[1:5]], int(fields[5], 16)))
    return entries


# kernel
def check_kernel_table_matches_interface():
    entries = interface_kernel_table()
    table = model.kernel_table()
    assert [phase for phase, _, _ in entries] == list(range(model.PHASES))
    for phase, taps, word in entries:
        assert list(table[phase]) == taps, f"phase {phase}"
        assert model.coefficient_word(taps) == word, f"phase {phase}"
        assert sum(taps) == 64


# interpolation
def check_phase_zero_returns_pixel():
    rng = np.random.default_rng(5)
    pixels = rng.integers(0, 256, (8, model.WIDTH))
    table = model.kernel_table()
    for row in range(1, 6):
        assert np.array_equal(model.interpolate(pixels, (row, 0), table), pixels[row])


def check_interpolation_rounds_and_saturates():
    table = model.kernel_table()
    cases = [
        (16, [0, 100, 200, 0], 169),
        (16, [0, 255, 255, 0], 255),
        (16, [255, 0, 0, 255], 0),
        (1, [0, 0, 32, 0], 1),
        (1, [0, 0, 96, 0], 2),
        (1, [0, 0, 160, 0], 3),
        (1, [32, 0, 0, 0], 0),
    ]
    for phase, taps, expected in cases:
        pixels = np.repeat(np.array([0] + taps + [0])[:, None], model.WIDTH, axis=1)
        assert np.all(model.interpolate(pixels, (2, phase), table) == expected), (phase, taps)


def check_tap_positions():
    assert model.tap_positions(64, 640) == ((84, 0), (44, 0))
    assert model.tap_positions(64, 659) == ((84, 19), (43, 13))
    assert model.tap_positions(64, 96) == ((67, 0), (61, 0))
    assert model.tap_positions(64, 1952) == ((125, 0), (3, 0))
    assert model.tap_positions(64, 1951) == ((124, 31), (3, 1))


def check_fractional_pitch_on_ramp():
    row = only_row(ramp_swath(128), model.Config(pitch=648, gain=15))
    # forward 84.25 rounds to 84, back 43.75 rounds to 44
    assert row.row_sum == 256 * (84 - 44)
    assert not row.differences.any()


# arbiter
def check_arbiter_rules():
    columns = [
        (100, 105, 97, 0),
        (100, 105, 103, 3),
        (100, 96, 93, -4),
        (100, 96, 96, -4),
        (100, 100, 150, 0),
        (100, 150, 100, 0),
        (100, 103, 97, 0),
        (0, 255, 255, 255),
        (255, 0, 0, -255),
        (100, 90, 110, 0),
        (100, 130, 120, 20),
    ]
    swath = blank_swath()
    for column, (center, forward, back, _) in enumerate(columns):
        swath[64, column] = center
        swath[84, column] = forward
        swath[44, column] = back
    row = only_row(swath, model.Config(pitch=640, tracking=False))
    expected = np.zeros(model.WIDTH, dtype=np.int64)
    expected[:len(columns)] = [output for _, _, _, output in columns]
    assert np.array_equal(row.differences, expected)
    assert row.nonzero == np.count_nonzero(expected)

    assert list(model.arbitrate(np.array([5, 5, -3, 0, 7]), np.array([-3, 3, -3, -9, 0]))) == [0, 3, -3, 0, 0]


# correlator and correction
def check_row_sum_sign():
    swath = blank_swath()
    swath[84, :17] = 10
    swath[86, :17] = 11
    swath[44, :17] = 11
    swath[83, 17:20] = 100
    swath[84, 17:20] = 200
    swath[44, 17:20] = 0
    row = only_row(swath, model.Config(pitch=640, gain=0))
    assert row.row_sum == -17 + 3 * -200


def check_rounding_toward_zero():
    cases = [
        (0, -1, 4, 0),
        (0, -15, 4, 0),
        (0, -16, 4, 1),
        (0, -17, 4, 1),
        (0, -33, 4, 2),
        (0, 15, 4, 0),
        (0, 17, 4, -1),
        (0, -1, 0, 1),
        (5, -65280, 15, 6),
        (5, 65280, 15, 4),
        (0, -32767, 15, 0),
    ]
    for correction, row_sum, gain, expected in cases:
        assert model.next_correction(correction, row_sum, gain) == expected, (correction, row_sum, gain)

    for count, gain, expected in ((17, 4, 1), (15, 4, 0), (1, 0, 1), (1, 1, 0)):
        swath = blank_swath()
        swath[84, :count] = 10
        swath[86, :count] = 11
        swath[44, :count] = 11
        row = only_row(swath, model.Config(pitch=640, gain=gain))
        assert row.row_sum == -count
        assert row.next_correction == expected, (count, gain)


def check_clamp():
    for correction, row_sum, gain, expected in ((30, -128, 0, 32), (-31, 100, 0, -32), (32, -1, 0, 32), (-32, 1, 0, -32), (31, -4, 2, 32)):
        assert model.next_correction(correction, row_sum, gain) == expected

    rows = list(model.process_swath(ramp_swath(130), model.Config(pitch=640, gain=0)))
    assert [row.correction for row in rows] == [0, -32, -32]
    assert [row.row_sum for row in rows] == [256 * 40, 256 * 38, 256 * 38]
    assert [row.next_correction for row in rows] == [-32, -32, -32]


def check_tracking_off_holds_correction():
    rows = list(model.process_swath(ramp_swath(130), model.Config(pitch=640, gain=0, tracking=False)))
    assert [row.correction for row in rows] == [0, 0, 0]
    assert [row.next_correction for row in rows] == [0, 0, 0]
    assert [row.row_sum for row in rows] == [256 * 40] * 3


# STATUS.clamped, release 2.1
def counted_sum_swath(count, sign):
    # one output row whose row sum is sign * count
    swath = blank_swath()
    swath[84, :count] = 10
    swath[86, :count] = 11
    swath[44, :count] = 10 - sign
    return swath


def check_clamped_flag_each_way():
    low = list(model.process_swath(ramp_swath(130), model.Config(pitch=640, gain=0)))
    assert [row.row_sum for row in low] == [256 * 40, 256 * 38, 256 * 38]
    assert [row.clamped for row in low] == [True, True, True]
    for sign, limit in ((1, -32), (-1, 32)):
        row = only_row(counted_sum_swath(200, sign), model.Config(pitch=640, gain=0))
        assert row.row_sum == 200 * sign
        assert row.next_correction == limit
        assert row.clamped
    for correction, row_sum, gain in ((30, -48, 4), (-30, 48, 4), (32, -1, 0), (-32, 1, 0), (0, -65280, 0), (0, 65280, 0)):
        assert model.step_clamped(correction, row_sum, gain), (correction, row_sum, gain)


def check_clamped_flag_not_at_limit():
    for sign, landing in ((-1, 32), (1, -32)):
        row = only_row(counted_sum_swath(32, sign), model.Config(pitch=640, gain=0))
        assert row.row_sum == 32 * sign
        assert row.next_correction == landing
        assert not row.clamped
        row = only_row(counted_sum_swath(33, sign), model.Config(pitch=640, gain=0))
        assert row.next_correction == landing
        assert row.clamped
    for correction, row_sum, gain in ((0, -512, 4), (0, 512, 4), (31, -16, 4), (-31, 16, 4), (32, 15, 4), (-32, -15, 4), (32, 0, 0)):
        assert not model.step_clamped(correction, row_sum, gain), (correction, row_sum, gain)


def check_clamped_flag_tracking_off():
    rows = list(model.process_swath(ramp_swath(130), model.Config(pitch=640, gain=0, tracking=False)))
    assert [row.row_sum for row in rows] == [256 * 40] * 3
    assert [row.clamped for row in rows] == [False, False, False]
    for sign in (1, -1):
        row = only_row(counted_sum_swath(200, sign), model.Config(pitch=640, gain=0, tracking=False))
        assert row.row_sum == 200 * sign
        assert not row.clamped


def check_clamped_flag_not_at_setup():
    # the first swath ends with a cut step; the second starts from C = 0 and steps by one
    rows = model.run([ramp_swath(130), counted_sum_swath(16, -1)], model.Config(pitch=640, gain=4))
    assert [(row.swath, row.clamped) for row in rows] == [(0, True), (0, True), (0, True), (1, False)]
    assert rows[2].next_correction == -32
    assert rows[3].correction == 0
    assert rows[3].next_correction == 1


def check_status_clear_and_set_wins():
    clamped = model.STATUS_CLAMPED
    assert model.status_after(0, sets=clamped) == clamped
    assert model.status_after(clamped) == clamped
    assert model.status_after(clamped, clears=clamped) == 0
    assert model.status_after(clamped, sets=clamped, clears=clamped) == clamped
    assert model.status_after(0, sets=clamped, clears=0xFFFFFFFF) == clamped
    everything = model.STATUS_FRAMING | model.STATUS_CHAIN | model.STATUS_OVERRUN | clamped
    assert model.status_after(everything, clears=0x7) == clamped
    assert model.status_after(everything, clears=clamped) == 0x7
    assert model.status_after(everything, sets=model.STATUS_OVERRUN, clears=0xFFFFFFFF) == model.STATUS_OVERRUN
    assert model.status_after(0, sets=0xFFFFFFF0) == 0


# swaths
def check_swath_start_loads_pitch_and_gain():
    first = model.Config(pitch=640, gain=0)
    second = model.Config(pitch=704, gain=12)
    rows = model.run([ramp_swath(130), ramp_swath(129)], [first, second])
    assert [(row.swath, row.center) for row in rows] == [(0, 64), (0, 65), (0, 66), (1, 64), (1, 65)]
    assert rows[2].next_correction == -32
    assert rows[3].correction == 0
    assert rows[3].row_sum == 256 * 44
    assert rows[3].next_correction == -(256 * 44 >> 12)
    assert rows[4].correction == -2


def check_output_row_count():
    config = model.Config(tracking=False)
    assert model.run([blank_swath(127)], config) == []
    assert [row.center for row in model.run([blank_swath(200)], config)] == list(range(64, 137))



# count chain
CHAIN_LAGS = (0, 3, 0, 2, 1, 2, 2, 0)
CHAIN_ROW_CYCLES = 76
CHAIN_FINAL_AFTER = 65
SWATH_GAP_ROWS = 128


def chain_counts(rows, seed):
    return np.random.default_rng(seed).integers(0, 257, (rows, len(CHAIN_LAGS)))


def run_chain(swaths, reset=None, late=None, clear_between=True):
    """Row of eight copies on swaths of local counts (rows x copies), each copy's rows a few
    cycles after the head's as in lockstep. reset is (copy, swath, row, cycles into that row):
    the copy's core is reset there and it is enabled 200 cycles later, so it runs again from
    the next swath. late is (copy, cycles before the first swath's first output row) for a copy
    enabled after that swath's input began. Returns the east end's counts as
    (swath, row, count, whole row, STATUS.chain set in some copy before it left)."""
    row = model.ChainRow(len(CHAIN_LAGS))
    finals = {}
    first_beats = {}
    heads = []
    actions = {}
    out = {}
    start = 20
    for swath, counts in enumerate(swaths):
        for index, local in enumerate(counts):
            row_start = start + index * CHAIN_ROW_CYCLES
            for copy, lag in enumerate(CHAIN_LAGS):
                first_beats.setdefault(row_start + lag, {})[copy] = model.RowSync(index % 4, index == 0)
                finals.setdefault(row_start + lag + CHAIN_FINAL_AFTER, {})[copy] = (index % 4, int(local[copy]))
            heads.append((row_start + CHAIN_FINAL_AFTER, swath, index, int(local.sum())))
            if reset and (reset[1], reset[2]) == (swath, index):
                fall = row_start + reset[3]
                actions[fall] = lambda row=row: row.reset(reset[0])
                actions[fall + 200] = lambda row=row: setattr(row.copies[reset[0]], "armed", True)
                out[reset[0]] = (fall, start + (len(counts) + SWATH_GAP_ROWS) * CHAIN_ROW_CYCLES)
        last = start + (len(counts) - 1) * CHAIN_ROW_CYCLES
        if clear_between:
            actions[last + 40 * CHAIN_ROW_CYCLES] = lambda row=row: [setattr(copy, "status", 0) for copy in row.copies]
        start = last + (SWATH_GAP_ROWS + 1) * CHAIN_ROW_CYCLES
    if late:
        row.copies[late[0]].armed = False
        actions[20 - late[1]] = lambda row=row: setattr(row.copies[late[0]], "armed", True)
        out[late[0]] = (0, 20 + (len(swaths[0]) + SWATH_GAP_ROWS) * CHAIN_ROW_CYCLES)

    east_end = []
    for cycle in range(start):
        if cycle in actions:
            actions[cycle]()
        cycle_finals = {copy: count for copy, count in finals.get(cycle, {}).items()
                        if not (copy in out and out[copy][0] <= cycle < out[copy][1])}
        cycle_beats = {copy: sync for copy, sync in first_beats.get(cycle, {}).items()
                       if not (copy in out and out[copy][0] <= cycle < out[copy][1])}
        count = row.cycle(cycle_finals, cycle_beats)
        if count is not None:
            swath, index, whole = max((head for head in heads if head[0] <= cycle), key=lambda head: head[0])[1:]
            flagged = any(copy.status & model.STATUS_CHAIN for copy in row.copies)
            east_end.append((swath, index, count[1], whole, flagged))
    return east_end, row


def check_chain_lockstep_two_swaths():
    east_end, row = run_chain([chain_counts(9, 1), chain_counts(6, 2)], clear_between=False)
    assert [(swath, index) for swath, index, *_ in east_end] == [(0, r) for r in range(9)] + [(1, r) for r in range(6)]
    assert all(count == whole for _, _, count, whole, _ in east_end)
    assert not any(copy.status for copy in row.copies)


def assert_row_rule(east_end, first_right_swath):
    for swath, index, count, whole, flagged in east_end:
        if swath >= first_right_swath:
            assert count == whole, f"swath {swath} row {index}: {count}, the whole row has {whole}"
            assert not flagged, f"swath {swath} row {index}: STATUS.chain"
        else:
            assert count == whole or flagged, f"swath {swath} row {index}: {count} without STATUS.chain"


def check_chain_reset_mid_swath_no_rearm():
    east_end, row = run_chain([chain_counts(9, 3), chain_counts(6, 4)], reset=(3, 0, 3, 30))
    assert sum(1 for swath, *_ in east_end if swath == 1) == 6
    assert any(count != whole for swath, _, count, whole, _ in east_end if swath == 0)
    assert_row_rule(east_end, 1)


def check_chain_reset_last_row_tag_zero():
    # the row's failing case: copies 4 to 7 keep a count of tag 0 at the swath's end
    east_end, row = run_chain([chain_counts(9, 5), chain_counts(6, 6)], reset=(3, 0, 8, 30))
    assert_row_rule(east_end, 1)
    assert [(swath, index) for swath, index, *_ in east_end if swath == 1] == [(1, r) for r in range(6)]
    assert all(len(copy.kept) == 0 for copy in row.copies)


def check_chain_copy_enabled_after_input_began():
    east_end, row = run_chain([chain_counts(9, 7), chain_counts(6, 8)], late=(4, 10))
    assert all(flagged for swath, _, _, _, flagged in east_end if swath == 0)
    assert_row_rule(east_end, 1)


def check_chain_idle_copy_drops_on_west_swath_start():
    copy = model.ChainCopy(kept=[(0, 77)])
    model.chain_cycle(copy, west_sync=model.RowSync(0, True))
    sent = [model.chain_cycle(copy, west=(0, 300))]
    sent += [model.chain_cycle(copy) for _ in range(model.HOLD_CYCLES)]
    assert [count for count in sent if count is not None] == [(0, 300)]
    assert sent[model.HOLD_CYCLES] == (0, 300)
    assert copy.status == model.STATUS_CHAIN


def check_chain_no_drop_on_a_row_start():
    copy = model.ChainCopy(kept=[(1, 40)])
    model.chain_cycle(copy, west_sync=model.RowSync(1, False))
    assert model.chain_cycle(copy, west=(1, 2)) == (1, 42)
    copy = model.ChainCopy(kept=[(0, 40)], armed=False)
    model.chain_cycle(copy, west_sync=model.RowSync(0, True))
    assert copy.kept == [(0, 40)]


def check_chain_drop_sets_no_flag():
    copy = model.ChainCopy(kept=[(2, 5), (3, 6)], held=(2, 8))
    model.chain_cycle(copy, first_beat_of_swath=True)
    assert copy.kept == [] and copy.held is None and copy.status == 0


def check_chain_arrival_in_drop_cycle_is_held():
    copy = model.ChainCopy(kept=[(0, 9)])
    assert model.chain_cycle(copy, west=(0, 100), first_beat_of_swath=True) is None
    assert copy.held == (0, 100) and copy.kept == []
    assert model.chain_cycle(copy, final=(0, 20)) is None
    assert model.chain_cycle(copy) == (0, 120)
    assert copy.status == 0


def check_chain_held_count_dropped_in_its_sixteenth_cycle():
    copy = model.ChainCopy(held=(3, 50), held_age=model.HOLD_CYCLES - 1)
    assert model.chain_cycle(copy, west_sync=model.RowSync(0, True)) is None
    assert copy.held is None and copy.status == 0


def check_chain_final_in_drop_cycle_is_kept():
    copy = model.ChainCopy(kept=[(3, 1), (0, 2)])
    model.chain_cycle(copy, final=(0, 30), first_beat_of_swath=True)
    assert copy.kept == [(0, 30)] and copy.status == 0
    assert model.chain_cycle(copy, west=(0, 5)) == (0, 35)


def check_chain_rules_within_a_swath():
    copy = model.ChainCopy()
    assert model.chain_cycle(copy, west=(1, 10)) is None
    model.chain_cycle(copy, final=(1, 3))
    assert model.chain_cycle(copy) == (1, 13)
    for tag in (2, 3):
        model.chain_cycle(copy, final=(tag, tag))
    model.chain_cycle(copy, final=(0, 7))
    assert copy.kept == [(3, 3), (0, 7)] and copy.status == model.STATUS_CHAIN
    copy.status = 0
    assert model.chain_cycle(copy, west=(0, 1)) == (0, 1)
    assert copy.status == model.STATUS_CHAIN


SPEC_CHECKS = [
    check_kernel_table_matches_interface,
    check_phase_zero_returns_pixel,
    check_interpolation_rounds_and_saturates,
    check_tap_positions,
    check_fractional_pitch_on_ramp,
    check_arbiter_rules,
    check_row_sum_sign,
    check_rounding_toward_zero,
    check_clamp,
    check_tracking_off_holds_correction,
    check_swath_start_loads_pitch_and_gain,
    check_output_row_count,
    check_clamped_flag_each_way,
    check_clamped_flag_not_at_limit,
    check_clamped_flag_tracking_off,
    check_clamped_flag_not_at_setup,
    check_status_clear_and_set_wins,
    check_chain_rules_within_a_swath,
    check_chain_lockstep_two_swaths,
    check_chain_reset_mid_swath_no_rearm,
    check_chain_reset_last_row_tag_zero,
    check_chain_copy_enabled_after_input_began,
    check_chain_idle_copy_drops_on_west_swath_start,
    check_chain_no_drop_on_a_row_start,
    check_chain_drop_sets_no_flag,
    check_chain_arrival_in_drop_cycle_is_held,
    check_chain_held_count_dropped_in_its_sixteenth_cycle,
    check_chain_final_in_drop_cycle_is_kept,
]


@pytest.mark.parametrize("check", SPEC_CHECKS, ids=lambda check: check.__name__[len("check_"):])
def test_model(check):
    check()


def test_configuration_limits():
    with pytest.raises(ValueError):
        list(model.process_swath(blank_swath(), model.Config(pitch=127)))
    with pytest.raises(ValueError):
        list(model.process_swath(blank_swath(), model.Config(pitch=1921)))
    with pytest.raises(ValueError):
        list(model.process_swath(blank_swath(), model.Config(gain=16)))
    with pytest.raises(ValueError):
        list(model.process_swath(blank_swath() + 256, model.Config()))


# wrong model variants
def unclamped_correction(correction, row_sum, gain):
    step = abs(row_sum) >> gain
    return correction - (step if row_sum >= 0 else -step)


def unmirrored_back_phase(center, pitch):
    whole, fraction = divmod(pitch, 32)
    return (center + whole, fraction), (center - whole - 1 if fraction else center - whole, fraction)


def truncating_interpolation(pixels, position, table):
    row, phase = position
    return np.clip((table[phase] @ pixels[row - 1:row + 3]) >> 6, 0, 255)


def unsaturated_interpolation(pixels, position, table):
    row, phase = position
    return (table[phase] @ pixels[row - 1:row + 3] + 32) >> 6


def sign_blind_arbiter(forward, back):
    return np.where(np.abs(back) < np.abs(forward), back, forward)


def trailing_gradient(pixels, position):
    row, _ = position
    return np.sign(pixels[row] - pixels[row - 1])


def misrounded_kernel():
    table = model.PHASES * [None]
    for phase in range(model.PHASES):
        s = phase / 32
        exact = [(-s**3 + 2 * s**2 - s) / 2, (3 * s**3 - 5 * s**2 + 2) / 2, (-3 * s**3 + 4 * s**2 + s) / 2, (s**3 - s**2) / 2]
        table[phase] = [int(np.floor(64 * weight + 0.5)) for weight in exact]
    return np.array(table, dtype=np.int64)


def clamped_at_limit(correction, row_sum, gain):
    return abs(model.stepped_correction(correction, row_sum, gain)) >= model.CORRECTION_LIMIT


def clamped_high_only(correction, row_sum, gain):
    return model.stepped_correction(correction, row_sum, gain) > model.CORRECTION_LIMIT


def clamped_ignoring_tracking(correction, row_sum, config):
    return model.step_clamped(correction, row_sum, config.gain)


def run_stepping_at_setup(swaths, config, correction_rule=None):
    # the set-up of each later swath takes the old swath's last step, and a cut there sets the flag
    configs = [config] * len(swaths) if isinstance(config, model.Config) else list(config)
    rows = []
    for index, (swath, swath_config) in enumerate(zip(swaths, configs)):
        swath_rows = list(model.process_swath(swath, swath_config, index, correction_rule))
        if rows and swath_rows and model.step_clamped(rows[-1].next_correction, rows[-1].row_sum, swath_config.gain):
            swath_rows[0].clamped = True
        rows.extend(swath_rows)
    return rows


def status_clear_wins(status, sets=0, clears=0):
    return (status | sets) & ~clears & model.STATUS_MASK


def status_clear_three_bits(status, sets=0, clears=0):
    return ((status & ~(clears | (clears & 4) << 1)) | sets) & model.STATUS_MASK



def no_swath_drop(copy, first_beat_of_swath, west_sync):
    return False


def drop_on_own_first_beat_only(copy, first_beat_of_swath, west_sync):
    return first_beat_of_swath


def flagging_drop(copy, first_beat_of_swath, west_sync):
    dropping = first_beat_of_swath or (copy.armed and west_sync is not None and west_sync.swath_start)
    if dropping and (copy.kept or copy.held):
        copy.status |= model.STATUS_CHAIN
    return dropping


def drop_after_the_cycle(copy, west=None, final=None, first_beat_of_swath=False, west_sync=None):
    # the drop taken at the cycle's end, after an arrival or a final count of the same cycle
    dropping = model.swath_drop(copy, first_beat_of_swath, west_sync)
    sent = original_chain_cycle(copy, west, final)
    if dropping and not copy.head:
        copy.kept = []
        copy.held = None
    return sent


original_chain_cycle = model.chain_cycle


WRONG_VARIANTS = {
    "floored shift": ("next_correction", converge.floored_correction),
    "no clamp": ("next_correction", unclamped_correction),
    "back phase not mirrored": ("tap_positions", unmirrored_back_phase),
    "no rounding constant": ("interpolate", truncating_interpolation),
    "no saturation": ("interpolate", unsaturated_interpolation),
    "arbiter ignores signs": ("arbitrate", sign_blind_arbiter),
    "gradient from taps 0 and 1": ("gradient_sign", trailing_gradient),
    "gradient from taps 1 and 2": ("gradient_sign", converge.inner_gradient),
    "kernel without tap correction": ("kernel_table", misrounded_kernel),
    "clamped at the limit": ("step_clamped", clamped_at_limit),
    "clamped one way only": ("step_clamped", clamped_high_only),
    "clamped with tracking off": ("sets_clamped", clamped_ignoring_tracking),
    "set-up takes the last step": ("run", run_stepping_at_setup),
    "clear wins over a set": ("status_after", status_clear_wins),
    "clear of flags 0 to 2 takes bit 3": ("status_after", status_clear_three_bits),
    "no drop at a swath start": ("swath_drop", no_swath_drop),
    "no drop on the west row-sync": ("swath_drop", drop_on_own_first_beat_only),
    "the drop sets STATUS.chain": ("swath_drop", flagging_drop),
    "the drop after the cycle's own events": ("chain_cycle", drop_after_the_cycle),
}


@pytest.mark.parametrize("variant", WRONG_VARIANTS)
def test_checks_reject_wrong_variant(variant, monkeypatch):
    name, replacement = WRONG_VARIANTS[variant]
    monkeypatch.setattr(model, name, replacement)
    failed = []
    for check in SPEC_CHECKS:
        try:
            check()
        except AssertionError:
            failed.append(check.__name__)
    assert failed, f"every check passes with the {variant} variant"


# convergence
def test_correction_converges_from_pitch_error():
    image = converge.periodic_image(400, 0.0, 0)
    for pitch in (663, 636):
        offset = converge.TRUE_PITCH * model.PHASES - pitch
        history = converge.corrections(image, pitch, 8)
        assert converge.rows_to_converge(history, offset) <= 10, pitch


def test_correction_holds_at_lock_with_noise():
    image = converge.periodic_image(1127, 2.0, 7)
    offset = converge.TRUE_PITCH * model.PHASES - 650
    history = converge.corrections(image, 650, 8)
    assert np.all(np.abs(history - offset) <= 1)

    rounded = converge.corrections(image, 650, 10)
    floored = converge.corrections(image, 650, 10, converge.floored_correction)
    assert np.all(np.abs(rounded - offset) <= 1)
    assert floored[100:].mean() > offset + 1


def test_flat_noise_gives_no_row_sum_bias():
    two_level = converge.two_level_image(427, 5)
    for phase in (0, 8, 24):
        assert abs(converge.row_sums(two_level, 640 + phase).mean()) <= 4, phase

    # the outer taps still carry a bias of about 27 at phases 8 and 24 with noise 4
    noisy = converge.flat_image(427, 4.0, 6)
    assert abs(converge.row_sums(noisy, 640).mean()) <= 30
    for phase in (8, 24):
        assert abs(converge.row_sums(noisy, 640 + phase).mean()) <= 60, phase


def test_flat_noise_leaves_correction_near_zero():
    # S spreads by about 8 against a dead band of 16 at GAIN 4, so C wanders by several
    # steps even without a bias, and the bound only keeps it well short of the half row
    histories = [converge.corrections(converge.two_level_image(427, seed), 640, 4) for seed in range(4)]
    assert max(np.abs(history).max() for history in histories) <= 14
    assert abs(np.mean(histories)) <= 5

    history = converge.corrections(converge.flat_image(1127, 4.0, 4), 640, 8)
    assert np.abs(history).max() <= 3


def test_reset_gain_holds_flat_area_and_converges():
    gain = model.Config().gain
    for seed in range(4):
        history = converge.corrections(converge.two_level_image(427, seed), 640, gain)
        assert np.abs(history).max() <= 1, seed

    image = converge.periodic_image(400, 0.0, 0)
    for pitch in (663, 636):
        offset = converge.TRUE_PITCH * model.PHASES - pitch
        history = converge.corrections(image, pitch, gain)
        assert converge.rows_to_converge(history, offset) <= 4, pitch


def test_correction_converges_with_noise():
    image = converge.periodic_image(1127, 4.0, 7)
    for pitch in (663, 636):
        offset = converge.TRUE_PITCH * model.PHASES - pitch
        history = converge.corrections(image, pitch, 8)
        assert converge.rows_to_converge(history, offset) <= 10, pitch


# case files
def test_case_files_match_generator(tmp_path):
    for name, build in make_cases.CASES.items():
        pixels, config = build()
        make_cases.write_case(tmp_path, name, pixels, config)
    committed = ROOT / "tests" / "cases"
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in committed.glob("*.hex") if path.name != make_cases.MBIST_FILE)
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, generated, shallow=False)
    assert not mismatch and not errors
    assert sum(path.stat().st_size for path in committed.iterdir()) < 1 << 20


def test_case_file_layout():
    committed = ROOT / "tests" / "cases"
    assert "periodic" in make_cases.CASES
    for name in make_cases.CASES:
        words = {}
        for kind, digits in (("config", 8), ("pixels", 16), ("diffs", 9), ("rows", 8)):
            lines = (committed / f"{name}.{kind}.hex").read_text().splitlines()
            assert lines[0].startswith("//")
            assert all(re.fullmatch(f"[0-9a-f]{{{digits}}}", line) for line in lines[1:]), (name, kind)
            words[kind] = [int(line, 16) for line in lines[1:]]
        rows, pitch, gain, control, outputs = words["config"]
        assert outputs == rows - 127
        assert len(words["pixels"]) == 32 * rows
        assert len(words["diffs"]) == 64 * outputs
        assert len(words["rows"]) == 3 * outputs
        assert control & 0b101 == 0b101
        assert model.PITCH_MIN <= pitch <= model.PITCH_MAX and gain <= model.GAIN_MAX


# word input
def random_swath(rows, seed):
    return np.random.default_rng(seed).integers(0, 256, (rows, model.WIDTH))


def packed(word):
    return model.Word(sum(pixel << (8 * i) for i, pixel in enumerate(word.data)), word.sof, word.eol)


def test_receive_two_swaths_back_to_back():
    first = random_swath(130, 21)
    second = random_swath(129, 22)
    items = [model.Enable(True)] + list(model.swath_words(first)) + [packed(word) for word in model.swath_words(second)]
    reception = model.receive(items)
    assert len(reception.swaths) == 2
    assert np.array_equal(reception.swaths[0], first)
    assert np.array_equal(reception.swaths[1], second)
    assert reception.framing_count == 0


def test_receive_word_layout():
    word = model.Word(0x0807060504030201, sof=True)
    row = [word] + [model.Word(0) for _ in range(30)] + [model.Word(0, eol=True)]
    reception = model.receive([model.Enable(True)] + row)
    assert list(reception.swaths[0][0, :8]) == [1, 2, 3, 4, 5, 6, 7, 8]
    assert not reception.swaths[0][0, 8:].any()


def test_receive_drops_words_before_first_sof():
    pixels = random_swath(3, 23)
    early = [model.Word(tuple(range(8))), model.Word(7), model.Word(0, eol=True), model.Word(5)]
    items = [model.Enable(True)] + early + list(model.swath_words(pixels))
    reception = model.receive(items)
    assert reception.framing == [1, 2, 3, 4]
    assert len(reception.swaths) == 1
    assert np.array_equal(reception.swaths[0], pixels)


def test_receive_enable_cleared_mid_swath():
    interrupted = random_swath(240, 24)
    following = random_swath(130, 25)
    words = list(model.swath_words(interrupted))
    cut = 200 * model.WORDS_PER_ROW + 10
    items = [model.Enable(True)] + words[:cut] + [model.Enable(False), model.Enable(True)] + words[cut:]
    first_dropped = len(items)
    items += list(model.swath_words(following))
    dropped = range(cut + 3, first_dropped)

    reception = model.receive(items)
    assert reception.framing == list(dropped)
    assert len(dropped) == 40 * model.WORDS_PER_ROW - 10
    assert len(reception.swaths) == 2
    assert np.array_equal(reception.swaths[0], interrupted[:200])
    assert np.array_equal(reception.swaths[1], following)


def test_receive_eol_mismatch_keeps_count():
    pixels = random_swath(8, 26)
    items = [model.Enable(True)] + list(model.swath_words(pixels))
    missing = 1 + 3 * model.WORDS_PER_ROW + 31
    early = 1 + 5 * model.WORDS_PER_ROW + 7
    items[missing] = model.Word(items[missing].data)
    items[early] = model.Word(items[early].data, eol=True)
    reception = model.receive(items)
    assert reception.framing == [missing, early]
    assert len(reception.swaths) == 1
    assert np.array_equal(reception.swaths[0], pixels)


def test_receive_sof_off_word_zero_ignored():
    pixels = random_swath(6, 27)
    items = [model.Enable(True)] + list(model.swath_words(pixels))
    misplaced = [1 + 2 * model.WORDS_PER_ROW + 9, 1 + 4 * model.WORDS_PER_ROW + 31]
    for index in misplaced:
        items[index] = model.Word(items[index].data, sof=True, eol=items[index].eol)
    reception = model.receive(items)
    assert reception.framing == misplaced
    assert len(reception.swaths) == 1
    assert np.array_equal(reception.swaths[0], pixels)


def test_receive_rejects_transfer_while_disabled():
    words = list(model.swath_words(random_swath(2, 28)))
    with pytest.raises(ValueError):
        model.receive(words)
    with pytest.raises(ValueError):
        model.receive([model.Enable(True)] + words[:40] + [model.Enable(False)] + words[40:])
    reception = model.receive([model.Enable(True)] + words[:40] + [model.Enable(False), model.Enable(True)] + words[40:])
    assert reception.swaths[0].shape == (1, model.WIDTH)
    assert reception.framing == list(range(43, 67))
