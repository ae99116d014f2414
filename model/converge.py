import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import c2c_model as model

TRUE_PITCH = 20.3
ROWS = 1127
LOCK_ROWS = 2127
GAINS = (7, 8)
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


def floored_correction(correction, row_sum, gain):
    step = row_sum >> gain
    return max(-model.CORRECTION_LIMIT, min(model.CORRECTION_LIMIT, correction - step))


def corrections(image, pitch, gain, rule=None):
    config = model.Config(pitch=pitch, gain=gain, tracking=True)
    return np.array([row.correction for row in model.process_swath(image, config, correction_rule=rule)])


def rows_to_converge(history, offset):
    outside = np.nonzero(np.abs(history - offset) > 1)[0]
    return int(outside[-1]) + 1 if len(outside) else 0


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


if __name__ == "__main__":
    main()
