import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import c2c_model as model

TRUE_PITCH = 20.3
ROWS = 1127
LOCK_ROWS = 2127
GAINS = (7, 8)
RESET_GAINS = {"1.0": 4, "1.1": model.Config().gain}
STEP = 1 / model.PHASES


def periodic_image(rows, noise, seed):
    pattern = np.random.default_rng(1)
    position = np.arange(rows)[:, None] / TRUE_PITCH
    image = np.full((rows, model.WIDTH), 128.0)
    for harmonic, amplitude in ((1, 50.0), (2, 25.0), (3, 12.0)):
        scale = pattern.uniform(0.3, 1.0, model.WIDTH)
        phase = pattern.uniform(0.0, 2 * np.pi, model.WIDTH)
        image += amplitude * scale * np.cos(2 * np.pi * harmonic * position + phase)
    if noise:
        image += np.random.default_rng(seed).normal(0.0, noise, image.shape)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def two_level_image(rows, seed):
    return np.random.default_rng(seed).integers(100, 102, (rows, model.WIDTH))


def flat_image(rows, noise, seed):
    image = 128.0 + np.random.default_rng(seed).normal(0.0, noise, (rows, model.WIDTH))
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def floored_correction(correction, row_sum, gain):
    step = row_sum >> gain
    return max(-model.CORRECTION_LIMIT, min(model.CORRECTION_LIMIT, correction - step))


def inner_gradient(pixels, position):
    row, _ = position
    return np.sign(pixels[row + 1] - pixels[row])


GRADIENTS = {"taps 0-3": None, "taps 1-2": inner_gradient}


def corrections(image, pitch, gain, rule=None, gradient=None):
    config = model.Config(pitch=pitch, gain=gain, tracking=True)
    rows = model.process_swath(image, config, correction_rule=rule, gradient_rule=gradient)
    return np.array([row.correction for row in rows])


def row_sums(image, pitch, gradient=None):
    config = model.Config(pitch=pitch, gain=0, tracking=False)
    return np.array([row.row_sum for row in model.process_swath(image, config, gradient_rule=gradient)])


def derived_bias(phase, taps, mean_step):
    # a sign from taps a and b adds (h[b] - h[a]) / 64 times half the mean of |p[b] - p[a]| to each column
    table = model.kernel_table()
    first, last = taps
    return model.WIDTH * (table[phase][last] - table[phase][first]) / 64 * mean_step / 2


def rows_to_converge(history, offset):
    outside = np.nonzero(np.abs(history - offset) > 1)[0]
    return int(outside[-1]) + 1 if len(outside) else 0


def first_within(history, offset):
    inside = np.nonzero(np.abs(history - offset) <= 1)[0]
    return int(inside[0]) if len(inside) else len(history)


def row_count(rows, history):
    return "never" if rows == len(history) else str(rows)


