import cmath
import math
import multiprocessing
import os
import sys

from qpsk_signal import DpQpskSource
from tracker_model import (DET_SYMBOLS, RESET_DET_GAIN, RESET_GAIN, TONE_SHIFT, WEIGHT_ONE, converged_weights,
                           steer, symbol_errors, symbol_products, symbol_tones, weighted_error)

SYMBOLS = 8192
STEP = 1.0 / 32.0
SEED = 20
DGDS = tuple(k / 32 for k in range(17))
TABLE_DGDS = DGDS[::4]
ROTATIONS = tuple(range(0, 181, 5))
PHASES = (0, 90)
FIXED_DET_GAIN = 0x023
# noise of 1 LSB rms takes the samples off the rounding grid, as in a real receiver
TABLE_NOISE = 1.0
WEAK_GAINS = (0.67, 0.25)
# one task per DGD, returned in order, which keeps the output equal to a serial run
PROCESSES = 8


def means(source, polarizations):
    errors = [0, 0, 0]
    tones = [0, 0, 0]
    samples = [source.receive(*pair) for pair in polarizations]
    count = 0
    for k in range(1, len(samples) // 2):
        symbol = symbol_errors(symbol_products(samples[2 * k - 2], samples[2 * k - 1], samples[2 * k]))
        tone = symbol_tones(samples[2 * k], samples[2 * k + 1])
        for c in range(3):
            errors[c] += symbol[c]
            tones[c] += tone[c]
        count += 1
    return [e / count for e in errors], [t / count for t in tones]


def measure(dgd, rotations=ROTATIONS, phases=PHASES, symbols=SYMBOLS, seed=SEED, step=STEP, noise=0.0):
    # slopes of eX, eY, eS from offsets of +-step, and the mean tones taken midway between them
    streams = []
    for sign in (-1, 1):
        source = DpQpskSource(seed, dgd=dgd, offset=lambda n, d=sign * step: d)
        streams.append([source.polarizations(n) for n in range(2 * symbols + 2)])
    points = {}
    for rotation in rotations:
        for phase in phases:
            results = [means(DpQpskSource(seed, dgd=dgd, rotation_deg=rotation, phase_deg=phase, noise=noise), stream)
                       for stream in streams]
            (low, low_tones), (high, high_tones) = results
            slopes = tuple((h - l) / (2 * step) for l, h in zip(low, high))
            tones = tuple((l + h) / 2 for l, h in zip(low_tones, high_tones))
            errors = tuple((l + h) / 2 for l, h in zip(low, high))
            points[(rotation, phase)] = (slopes, tones, errors, (low, low_tones, high, high_tones, step))
    return points


LINE_OFFSETS = 8
GRID = 256
FOLLOW_STEP = 1.0 / 32.0


def measure_lines(dgd, rotations=ROTATIONS, phases=PHASES, symbols=SYMBOLS, seed=SEED, noise=0.0):
    # each detector's mean tone and error at offsets across a symbol, fitted by its symbol-rate line
    streams = []
    for k in range(LINE_OFFSETS):
        source = DpQpskSource(seed, dgd=dgd, offset=lambda n, d=k / LINE_OFFSETS: d)
        streams.append([source.polarizations(n) for n in range(2 * symbols + 2)])
    lines = {}
    for rotation in rotations:
        for phase in phases:
            tone_line = [0j, 0j, 0j]
            error_line = [0j, 0j, 0j]
            for k, stream in enumerate(streams):
                source = DpQpskSource(seed, dgd=dgd, rotation_deg=rotation, phase_deg=phase, noise=noise)
                errors, tones = means(source, stream)
                turn = cmath.exp(-2j * math.pi * k / LINE_OFFSETS) * 2 / LINE_OFFSETS
                for c in range(3):
                    tone_line[c] += tones[c] * turn
                    error_line[c] += errors[c] * turn
            lines[(rotation, phase)] = (tuple(tone_line), tuple(error_line))
    return lines


def value_at(line, offset):
    return (line * cmath.exp(2j * math.pi * offset)).real


def slope_at(line, offset):
    return -2 * math.pi * (line * cmath.exp(2j * math.pi * offset)).imag


def weights_at(point, offset, steered):
    if not steered:
        return (WEIGHT_ONE, WEIGHT_ONE, WEIGHT_ONE)
    tone_line, error_line = point
    return converged(tuple(value_at(l, offset) for l in tone_line), tuple(value_at(l, offset) for l in error_line))


def weighted(point, offset, weights, det_gain, of=value_at):
    errors = tuple(of(l, offset) for l in point[1])
    return weighted_error(steer(errors, weights), det_gain) / WEIGHT_ONE


def followed_error(point, offset, det_gain, steered):
    return weighted(point, offset, weights_at(point, offset, steered), det_gain)


def lock_points(point, det_gain, steered):
    # falling zeros of the mean weighted error with the weights settled at each offset
    values = [followed_error(point, i / GRID, det_gain, steered) for i in range(GRID)]
    span = max(abs(v) for v in values)
    locks = []
    for i in range(GRID):
        high, low = values[i], values[(i + 1) % GRID]
        if high > 0 >= low and high - low < 0.25 * span:
            left, right = i / GRID, (i + 1) / GRID
            for _ in range(30):
                middle = (left + right) / 2
                if followed_error(point, middle, det_gain, steered) > 0:
                    left = middle
                else:
                    right = middle
            locks.append((left + right) / 2)
    return locks


def lock_gains(point, det_gain, steered=True):
    # the gain at each lock point, with the weights held (steered) and settled at each offset (followed),
    # as slopes per symbol of a falling error
    gains = []
    for lock in lock_points(point, det_gain, steered):
        held = -weighted(point, lock, weights_at(point, lock, steered), det_gain, slope_at)
        settled = -(followed_error(point, lock + FOLLOW_STEP, det_gain, steered)
                    - followed_error(point, lock - FOLLOW_STEP, det_gain, steered)) / (2 * FOLLOW_STEP)
        gains.append((lock, held, settled))
    return gains


def lowest_gains(point, det_gain, steered=True):
    gains = lock_gains(point, det_gain, steered)
    if not gains:
        return None, 0.0, 0.0
    lock, held, settled = min(gains, key=lambda g: min(g[1], g[2]))
    return lock, held, settled


def converged(tones, errors):
    # a leaky accumulator settles at 2^TONE_SHIFT times the mean tone or error
    return converged_weights(tuple(int(round(t * (1 << TONE_SHIFT))) for t in tones),
                             tuple(int(round(e * (1 << TONE_SHIFT))) for e in errors))


def adapted_slope(point, det_gain):
    return weighted_error(steer(point[0], converged(point[1], point[2])), det_gain) / WEIGHT_ONE


def survey(dgd):
    # lines and lowest lock gains of every point at one DGD
    points = measure_lines(dgd, noise=TABLE_NOISE)
    gains = {key: (lowest_gains(point, FIXED_DET_GAIN, steered=False), lowest_gains(point, RESET_DET_GAIN))
             for key, point in points.items()}
    return points, gains


def sweep(processes=PROCESSES):
    if processes > 1:
        with multiprocessing.Pool(processes) as pool:
            results = pool.map(survey, DGDS, chunksize=1)
    else:
        results = [survey(dgd) for dgd in DGDS]
    return dict(zip(DGDS, results))


def sign_rule_check(table):
    # every detector whose tone stands clear of the noise has an error slope of the opposite sign
    checked = broken = 0
    for points, _ in table.values():
        for tone_line, error_line in points.values():
            for tone, error in zip(tone_line, error_line):
                if abs(value_at(tone, 0.0)) >= 4.0:
                    checked += 1
                    broken += (slope_at(error, 0.0) < 0) != (value_at(tone, 0.0) > 0)
    return checked, broken


def loop_gain(det_gain, window, dgd=0.0, rotation=0, phase=0, det_symbols=DET_SYMBOLS, symbols=SYMBOLS, noise=0.0):
    # full correction is tau = -128 * offset, with the offset in symbol periods
    point = measure(dgd, (rotation,), (phase,), symbols, noise=noise)[(rotation, phase)]
    per_word = det_symbols * adapted_slope(point, det_gain)
    gain = round(-128 * 2 ** 24 / (window * per_word))
    return max(-(1 << 19), min((1 << 19) - 1, gain)), per_word


def table_gains(table, nominals):
    # fixed, steered and followed gain of every point, relative to DGD 0 and rotation 0
    gains = {}
    for dgd, (_, lowest) in table.items():
        for key, ((_, fixed, _), (_, steered, followed)) in lowest.items():
            gains[(dgd, key)] = (fixed / nominals[0], steered / nominals[1], followed / nominals[1])
    return gains


def unlocked(table):
    # points where the search finds no falling zero, with either weighting
    return [(dgd, key) for dgd, (_, lowest) in table.items() for key, (fixed, steered) in lowest.items()
            if fixed[0] is None or steered[0] is None]


def wrapped(head, items, width=100):
    lines = [head]
    for item in items:
        if len(lines[-1]) + len(item) + 1 > width:
            lines.append("   ")
        lines[-1] += " " + item
    return lines


def extremes(gains, column, phase):
    rows = []
    for dgd in DGDS:
        values = [(gains[(dgd, (r, phase))][column], r) for r in ROTATIONS]
        rows.append((dgd, min(values), max(values)))
    return rows


def report(table):
    nominal_fixed, nominal_steered = table[0.0][1][(0, 0)]
    nominals = (nominal_fixed[1], nominal_steered[1])
    gains = table_gains(table, nominals)
    checked, broken = sign_rule_check(table)
    lines = ["generated by model/detector_gain.py", ""]
    lines.append("gain: slope of the mean weighted symbol error u against a common timing offset at the lock point,")
    lines.append("divided by the same design's slope at DGD 0, rotation 0. The lock point is a falling zero of u")
    lines.append("with the weights settled at each offset, where a clock loop that reads loop_err holds the phase;")
    lines.append("where u falls through zero twice in a symbol, the lower gain is given. The undelayed principal")
    lines.append("state has its optimum at zero offset, and the other state lags by the DGD. The states are rotated")
    lines.append("onto X and Y by the rotation a and the relative phase phi. Each detector's mean tone and error are")
    lines.append("taken at %d offsets across the symbol, %d symbols each, and fitted by the symbol-rate line."
                 % (LINE_OFFSETS, SYMBOLS))
    lines.append("Raised-cosine pulse, roll-off 0.35, symbols of 13 LSB, 6-bit samples, model arithmetic.")
    lines.append("")
    lines.append("fixed: weights (3, 2, 0), DET_GAIN 0x%03x, applied as they are" % FIXED_DET_GAIN)
    lines.append("steered: DET_GAIN 0x%03x, each weight scaled by its detector's steering weight, from the" % RESET_DET_GAIN)
    lines.append("accumulators at their converged values, 2^%d times the mean tone and error, held at the lock" % TONE_SHIFT)
    lines.append("followed: the steered design with the weights settled at each offset, the gain against an offset")
    lines.append("that changes much more slowly than the accumulators' time constant (slope over +-T/32)")
    lines.append("samples: noise of %.1f LSB rms added before rounding, so that they do not sit on the rounding grid" % TABLE_NOISE)
    lines.append("nominal slope per symbol: fixed %.0f, steered %.0f" % nominals)
    lines.append("")
    lines.append("sign rule: a detector's error slope has the sign opposite to its mean tone |on-time|^2 - |mid|^2")
    lines.append("detectors with |mean tone| >= 4 at zero offset: %d, with the rule broken: %d" % (checked, broken))
    missing = unlocked(table)
    lines.append("points where the search finds no lock point: %s"
                 % (", ".join("DGD %g, rotation %d, phase %d" % (d, r, p) for d, (r, p) in missing) or "none"))
    lines.append("")
    lines.append("The tables per rotation give DGD in steps of T/8, and the minimum and maximum below in steps of T/32.")
    lines.append("")
    for phase in PHASES:
        lines.append("phase %d deg       fixed (3, 2, 0)                              steered 0x%03x" % (phase, RESET_DET_GAIN))
        lines.append("  rotation  " + " ".join("%7.3f" % d for d in TABLE_DGDS) + "    "
                     + " ".join("%7.3f" % d for d in TABLE_DGDS))
        for r in ROTATIONS:
            old = [gains[(d, (r, phase))][0] for d in TABLE_DGDS]
            new = [gains[(d, (r, phase))][1] for d in TABLE_DGDS]
            lines.append("  %8d  " % r + " ".join("%7.2f" % v for v in old) + "    " + " ".join("%7.2f" % v for v in new))
        lines.append("")
    lines.append("minimum and maximum gain over the rotations 0 to 180 deg, with the rotation where they occur")
    lines.append("  phase    DGD T    fixed min        fixed max        steered min      steered max      followed min     followed max")
    for phase in PHASES:
        rows = zip(extremes(gains, 0, phase), extremes(gains, 1, phase), extremes(gains, 2, phase))
        for (dgd, old_min, old_max), (_, new_min, new_max), (_, slow_min, slow_max) in rows:
            lines.append("  %5d  %7.5f  " % (phase, dgd) + "  ".join("%6.2f at %3d" % v for v in (old_min, old_max, new_min, new_max, slow_min, slow_max)))
    lines.append("")
    lines.append("points (DGD T, rotation deg) where the steered or the followed gain is below the limit")
    for phase in PHASES:
        for limit in WEAK_GAINS:
            below = ["(%g, %d)" % (d, r) for d in DGDS for r in ROTATIONS if min(gains[(d, (r, phase))][1:]) < limit]
            lines.extend(wrapped("  phase %2d deg, below %.2f:" % (phase, limit), below or ["none"]))
    lines.append("")
    weak = gains[(0.5, (45, 90))][1]
    tones = [abs(line) for line in table[0.5][0][(45, 90)][0]]
    lines.append("DGD T/2, rotation 45 deg, phase 90 deg: steered gain %.2f. X, Y and (X+Y)/2 carry no timing" % weak)
    lines.append("tone there (tone line amplitudes %s), so no weighting of the three detectors has gain."
                 % ", ".join("%.1f" % t for t in tones))
    lines.append("")
    gain, per_word = loop_gain(RESET_DET_GAIN, 48, noise=TABLE_NOISE)
    lines.append("word error slope at DGD 0 with DET_GAIN 0x%03x: %.0f per symbol period" % (RESET_DET_GAIN, per_word))
    lines.append("GAIN for WINDOW 48: %d (0x%05x). GAIN is positive because the detector error falls when the" % (gain, gain & 0xFFFFF))
    lines.append("samples are late and tau = -128 * offset corrects an offset in symbol periods. It scales with")
    lines.append("the inverse square of the signal level. The reset GAIN of %d corrects %.2f of a constant offset"
                 % (RESET_GAIN, RESET_GAIN / gain))
    lines.append("at DGD 0 on this signal.")
    return lines


def main():
    table = sweep()
    text = "\n".join(report(table)) + "\n"
    sys.stdout.write(text)
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "detector_gain.txt"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