def main():
    true_steps = TRUE_PITCH * model.PHASES
    print("command: python3 model/converge.py")
    print(f"true pitch {TRUE_PITCH} rows ({true_steps:.1f} in 1/32 row), 256 columns, three harmonics a column")
    print()

    # slope of the row sum near lock
    clean = periodic_image(ROWS, 0.0, 0)
    sums = {}
    for pitch in (648, 651):
        config = model.Config(pitch=pitch, gain=0, tracking=False)
        sums[pitch] = np.mean([row.row_sum for row in model.process_swath(clean[:300], config)])
    slope = (sums[651] - sums[648]) / 3
    print(f"row sum slope near lock {slope:.0f} per 1/32 row")
    print()

    # pitch error of 0.4 row either way
    runs = []
    for gain in GAINS:
        for pitch in (round(true_steps + 0.4 * model.PHASES + 0.5), round(true_steps - 0.4 * model.PHASES - 0.5)):
            offset = true_steps - pitch
            history = corrections(clean, pitch, gain)
            runs.append((pitch, gain, offset, history))

    print("output row" + "".join(f"  PITCH {pitch} GAIN {gain}" for pitch, gain, _, _ in runs))
    for row in list(range(8)) + [50, 100, 500, len(runs[0][3]) - 1]:
        print(f"{row:10d}" + "".join(f"  {history[row]:+18d}" for _, _, _, history in runs))
    print()

    print("PITCH  GAIN  start error         true offset  rows to converge  final C  C after convergence")
    for pitch, gain, offset, history in runs:
        converged = rows_to_converge(history, offset)
        settled = history[converged:]
        print(f"{pitch:5d}  {gain:4d}  {-offset * STEP:+.3f} row ({-offset:+.1f})  {offset:+11.1f}  {converged:16d}  "
              f"{history[-1]:+7d}  {settled.min():+d} to {settled.max():+d}")
    print()

    # noise at lock
    lock_pitch = round(true_steps)
    lock_offset = true_steps - lock_pitch
    print(f"lock: PITCH {lock_pitch} (true offset {lock_offset:+.1f}), {LOCK_ROWS - 127} output rows, Gaussian pixel noise")
    print("noise  GAIN  rule     mean C  first half  second half  min C  max C  rows within one step")
    for noise in (2.0, 4.0):
        noisy = periodic_image(LOCK_ROWS, noise, 7)
        for gain in GAINS + (10,):
            for name, rule in (("zero", None), ("floored", floored_correction)):
                history = corrections(noisy, lock_pitch, gain, rule)
                half = len(history) // 2
                within = np.mean(np.abs(history - lock_offset) <= 1)
                print(f"{noise:5.1f}  {gain:4d}  {name:7s}  {history.mean():+6.2f}  {history[:half].mean():+10.2f}  "
                      f"{history[half:].mean():+11.2f}  {history.min():+5d}  {history.max():+5d}  {100 * within:19.1f}%")
    print()

    # noisy periodic image from lock and from 0.4 row either way
    print(f"noisy periodic image, {LOCK_ROWS - 127} output rows, C within one step of the true offset")
    print("noise  GAIN  gradient  PITCH  start error  rows to converge  mean C  min C  max C  rows within one step")
    for noise in (2.0, 4.0):
        noisy = periodic_image(LOCK_ROWS, noise, 7)
        for gain in GAINS:
            for name, gradient in GRADIENTS.items():
                for pitch in (lock_pitch, round(true_steps + 0.4 * model.PHASES + 0.5), round(true_steps - 0.4 * model.PHASES - 0.5)):
                    offset = true_steps - pitch
                    history = corrections(noisy, pitch, gain, gradient=gradient)
                    within = np.mean(np.abs(history - offset) <= 1)
                    print(f"{noise:5.1f}  {gain:4d}  {name:8s}  {pitch:5d}  {-offset * STEP:+8.3f} row  "
                          f"{rows_to_converge(history, offset):16d}  {history.mean() - offset:+6.2f}  "
                          f"{history.min() - offset:+5.1f}  {history.max() - offset:+5.1f}  {100 * within:19.1f}%")
    print("mean, min and max C are given relative to the true offset")
    print()

    # featureless areas
    flats = (("100 or 101", two_level_image(LOCK_ROWS, 3)), ("128, noise 4", flat_image(LOCK_ROWS, 4.0, 4)))
    print(f"featureless area, {LOCK_ROWS - 127} output rows, C starts at 0")
    print("image         PITCH  GAIN  gradient  mean C  min C  max C  final C  rows within one step of 0")
    for label, image in flats:
        for pitch in (640, 649):
            for gain in (4, 7, 8):
                for name, gradient in GRADIENTS.items():
                    history = corrections(image, pitch, gain, gradient=gradient)
                    within = np.mean(np.abs(history) <= 1)
                    print(f"{label:12s}  {pitch:5d}  {gain:4d}  {name:8s}  {history.mean():+6.2f}  {history.min():+5d}  "
                          f"{history.max():+5d}  {history[-1]:+7d}  {100 * within:25.1f}%")
    print()

    # residual bias of each gradient on a featureless area
    print(f"mean row sum on a featureless area with C held at 0, PITCH 640 + phase, {LOCK_ROWS - 127} output rows")
    print("derived: 256 (h[phase][b] - h[phase][a]) / 64 times half the mean of |p[b] - p[a]| for a sign from taps a and b")
    print("phase      100 or 101                    128, noise 4")
    print("       taps 1-2  taps 0-3    taps 1-2 derived  measured    taps 0-3 derived  measured   row sum std")
    noise_step = 2 * 4.0 / np.sqrt(np.pi)
    two_level, noisy = flats[0][1], flats[1][1]
    for phase in (0, 4, 8, 12, 16, 20, 24, 28):
        pitch = 640 + phase
        two_level_inner = row_sums(two_level, pitch, inner_gradient).mean()
        two_level_outer = row_sums(two_level, pitch).mean()
        noisy_inner = row_sums(noisy, pitch, inner_gradient)
        noisy_outer = row_sums(noisy, pitch)
        print(f"{phase:5d}  {two_level_inner:+8.2f}  {two_level_outer:+8.2f}    "
              f"{derived_bias(phase, (1, 2), noise_step):+16.1f}  {noisy_inner.mean():+8.1f}    "
              f"{derived_bias(phase, (0, 3), noise_step):+16.1f}  {noisy_outer.mean():+8.1f}  {noisy_outer.std():12.1f}")
    print(f"measured means carry a standard error of about {noisy_outer.std() / np.sqrt(len(noisy_outer)):.1f} (noise 4) "
          f"and {row_sums(two_level, 640).std() / np.sqrt(len(noisy_outer)):.1f} (100 or 101)")
    print()

    # GAIN at its reset value in each release
    print(f"GAIN at reset: {RESET_GAINS['1.0']} in release 1.0, {RESET_GAINS['1.1']} in releases 1.1 and 2.0; gradient from taps 0 and 3")
    print(f"featureless area, {LOCK_ROWS - 127} output rows, C starts at 0")
    print("image         PITCH  release  GAIN  mean C  min C  max C  rows within one step of 0")
    for label, image in flats:
        for pitch in (640, 649):
            for release, gain in RESET_GAINS.items():
                history = corrections(image, pitch, gain)
                within = np.mean(np.abs(history) <= 1)
                print(f"{label:12s}  {pitch:5d}  {release:>7s}  {gain:4d}  {history.mean():+6.2f}  {history.min():+5d}  "
                      f"{history.max():+5d}  {100 * within:25.1f}%")
    print()

    print(f"periodic image, PITCH 0.42 row off, {ROWS - 127} output rows without noise and {LOCK_ROWS - 127} with noise 4")
    print("noise  PITCH  true offset  release  GAIN  first row within one step  rows to converge  min C  max C  "
          "rows within one step")
    start_pitches = (round(true_steps + 0.4 * model.PHASES + 0.5), round(true_steps - 0.4 * model.PHASES - 0.5))
    for noise, image in ((0.0, clean), (4.0, periodic_image(LOCK_ROWS, 4.0, 7))):
        for pitch in start_pitches:
            offset = true_steps - pitch
            for release, gain in RESET_GAINS.items():
                history = corrections(image, pitch, gain)
                first = row_count(first_within(history, offset), history)
                converged = row_count(rows_to_converge(history, offset), history)
                within = np.mean(np.abs(history - offset) <= 1)
                print(f"{noise:5.1f}  {pitch:5d}  {offset:+11.1f}  {release:>7s}  {gain:4d}  {first:>25s}  {converged:>16s}  "
                      f"{history.min():+5d}  {history.max():+5d}  {100 * within:19.1f}%")
    print("rows to converge counts the output rows up to the last one more than one step from the true offset")


if __name__ == "__main__":
    main()
