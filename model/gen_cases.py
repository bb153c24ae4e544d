import math
import os
import random
import sys

import tracker_model as tm
from detector_gain import lock_points, loop_gain, measure_lines
from qpsk_signal import DpQpskSource, random_word, sinusoid

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

CORE_RESET_EDGES = 40
APB_RESET_EDGES = 3
FIRST_ACCEPT = CORE_RESET_EDGES + 4
TRAFFIC_START = 170
LATENCY = 69


def core_time(j):
    return tm.core_edge_time(j)


def program(*writes):
    operations = [("reset", APB_RESET_EDGES)]
    for address, data in writes:
        operations.append(("write", address, data))
    return operations


def at(j, *operations):
    return [("until", core_time(j))] + list(operations)


def write(address, data):
    return ("write", address, data)


def read(address):
    return ("read", address)


def read_all():
    return [read(tm.ADDR_CTRL), read(tm.ADDR_WINDOW), read(tm.ADDR_GAIN), read(tm.ADDR_DET_GAIN)]


class Stimulus:
    def __init__(self, length, seed, source=None):
        self.length = length
        self.random = random.Random(seed)
        self.source = source
        self.rst_n = [0 if j < CORE_RESET_EDGES else 1 for j in range(length)]
        self.valid = [0] * length
        self.words = {}

    def set_valid(self, first, last, value=1):
        for j in range(first, min(last, self.length)):
            self.valid[j] = value

    def core_reset(self, first, count):
        for j in range(first, first + count):
            self.rst_n[j] = 0

    def build(self, word_for=None):
        stim = []
        for j in range(self.length):
            if self.valid[j] and self.rst_n[j]:
                lanes = word_for(j) if word_for else self.source.word(j)
            else:
                lanes = random_word(self.random)
            stim.append((self.rst_n[j], self.valid[j], lanes))
        return stim


def jitter_source(seed, amplitude, period, dgd=0.0, rotation=0.0):
    offset = sinusoid(amplitude, period)
    return DpQpskSource(seed, dgd=dgd, rotation_deg=rotation, offset=offset), offset


def hex_or_x(value, digits):
    return "x" if value is None else format(value & ((1 << (4 * digits)) - 1), "0%dx" % digits)


def bit_or_x(value):
    return "x" if value is None else str(int(bool(value)))


def undefined_data_ranges(rst_n):
    ranges = []
    j = 0
    while j < len(rst_n):
        if rst_n[j] == 0:
            start = j
            while j < len(rst_n) and rst_n[j] == 0:
                j += 1
            ranges.append((start, j + 4 + LATENCY))
        else:
            j += 1
    return ranges


class Run:
    def __init__(self, name, description, stim, operations, rst_n, notes=None, det_symbols=tm.DET_SYMBOLS):
        self.name = name
        self.description = description
        self.stim = stim
        self.operations = operations
        self.rst_n = rst_n
        self.info = list(notes or [])
        self.det_symbols = det_symbols
        self.offsets = []
        self.states = []
        self.problems = []

    def simulate(self):
        def trace(tracker, j):
            self.offsets.append(tracker.broadcast)
            self.states.append(HandshakeState(tracker))

        result = tm.simulate(self.stim, self.operations, self.det_symbols, trace=trace)
        self.tracker, self.master, self.core_expect, self.apb_stim, self.apb_expect = result
        return self

    def state_before_apb_edge(self, i):
        return self.states[(tm.apb_edge_time(i) - tm.core_edge_time(0) - 1) // tm.CORE_PERIOD_PS]

    def status_reads(self):
        reads = []
        for i, op, *data in self.master.log:
            if op[0] in ("read", "poll") and op[1] == tm.ADDR_STATUS:
                reads.append((i - 1, self.apb_expect[i - 1][2]))
        return reads

    # a poll that reads 0 must find the core running the committed set
    def check_polls(self):
        lines = []
        for i, op, *data in self.master.log:
            if op[0] != "poll" or data[0] != 0:
                continue
            state = self.state_before_apb_edge(i - 1)
            runs_committed = state.core_set == state.committed_set
            lines.append("status_zero answered at edge %d core runs the committed set %d" % (i - 1, runs_committed))
            if not runs_committed:
                self.problems.append("STATUS read 0 at apb edge %d while the core runs another set" % (i - 1))
        return lines

    def offset_for_word(self, w):
        j = w + 64
        return tm.to_signed(self.offsets[j], 7) if 0 <= j < len(self.offsets) and self.offsets[j] is not None else None

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        undefined = undefined_data_ranges(self.rst_n)
        problems = []
        defined_from = undefined[0][1] if undefined else 0

        with open(os.path.join(folder, "core.stim"), "w") as handle:
            for rst_n, valid, lanes in self.stim:
                handle.write("%d %d %s\n" % (rst_n, valid, tm.word_hex(lanes)))

        with open(os.path.join(folder, "core.expect"), "w") as handle:
            for j, (valid, lanes, loop_valid, loop_err) in enumerate(self.core_expect):
                forced = any(first <= j < last for first, last in undefined)
                data = "x" if forced or lanes is None else tm.word_hex(lanes)
                if j >= defined_from and not forced and lanes is None:
                    problems.append("core edge %d data unknown" % j)
                if j >= FIRST_ACCEPT and None in (valid, loop_valid, loop_err):
                    problems.append("core edge %d control output unknown" % j)
                handle.write("%s %s %s %s\n" % (bit_or_x(valid), data, bit_or_x(loop_valid), hex_or_x(loop_err, 4)))

        with open(os.path.join(folder, "apb.stim"), "w") as handle:
            for presetn, psel, penable, pwrite, paddr, pwdata in self.apb_stim:
                handle.write("%d %d %d %d %02x %08x\n" % (presetn, psel, penable, pwrite, paddr, pwdata))

        with open(os.path.join(folder, "apb.expect"), "w") as handle:
            in_reset = apb_reset_edges(self.apb_stim)
            for i, (pready, pslverr, prdata) in enumerate(self.apb_expect):
                if pready is None:
                    line = "x x x"
                elif pready == 0 and not in_reset[i]:
                    line = "0 x x"
                else:
                    line = "%d %d %s" % (pready, pslverr, hex_or_x(prdata, 8))
                if i >= 2 * APB_RESET_EDGES and pready is None:
                    problems.append("apb edge %d output unknown" % i)
                handle.write(line + "\n")

        valid_in = sum(1 for j, (rst_n, valid, _) in enumerate(self.stim) if valid and rst_n)
        valid_out = sum(1 for out in self.core_expect if out[0])
        info = [
            "generator model/gen_cases.py",
            "description " + self.description,
            "cycles %d" % len(self.stim),
            "apb_cycles %d" % len(self.apb_stim),
            "core_period_ps %d" % tm.CORE_PERIOD_PS,
            "det_symbols %d" % self.det_symbols,
            "first_defined_data_cycle %d" % defined_from,
            "words_sampled_valid %d" % valid_in,
            "words_launched_valid %d" % valid_out,
        ]
        for j, values, changed in self.tracker.set_events:
            info.append("set_taken edge %d bypass %d window %d gain 0x%05x det_gain 0x%03x clear %d"
                        % ((j,) + tuple(values) + (int(bool(changed)),)))
        for i, op, *data in self.master.log:
            if op[0] == "write":
                info.append("apb_write_done edge %d addr 0x%02x data 0x%08x" % (i, op[1], op[2]))
            elif op[0] == "poll":
                info.append("apb_poll_done edge %d addr 0x%02x data 0x%08x" % (i, op[1], data[0]))
            else:
                info.append("apb_read_done edge %d addr 0x%02x" % (i, op[1]))
        info.extend(self.info)
        if problems:
            info.append("unknown_outputs %d first %s" % (len(problems), problems[0]))
        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write("\n".join(info) + "\n")
        return problems + self.problems


class HandshakeState:
    # apb and core side of the set handshake after one core edge
    def __init__(self, tracker):
        self.hub_held = tracker.hub_reset_copy == 0
        self.apb_held = tracker.apb_sync[1] == 0
        self.request = tracker.request
        self.acknowledge = tracker.acknowledge
        self.acknowledge_sync = tracker.acknowledge_sync[1]
        self.core_set = tracker.core_set
        self.committed_set = tracker.committed_set


def apb_reset_edges(apb_stim):
    history = [None, None]
    flags = []
    for drive in apb_stim:
        flags.append(history[1] == 0)
        history = [drive[0], history[0]]
    return flags


def residual_lines(run, offset, first_word, last_word, limit=None, label=""):
    tracked = []
    untracked = []
    for w in range(first_word, last_word):
        tau = run.offset_for_word(w)
        if tau is None:
            continue
        delta = offset(tm.LANES * w + tm.LANES // 2)
        tracked.append((delta + tau / 128.0) ** 2)
        untracked.append(delta ** 2)
    rms_tracked = math.sqrt(sum(tracked) / len(tracked))
    rms_untracked = math.sqrt(sum(untracked) / len(untracked))
    lines = ["residual_words %d to %d" % (first_word, last_word - 1),
             "residual_rms_untracked_symbols %.4f" % rms_untracked,
             "residual_rms_tracked_symbols %.4f" % rms_tracked]
    if limit is not None:
        ratio = rms_tracked / rms_untracked
        if ratio > limit:
            run.problems.append("%stracked residual %.3f of the untracked one, limit %.2f" % (label, ratio, limit))
        lines.append("residual_ratio %.3f limit %.2f %s" % (ratio, limit, "met" if ratio <= limit else "MISSED"))
    return [label + line for line in lines]


def tracking_gain(det_gain, window, dgd=0.0, rotation=0):
    gain, per_word = loop_gain(det_gain, window, dgd, rotation, 0, tm.DET_SYMBOLS)
    return gain & 0xFFFFF, ["gain_derivation word error slope %.0f per symbol, window %d, gain %d" % (per_word, window, gain)]


# runs

def run_workload():
    length = 1000
    source, _ = jitter_source(101, 0.05, 300)
    stim = Stimulus(length, 1, source)
    stim.set_valid(FIRST_ACCEPT, length)
    operations = [("reset", APB_RESET_EDGES)] + read_all() + [write(tm.ADDR_CTRL, 0)]
    return Run("workload", "valid in every cycle from the first accepted word, default registers, jitter 0.05 symbol",
               stim.build(), operations, stim.rst_n)


def run_jitter(name, dgd, seed, description):
    length = 1400
    amplitude, period = 0.25, 320
    source, offset = jitter_source(seed, amplitude, period, dgd)
    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 48, dgd)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_WINDOW, 48), (tm.ADDR_GAIN, gain), (tm.ADDR_DET_GAIN, tm.RESET_DET_GAIN),
                         (tm.ADDR_CTRL, 0))
    notes.append("jitter amplitude_symbols %.3f period_words %d dgd_symbols %.3f rotation_deg 0" % (amplitude, period, dgd))
    run = Run(name, description, stim.build(), operations, stim.rst_n, notes).simulate()
    run.info.extend(residual_lines(run, offset, TRAFFIC_START + 100, length - LATENCY))
    return run


def run_jitter_rotated():
    # the gain is the one for DGD 0, as software that does not know the channel would set it
    length = 3200
    turn = 1600
    amplitude, period, dgd = 0.2, 320, 0.5
    seed = 222
    first, offset = jitter_source(seed, amplitude, period, dgd, 22.5)
    second, _ = jitter_source(seed, amplitude, period, dgd, 45.0)
    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    stim = Stimulus(length, seed)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_WINDOW, 48), (tm.ADDR_GAIN, gain), (tm.ADDR_DET_GAIN, tm.RESET_DET_GAIN),
                         (tm.ADDR_CTRL, 0))
    notes.append("jitter amplitude_symbols %.3f period_words %d dgd_symbols %.3f phase_deg 0" % (amplitude, period, dgd))
    notes.append("rotation_deg 22.5 up to word %d, 45.0 from it" % (turn - 1))
    run = Run("jitter_rotated", "sinusoidal jitter with half-symbol DGD, principal states rotated by 22.5 degrees"
              " and then by 45 degrees, reset weights and the DGD 0 gain",
              stim.build(lambda j: (first if j < turn else second).word(j)), operations, stim.rst_n, notes).simulate()
    run.info.extend(residual_lines(run, offset, 800, turn, limit=0.5, label="rotation_22.5 "))
    run.info.extend(residual_lines(run, offset, turn + 700, length - LATENCY, limit=0.5, label="rotation_45 "))
    return run


def quiet_then_sinusoid(amplitude, period, first_word):
    start = tm.LANES * first_word
    samples = period * tm.LANES
    return lambda n: 0.0 if n < start else amplitude * math.sin(2.0 * math.pi * (n - start) / samples)


def rms_about_mean(values):
    mean = sum(values) / len(values)
    return math.sqrt(sum((v - mean) ** 2 for v in values) / len(values))


QUIET_BOUND = 4
RESIDUAL_LIMIT = 0.5


def run_dgd_quarter():
    # reset values throughout; the undelayed state on X at its optimum and the state delayed by T/4 on Y
    settle, jitter_start, length = 1000, 3000, 6100
    amplitude, period, dgd = 0.06, 1500, 0.25
    seed = 232
    offset = quiet_then_sinusoid(amplitude, period, jitter_start)
    source = DpQpskSource(seed, dgd=dgd, offset=offset)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["jitter amplitude_symbols %.3f period_words %d dgd_symbols %.3f rotation_deg 0 from word %d"
             % (amplitude, period, dgd, jitter_start)]
    run = Run("dgd_quarter", "DGD T/4 with the principal states on X and Y and the reset values, no jitter up to word"
              " %d and slow sinusoidal jitter from it" % jitter_start,
              stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n, notes).simulate()

    check_quiet(run, settle, jitter_start)
    check_slow_jitter(run, offset, jitter_start + 500, length - LATENCY)
    write_input_offsets(run, offset, length)
    return run


def design_lock(dgd, rotation=0.0, phase=0):
    # lock point nearest the optimum of the undelayed state, in symbols, for a signal without noise
    point = measure_lines(dgd, (rotation,), (phase,), symbols=4096)[(rotation, phase)]
    locks = [lock - round(lock) for lock in lock_points(point, tm.RESET_DET_GAIN, True)]
    return min(locks, key=abs)


def run_dgd_five_sixteenths():
    # reset values throughout, the input held at the lock point and the principal states on X and Y
    settle, jitter_start, period = 1000, 11000, 3000
    amplitude, dgd = 0.06, 0.3125
    seed = 252
    length = jitter_start + 2 * period + LATENCY
    lock = design_lock(dgd)
    jitter = quiet_then_sinusoid(amplitude, period, jitter_start)
    offset = lambda n: lock + jitter(n)
    source = DpQpskSource(seed, dgd=dgd, rotation_deg=0.0, phase_deg=0.0, offset=offset)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["lock_offset_symbols %+.4f (%+.2f/64 sample)" % (lock, 128.0 * lock),
             "jitter centre_symbols %+.4f amplitude_symbols %.3f period_words %d dgd_symbols %.4f rotation_deg 0"
             " phase_deg 0 from word %d" % (lock, amplitude, period, dgd, jitter_start)]
    run = Run("dgd_five_sixteenths", "DGD 5T/16 with the principal states on X and Y and the reset values, the input"
              " held at the lock point up to word %d and slow sinusoidal jitter around it from there" % jitter_start,
              stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n, notes).simulate()

    check_quiet(run, settle, jitter_start)
    check_slow_jitter(run, offset, jitter_start + 500, length - LATENCY)
    write_input_offsets(run, offset, length)
    return run


def run_class_change():
    # reset values, DGD T/4 with the states rotated by 45 degrees: the sum detector carries the
    # state that lags, so every partition changes class once its count has passed
    length = 6500
    seed = 262
    source = DpQpskSource(seed, dgd=0.25, rotation_deg=45.0, phase_deg=0.0)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["dgd_symbols 0.250 rotation_deg 45 phase_deg 0, no jitter, reset values"]
    run = Run("class_change", "DGD T/4 with the states rotated by 45 degrees and the reset values, long enough for"
              " the partitions to change class", stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n,
              notes).simulate()
    for first, last in ((1000, 3000), (5500, length - LATENCY)):
        taus = [run.offset_for_word(w) for w in range(first, last)]
        run.info.append("words %d to %d offset_mean %.2f/64" % (first, last - 1, sum(taus) / len(taus)))
    return run


RETURN_SEGMENTS = ((6000, 135.0), (10000, 45.0), (12000, 0.0))
RETURN_QUIET_WORDS = 4000


def run_class_return():
    # reset values, DGD T/4: at 135 degrees the cross term is large and class 1 suits it, so no partition
    # changes; at 45 degrees every partition takes class 0; at 0 degrees every partition returns to class 1,
    # which follows the state that leads
    seed = 302
    starts, sources, start = [], [], TRAFFIC_START
    for k, (words, rotation) in enumerate(RETURN_SEGMENTS):
        starts.append(start)
        sources.append(DpQpskSource(seed + 1000 * k, dgd=0.25, rotation_deg=rotation))
        start += words
    end = start
    length = end + LATENCY

    def word(j):
        k = max(i for i, first in enumerate(starts) if j >= first) if j >= starts[0] else 0
        return sources[k].word(j)
    stim = Stimulus(length, seed)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["dgd_symbols 0.250 phase_deg 0, rotation_deg %s from words %s, no jitter, reset values"
             % (" ".join("%.0f" % r for _, r in RETURN_SEGMENTS), " ".join("%d" % w for w in starts))]
    classes = []

    def trace(tracker, j):
        run.offsets.append(tracker.broadcast)
        run.states.append(HandshakeState(tracker))
        classes.append(None if None in tracker.frames else "".join("1" if f.negative_class else "0"
                                                                       for f in tracker.frames))

    run = Run("class_return", "DGD T/4 with the states rotated by 135, then 45 and then 0 degrees, with the reset"
              " values: class 1 holds at 135, class 0 is taken at 45, and class 1 returns at 0",
              stim.build(word), [("reset", APB_RESET_EDGES)], stim.rst_n, notes)
    run.tracker, run.master, run.core_expect, run.apb_stim, run.apb_expect = tm.simulate(
        run.stim, run.operations, run.det_symbols, trace=trace)
    for (words, rotation), first, wanted in zip(RETURN_SEGMENTS, starts, ("11111111", "00000000", "11111111")):
        at = classes[first + words - 1]
        met = at == wanted
        run.info.append("rotation_deg %.0f classes at edge %d %s, wanted %s %s"
                        % (rotation, first + words - 1, at, wanted, "met" if met else "MISSED"))
        if not met:
            run.problems.append("classes %s at the end of rotation %.0f, wanted %s" % (at, rotation, wanted))
    check_quiet(run, end - RETURN_QUIET_WORDS, end)
    write_input_offsets(run, lambda n: 0.0, length)
    return run


def run_small_signal():
    # reset values and symbols of 6 LSB, so that the accumulators stay below 2^15 and the
    # operand shift stays at its least
    length = 1500
    seed = 272
    source, offset = jitter_source(seed, 0.2, 300)
    source.amplitude = 6.0
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["symbols of 6 LSB, jitter amplitude_symbols 0.200 period_words 300, reset values"]
    return Run("small_signal", "symbols of 6 LSB with the reset values, so that the steering runs on accumulators"
               " below 2^15", stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n, notes)


def run_large_signal():
    # reset values and symbols of 20 LSB, so that the accumulators pass 2^17 and the operand
    # shift takes larger values
    length = 1500
    seed = 282
    source, offset = jitter_source(seed, 0.2, 300)
    source.amplitude = 20.0
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["symbols of 20 LSB, jitter amplitude_symbols 0.200 period_words 300, reset values"]
    return Run("large_signal", "symbols of 20 LSB with the reset values, so that the steering runs on accumulators"
               " above 2^17", stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n, notes)


def check_quiet(run, first, last):
    # no jitter: the offset stays within the bound around its mean
    quiet = [run.offset_for_word(w) for w in range(first, last)]
    mean = sum(quiet) / len(quiet)
    deviation = max(abs(tau - mean) for tau in quiet)
    met = deviation <= QUIET_BOUND
    run.info.append("quiet_words %d to %d offset_mean %.2f/64 largest_deviation %.2f/64 bound %d/64 %s"
                    % (first, last - 1, mean, deviation, QUIET_BOUND, "met" if met else "MISSED"))
    if not met:
        run.problems.append("offset wanders by %.2f/64 without jitter, bound %d/64" % (deviation, QUIET_BOUND))


def check_slow_jitter(run, offset, first, last):
    # the residual about its mean stays well below the input
    words = [w for w in range(first, last) if run.offset_for_word(w) is not None]
    applied = [128.0 * offset(tm.LANES * w + tm.LANES // 2) for w in words]
    residual = [a + run.offset_for_word(w) for a, w in zip(applied, words)]
    ratio = rms_about_mean(residual) / rms_about_mean(applied)
    met = ratio <= RESIDUAL_LIMIT
    run.info.append("jitter_words %d to %d input_rms %.2f/64 residual_rms %.2f/64 residual_mean %.2f/64 ratio %.3f "
                    "limit %.2f %s" % (words[0], words[-1], rms_about_mean(applied), rms_about_mean(residual),
                                       sum(residual) / len(residual), ratio, RESIDUAL_LIMIT,
                                       "met" if met else "MISSED"))
    if not met:
        run.problems.append("residual jitter %.3f of the input, limit %.2f" % (ratio, RESIDUAL_LIMIT))


def write_input_offsets(run, offset, length):
    # input offset of every word in 1/64 sample, which the testbench reads beside loop_err
    os.makedirs(os.path.join(CASES, run.name), exist_ok=True)
    with open(os.path.join(CASES, run.name, "jitter.txt"), "w") as handle:
        for w in range(length):
            handle.write("%d %.3f\n" % (w, 128.0 * offset(tm.LANES * w + tm.LANES // 2)))


HELD_LEVELS = (-0.75, -0.5, -0.25, 0.0, 0.25, 0.5, 0.75, 1.0)
HELD_MEAN_WORDS = 1000
HELD_FALL_BOUND = 3.6


def held_then_sinusoid(hold_words, settle_words, centre, amplitude, period):
    # offsets in samples, returned in symbols as the source takes them
    first_hold = tm.LANES * TRAFFIC_START
    settle_start = first_hold + tm.LANES * hold_words * len(HELD_LEVELS)
    jitter_start = settle_start + tm.LANES * settle_words
    samples = tm.LANES * period

    def offset(n):
        if n < settle_start:
            return HELD_LEVELS[max(n - first_hold, 0) // (tm.LANES * hold_words)] / 2.0
        if n < jitter_start:
            return centre / 2.0
        return (centre + amplitude * math.sin(2.0 * math.pi * (n - jitter_start) / samples)) / 2.0
    return offset


def run_dgd_quarter_held():
    # reset values throughout, the principal states on X and Y as in dgd_quarter
    hold, settle, period = 2000, 2500, 10000
    centre, amplitude, dgd = 0.25, 0.12, 0.25
    seed = 242
    jitter_start = TRAFFIC_START + len(HELD_LEVELS) * hold + settle
    length = jitter_start + period + LATENCY
    offset = held_then_sinusoid(hold, settle, centre, amplitude, period)
    source = DpQpskSource(seed, dgd=dgd, rotation_deg=0.0, phase_deg=0.0, offset=offset)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["held_offsets_samples %s words %d each from word %d"
             % (" ".join("%+.2f" % level for level in HELD_LEVELS), hold, TRAFFIC_START),
             "jitter centre_samples %+.2f amplitude_samples %.2f period_words %d dgd_symbols %.3f rotation_deg 0"
             " phase_deg 0 from word %d" % (centre, amplitude, period, dgd, jitter_start)]
    run = Run("dgd_quarter_held", "DGD T/4 with the principal states on X and Y and the reset values, offsets held"
              " over one symbol in quarter-sample steps, then slow sinusoidal jitter from word %d" % jitter_start,
              stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n, notes).simulate()

    # held offsets
    means = []
    for k, level in enumerate(HELD_LEVELS):
        last = TRAFFIC_START + (k + 1) * hold
        taus = [run.offset_for_word(w) for w in range(last - HELD_MEAN_WORDS, last)]
        means.append(sum(taus) / len(taus))
        run.info.append("held_offset %+.2f sample words %d to %d offset_mean %.2f/64"
                        % (level, last - HELD_MEAN_WORDS, last - 1, means[-1]))
    falls = [earlier - later for earlier, later in zip(means, means[1:])]
    steepest = max(range(len(falls)), key=lambda k: falls[k])
    largest = falls[steepest]
    met = largest >= HELD_FALL_BOUND
    run.info.append("held_largest_fall %.2f/64 from %+.2f to %+.2f sample bound %.1f/64 %s"
                    % (largest, HELD_LEVELS[steepest], HELD_LEVELS[steepest + 1], HELD_FALL_BOUND,
                       "met" if met else "MISSED"))
    if not met:
        run.problems.append("held offsets give a largest fall of %.2f/64, bound %.1f/64" % (largest, HELD_FALL_BOUND))

    # slow jitter
    check_slow_jitter(run, offset, jitter_start + 500, jitter_start + period)
    write_input_offsets(run, offset, length)
    return run


ZERO_HELD_LEVELS = (0.30, -0.30)
ZERO_HELD_WORDS = 4500
ZERO_HELD_MEAN_WORDS = 1500
ZERO_HELD_RESIDUAL = 0.5


def unrounded_sample(source, n):
    # the sample of the source's signal at n/2 symbols, before rounding: the on-time sample at d = 0
    first, second = source.polarizations(n)
    x = source.mix[0] * first + source.mix[1] * second
    y = source.mix[2] * first + source.mix[3] * second
    return tuple(source.amplitude * v for v in (x.real, x.imag, y.real, y.imag))


def error_powers(run, source, reference, first_word, last_word):
    # squared distance of the input and of the output samples from the unrounded on-time samples, summed
    # over every lane and component of the words; the output of word w leaves LATENCY edges after it
    power_in = power_out = 0.0
    for w in range(first_word, last_word):
        valid, lanes = run.core_expect[w + LATENCY][:2]
        if not valid or lanes is None:
            raise ValueError("no output for word %d" % w)
        for j in range(tm.LANES):
            n = tm.LANES * w + j
            ideal = unrounded_sample(reference, n)
            sample_in = source.sample(n)
            power_in += sum((a - b) ** 2 for a, b in zip(sample_in, ideal))
            power_out += sum((a - b) ** 2 for a, b in zip(lanes[j], ideal))
    return power_in, power_out


def run_dgd_zero_held():
    # reset values, DGD 0 and the states on X and Y, the input held late and then early by 0.30 sample:
    # each hold is corrected towards the lock point, with the sign that reduces it
    seed = 292
    length = TRAFFIC_START + len(ZERO_HELD_LEVELS) * ZERO_HELD_WORDS + LATENCY
    first_hold = tm.LANES * TRAFFIC_START

    def offset(n):
        k = min(max(n - first_hold, 0) // (tm.LANES * ZERO_HELD_WORDS), len(ZERO_HELD_LEVELS) - 1)
        return ZERO_HELD_LEVELS[k] / 2.0
    source = DpQpskSource(seed, dgd=0.0, rotation_deg=0.0, phase_deg=0.0, offset=offset)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["held_offsets_samples %s words %d each from word %d, dgd_symbols 0 rotation_deg 0 phase_deg 0"
             % (" ".join("%+.2f" % level for level in ZERO_HELD_LEVELS), ZERO_HELD_WORDS, TRAFFIC_START)]
    run = Run("dgd_zero_held", "DGD 0 with the principal states on X and Y and the reset values, the input held"
              " 0.30 sample late and then 0.30 sample early", stim.build(), [("reset", APB_RESET_EDGES)], stim.rst_n,
              notes).simulate()
    # the reference takes the symbols that the stimulus drew, which cover every sample of the run
    reference = DpQpskSource(seed, dgd=0.0, rotation_deg=0.0, phase_deg=0.0)
    reference.symbols = source.symbols
    for k, level in enumerate(ZERO_HELD_LEVELS):
        last = TRAFFIC_START + (k + 1) * ZERO_HELD_WORDS
        first = last - ZERO_HELD_MEAN_WORDS
        taus = [run.offset_for_word(w) for w in range(first, last)]
        mean = sum(taus) / len(taus)
        applied_input = 64.0 * level
        residual = applied_input + mean
        met = mean * applied_input < 0 and abs(residual) <= ZERO_HELD_RESIDUAL * abs(applied_input)
        power_in, power_out = error_powers(run, source, reference, first, last)
        closer = power_out < power_in
        run.info.append("held_offset %+.2f sample words %d to %d offset_mean %.2f/64 residual %.2f/64 limit %.1f/64 %s"
                        % (level, first, last - 1, mean, residual, ZERO_HELD_RESIDUAL * abs(applied_input),
                           "met" if met else "MISSED"))
        run.info.append("held_offset %+.2f sample error_power output/input %.3f %s"
                        % (level, power_out / power_in, "met" if closer else "MISSED"))
        if not met:
            run.problems.append("held offset %+.2f sample: offset %.2f/64 leaves %.2f/64, limit %.1f/64"
                                % (level, mean, residual, ZERO_HELD_RESIDUAL * abs(applied_input)))
        if not closer:
            run.problems.append("held offset %+.2f sample: output error power %.3f of the input's"
                                % (level, power_out / power_in))
    write_input_offsets(run, offset, length)
    return run


ZERO_WORDS = 20000
QUARTER_WORDS = 12000
QUARTER_SETTLE = 4000


def run_dgd_zero_quarter():
    # reset values; DGD 0 with the states on X and Y, long enough for a chance change of class in the
    # sign steering of the frame's class (partition 1 at word 11790 of this signal), then DGD T/4 at
    # the optimum of the state on X: every partition follows that state, which leads
    seed = 13
    zero_start = TRAFFIC_START
    quarter_start = zero_start + ZERO_WORDS
    length = quarter_start + QUARTER_WORDS + LATENCY
    zero = DpQpskSource(seed, dgd=0.0, offset=lambda n: 0.04)
    quarter = DpQpskSource(seed + 1000, dgd=0.25)
    stim = Stimulus(length, seed)
    stim.set_valid(TRAFFIC_START, length)
    notes = ["dgd_symbols 0 rotation_deg 0 offset_samples +0.08 words %d to %d, dgd_symbols 0.250 rotation_deg 0"
             " offset 0 from word %d, no jitter, reset values" % (zero_start, quarter_start - 1, quarter_start)]
    classes = []

    def trace(tracker, j):
        run.offsets.append(tracker.broadcast)
        run.states.append(HandshakeState(tracker))
        classes.append(tuple(frame.negative_class for frame in tracker.frames) if None not in tracker.frames else None)

    run = Run("dgd_zero_quarter", "DGD 0 with the principal states on X and Y for %d words and then DGD T/4 with"
              " the undelayed state on X at its optimum, with the reset values" % ZERO_WORDS,
              stim.build(lambda j: (zero if j < quarter_start else quarter).word(j)), [("reset", APB_RESET_EDGES)],
              stim.rst_n, notes)
    run.tracker, run.master, run.core_expect, run.apb_stim, run.apb_expect = tm.simulate(
        run.stim, run.operations, run.det_symbols, trace=trace)
    changes = [(j, "".join("1" if c else "0" for c in now)) for j, (before, now) in
               enumerate(zip(classes, classes[1:]), 1) if before is not None and now is not None and before != now]
    run.info.append("class_changes %s" % (" ".join("edge %d classes %s" % change for change in changes) or "none"))
    final = classes[-1]
    in_class_one = final is not None and all(final)
    run.info.append("classes_at_end %s %s" % ("".join("1" if c else "0" for c in final or ()),
                                             "met" if in_class_one else "MISSED"))
    if not in_class_one:
        run.problems.append("a partition ends in class 0 at DGD T/4 with the states on X and Y")
    check_quiet(run, quarter_start + QUARTER_SETTLE, quarter_start + QUARTER_WORDS)
    write_input_offsets(run, lambda n: zero.offset(n) if n < tm.LANES * quarter_start else 0.0, length)
    return run


def run_bypass():
    length = 1100
    source, offset = jitter_source(303, 0.2, 300)
    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    stim = Stimulus(length, 303, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_GAIN, gain), (tm.ADDR_CTRL, 0))
    operations += at(480, write(tm.ADDR_CTRL, 1), read(tm.ADDR_CTRL))
    operations += at(760, write(tm.ADDR_CTRL, 0), read(tm.ADDR_CTRL))
    return Run("bypass", "tracking jitter, CTRL.bypass set near edge 480 and cleared near edge 760",
               stim.build(), operations, stim.rst_n, notes)


def run_sets():
    length = 1600
    source, offset = jitter_source(404, 0.2, 280)
    gain48, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    gain16 = (tm.to_signed(gain48, 20) * 3) & 0xFFFFF
    other_gain = 0x201
    gain_other, more = tracking_gain(other_gain, 16)
    notes += more
    stim = Stimulus(length, 404, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_GAIN, gain48), (tm.ADDR_CTRL, 0))
    operations += at(450, write(tm.ADDR_WINDOW, 16), write(tm.ADDR_GAIN, gain16), write(tm.ADDR_CTRL, 0))
    operations += at(750, write(tm.ADDR_DET_GAIN, other_gain), write(tm.ADDR_GAIN, gain_other),
                     write(tm.ADDR_CTRL, 0), write(tm.ADDR_CTRL, 0))
    operations += at(1050, write(tm.ADDR_GAIN, (tm.to_signed(gain_other, 20) // 2) & 0xFFFFF), write(tm.ADDR_CTRL, 0))
    operations += at(1300, *read_all())
    notes.append("sequence window 48 to 16 with gain x3 near edge 450, det_gain 0x%03x near edge 750 with a second"
                 " CTRL write straight after it, gain halved alone near edge 1050" % other_gain)
    return Run("sets", "register sets applied in mid-traffic", stim.build(), operations, stim.rst_n, notes)


def run_gaps():
    length = 1100
    source, _ = jitter_source(505, 0.15, 300)
    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    stim = Stimulus(length, 505, source)
    stim.set_valid(TRAFFIC_START, length)
    pattern = random.Random(505)
    for j in range(TRAFFIC_START + 150, 500, 7):
        stim.valid[j] = 0
    for first, count in ((520, 2), (540, 3), (560, 5), (600, 60), (720, 1), (722, 1), (760, 12)):
        stim.set_valid(first, first + count, 0)
    for j in range(800, 900):
        if pattern.random() < 0.3:
            stim.valid[j] = 0
    operations = program((tm.ADDR_GAIN, gain), (tm.ADDR_CTRL, 0))
    return Run("gaps", "single-cycle gaps, short and long gap runs (60 cycles) and random gaps",
               stim.build(), operations, stim.rst_n, notes)


def run_core_reset():
    length = 1300
    source = DpQpskSource(606, offset=lambda n: 0.2)
    stim = Stimulus(length, 606, source)
    stim.set_valid(TRAFFIC_START, length)
    reset_first, reset_count = 560, 24
    stim.core_reset(reset_first, reset_count)
    operations = program((tm.ADDR_WINDOW, 32), (tm.ADDR_GAIN, 0x00400), (tm.ADDR_DET_GAIN, 0x023), (tm.ADDR_CTRL, 0))
    operations += at(reset_first + 4, read(tm.ADDR_WINDOW))
    operations += at(1150, *read_all())
    accept = reset_first + reset_count + 4
    notes = ["constant timing offset 0.2 symbol", "core_reset low edges %d to %d, first accepted word at edge %d"
             % (reset_first, reset_first + reset_count - 1, accept)]
    return Run("core_reset", "rst_n pulsed alone in mid-traffic under a steady error after a non-default set",
               stim.build(), operations, stim.rst_n, notes)


def run_apb_reset():
    length = 1000
    source, _ = jitter_source(707, 0.15, 300)
    stim = Stimulus(length, 707, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_WINDOW, 24), (tm.ADDR_GAIN, 0x00c00), (tm.ADDR_DET_GAIN, 0x023), (tm.ADDR_CTRL, 0))
    operations += at(420, ("reset", 3), write(tm.ADDR_WINDOW, 16), read(tm.ADDR_WINDOW), write(tm.ADDR_CTRL, 0))
    operations += at(850, *read_all())
    return Run("apb_reset", "apb_presetn pulsed alone in mid-traffic, WINDOW write in the first cycle after it",
               stim.build(), operations, stim.rst_n)


def tone_stress_word():
    # X.I swings between +31 and -31 with mid samples of -32 after a falling
    # symbol and +31 after a rising one, so every X error has one sign and the
    # X tone is negative only through the power of -32 (1,024, bit 10 of the
    # square); the other components are 0
    lanes = []
    for lane in range(tm.LANES):
        s = lane // 2
        if lane % 2 == 0:
            x = 31 if s % 2 == 0 else -31
        else:
            x = -32 if s % 2 == 0 else 31
        lanes.append((x, 0, 0, 0))
    return lanes


def run_apb_errors():
    length = 600
    stim = Stimulus(length, 808)
    stim.set_valid(TRAFFIC_START, length)
    operations = [("reset", APB_RESET_EDGES),
                  write(tm.ADDR_WINDOW, 0), read(tm.ADDR_WINDOW),
                  write(tm.ADDR_GAIN, 0x00abc), read(tm.ADDR_GAIN),
                  write(tm.ADDR_WINDOW, 49), read(tm.ADDR_WINDOW),
                  write(tm.ADDR_WINDOW, 20), read(tm.ADDR_WINDOW),
                  write(tm.ADDR_WINDOW, 255), read(tm.ADDR_WINDOW),
                  write(tm.ADDR_WINDOW, 0x100 + 20), read(tm.ADDR_WINDOW),
                  read(0x10), write(0x14, 0x12345678), read(0x02), write(0x0d, 0x55),
                  write(tm.ADDR_DET_GAIN, 0xfff), read(tm.ADDR_DET_GAIN),
                  write(tm.ADDR_CTRL, 0xfffffffe), read(tm.ADDR_CTRL)] + read_all()
    notes = ["samples: X.I at +-31 with mid samples -32 and +31, so the X tone is negative only by the -32 squares"]
    return Run("apb_errors", "WINDOW writes of 0, 49, 255 and 276, unmapped reads and writes, normal writes between",
               stim.build(lambda j: tone_stress_word()), operations, stim.rst_n, notes)


def steady_word(amplitude=8, mid=4):
    # every symbol's Gardner error has the same sign, so every word has the same detector error
    cycle = (amplitude, mid, -amplitude, -mid)
    return [(cycle[lane % 4],) * 4 for lane in range(tm.LANES)]


def reversed_weights(det_gain):
    return sum(((-tm.to_signed(det_gain >> shift, 4)) & 15) << shift for shift in (0, 4, 8))


def run_handshake():
    length = 2450
    release = 200
    word = steady_word()
    det_gain = tm.RESET_DET_GAIN
    gain8, gain48 = 3277, 273
    rst_n = [0 if j < release else 1 for j in range(length)]
    for first, count in ((880, 24), (1332, 4)):
        for j in range(first, first + count):
            rst_n[j] = 0
    stim = [(rst_n[j], 1 if j >= release + 4 else 0, word) for j in range(length)]

    # CTRL is written twice near 420 and 1120 so that an even number of sends precedes each core reset,
    # which a toggle handshake would need to show both faults
    operations = program((tm.ADDR_WINDOW, 8), (tm.ADDR_GAIN, gain8), (tm.ADDR_DET_GAIN, det_gain), (tm.ADDR_CTRL, 0))
    operations += at(420, write(tm.ADDR_DET_GAIN, reversed_weights(det_gain)), write(tm.ADDR_CTRL, 0),
                     write(tm.ADDR_CTRL, 0))
    operations += at(620, write(tm.ADDR_WINDOW, 48), write(tm.ADDR_GAIN, gain48), write(tm.ADDR_DET_GAIN, det_gain),
                     write(tm.ADDR_CTRL, 0))
    operations += at(850, write(tm.ADDR_GAIN, 4 * gain48))
    operations += at(1120, write(tm.ADDR_WINDOW, 48), write(tm.ADDR_CTRL, 0), write(tm.ADDR_CTRL, 0))
    operations += at(1560, write(tm.ADDR_WINDOW, 24), write(tm.ADDR_CTRL, 0))
    operations += at(1720, ("write", tm.ADDR_CTRL, 0, "reset"), ("reset", 2))
    operations += at(1950, write(tm.ADDR_WINDOW, 24), write(tm.ADDR_CTRL, 0))
    operations += at(2120, ("reset", 3))
    operations += at(2330, *read_all())
    notes = ["steady detector error, samples +8 +4 -8 -4 on every component",
             "rst_n released at edge %d, after WINDOW 8, GAIN %d and CTRL were written" % (release, gain8),
             "det_gain reversed near edge 420, window 48 and gain %d near 620, gain %d written alone near 850"
             % (gain48, 4 * gain48),
             "core reset edges 880 to 903, CTRL near 1120, core reset edges 1332 to 1335",
             "window 24 near 1560, CTRL write with apb_presetn falling in its setup phase near 1720",
             "window 24 near 1950, apb reset near 2120"]
    return Run("handshake", "register set handshake under resets of either domain, steady detector error",
               stim, operations, rst_n, notes)


BOUNDARY_TAUS = (32, -32, -64, 63, 1, -1, 17, -45)


def boundary_pattern(j, rng):
    lanes = []
    for lane in range(tm.LANES):
        s = lane // 2
        if lane % 2 == 0:
            y = 20 if s % 2 == 0 else -20
        else:
            y = 10 if s % 2 == 0 else -10
        lanes.append((rng.randrange(-32, 32), rng.randrange(-32, 32), y, -y))
    return lanes


def boundary_gain(window_sum, tau):
    guess = round(tau * (1 << 24) / window_sum)
    for gain in sorted(range(guess - 64, guess + 65), key=lambda g: abs(g - guess)):
        if tm.tau_estimate(window_sum, gain & 0xFFFFF) == tau:
            return gain & 0xFFFFF
    raise ValueError("no gain for tau %d" % tau)


def run_boundary():
    length = 1150
    window = 16
    det_gain = 0x010
    rng = random.Random(909)
    sample = boundary_pattern(0, random.Random(1))
    word_error = 0
    for p in range(tm.PARTITIONS):
        lanes = [sample[(8 * p - 2 + k) % tm.LANES] for k in range(10)]
        word_error += tm.detector_word(lanes, 1, 1, det_gain)
    window_sum = window * word_error
    stim = Stimulus(length, 909)
    stim.set_valid(TRAFFIC_START, length)
    gains = [boundary_gain(window_sum, tau) for tau in BOUNDARY_TAUS]
    operations = program((tm.ADDR_WINDOW, window), (tm.ADDR_DET_GAIN, det_gain), (tm.ADDR_GAIN, gains[0]),
                         (tm.ADDR_CTRL, 0))
    for k, gain in enumerate(gains[1:]):
        operations += at(300 + 100 * k, write(tm.ADDR_GAIN, gain), write(tm.ADDR_CTRL, 0))
    notes = ["steady window sum %d from Y on-time samples +-20 and mid samples +-10, X random" % window_sum,
             "tau sequence " + " ".join("%d/64 gain 0x%05x" % (t, g) for t, g in zip(BOUNDARY_TAUS, gains))]
    run = Run("boundary", "fixed offsets with non-zero fraction, boundary lanes differ from word to word",
              stim.build(lambda j: boundary_pattern(j, rng)), operations, stim.rst_n, notes)
    return run


def held_offsets(run):
    seen = []
    for w, _ in enumerate(run.stim):
        tau = run.offset_for_word(w)
        if tau is None:
            continue
        if seen and seen[-1][0] == tau:
            seen[-1][2] += 1
        else:
            seen.append([tau, w, 1])
    return ["offset_held %d/64 words %d from %d" % (tau, count, first) for tau, first, count in seen if count >= 8]


# status register runs

def poll_status():
    return ("poll", tm.ADDR_STATUS, 0)


def at_apb(i, *operations):
    return [("until", tm.apb_edge_time(i))] + list(operations)


def run_status_poll():
    length = 1200
    source, _ = jitter_source(1001, 0.2, 300)
    gain48, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    gain16 = (tm.to_signed(gain48, 20) * 3) & 0xFFFFF
    stim = Stimulus(length, 1001, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_GAIN, gain48), (tm.ADDR_CTRL, 0)) + [poll_status()]
    operations += at(450, write(tm.ADDR_WINDOW, 16), write(tm.ADDR_GAIN, gain16), write(tm.ADDR_CTRL, 0), poll_status())
    operations += at(700, write(tm.ADDR_CTRL, 1), poll_status())
    operations += at(900, write(tm.ADDR_WINDOW, 48), write(tm.ADDR_GAIN, gain48), write(tm.ADDR_CTRL, 0),
                     write(tm.ADDR_CTRL, 0), poll_status())
    operations += at(1100, *read_all())
    notes.append("STATUS polled after each CTRL write until it reads 0: window 16 with gain x3 near edge 450,"
                 " bypass near 700, window 48 with two CTRL writes near 900")
    run = Run("status_poll", "STATUS polled until 0 after every CTRL write, tracking jitter", stim.build(),
              operations, stim.rst_n, notes).simulate()
    run.info.extend(run.check_polls())
    return run


def run_status_release():
    length = 1100
    source, _ = jitter_source(1101, 0.15, 300)
    stim = Stimulus(length, 1101, source)
    stim.set_valid(TRAFFIC_START, length)
    reset_first, reset_count = 420, 24
    stim.core_reset(reset_first, reset_count)
    release = reset_first + reset_count
    operations = [("reset", APB_RESET_EDGES), read(tm.ADDR_STATUS), poll_status()]
    operations += [write(tm.ADDR_WINDOW, 24), write(tm.ADDR_GAIN, 0x00c00), write(tm.ADDR_DET_GAIN, 0x023),
                   write(tm.ADDR_CTRL, 1), poll_status()]
    operations += at(release + 2, read(tm.ADDR_STATUS), poll_status())
    operations += at(700, ("reset", 3), read(tm.ADDR_STATUS), poll_status())
    operations += at(760, write(tm.ADDR_CTRL, 0), poll_status())
    operations += at(950, *read_all())
    notes = ["core_reset low edges %d to %d, the hub runs from edge %d" % (reset_first, release - 1, release + 2),
             "STATUS read in the first answering cycle after the power-up resets, after the core reset and after"
             " an apb reset near edge 700, then polled until 0"]
    run = Run("status_release", "STATUS read at once after each reset ends, non-default set with bypass before"
              " the resets", stim.build(), operations, stim.rst_n, notes).simulate()
    run.info.extend(run.check_polls())
    return run


def ctrl_write_edges(run):
    return [i for i, op, *data in run.master.log if op[0] == "write" and op[1] == tm.ADDR_CTRL]


def send_edge(run, after):
    for i in range(after + 1, len(run.apb_stim) - 1):
        if run.state_before_apb_edge(i).request == 0 and run.state_before_apb_edge(i + 1).request == 1:
            return i
    raise ValueError("no send after apb edge %d" % after)


def capture_edge(run, send):
    return min(j for j, _, _ in run.tracker.set_events if tm.core_edge_time(j) > tm.apb_edge_time(send))


def first_core_edge_after(i):
    return (tm.apb_edge_time(i) - tm.core_edge_time(0)) // tm.CORE_PERIOD_PS + 1


def run_status_handshake():
    # each reset is placed on a model run of the events before it, so that it
    # lands in the intended phase of the handshake that its CTRL write starts
    length = 1500
    seed = 1201
    source, _ = jitter_source(seed, 0.2, 300)
    gain48, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    gain16 = (tm.to_signed(gain48, 20) * 3) & 0xFFFFF
    gain32 = (tm.to_signed(gain48, 20) * 3 // 2) & 0xFFFFF
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_WINDOW, 16), (tm.ADDR_GAIN, gain16), (tm.ADDR_CTRL, 0)) + [poll_status()]
    core_events = []

    def pilot():
        return Run("status_handshake", "", stim.build(), operations, stim.rst_n).simulate()

    # core reset with the request high and the acknowledge low
    operations += at(330, write(tm.ADDR_WINDOW, 32), write(tm.ADDR_GAIN, gain32), write(tm.ADDR_CTRL, 0))
    run = pilot()
    capture = capture_edge(run, send_edge(run, ctrl_write_edges(run)[-1]))
    stim.core_reset(capture - 2, 4)
    core_events.append((capture, "request 1 acknowledge 0"))
    operations += [poll_status()] + read_all()

    # core reset with the request and the acknowledge high, after the apb side has seen the acknowledge
    operations += at(600, write(tm.ADDR_CTRL, 1))
    run = pilot()
    send = send_edge(run, ctrl_write_edges(run)[-1])
    held = first_core_edge_after(send + 2)
    stim.core_reset(held - 2, 8)
    core_events.append((held, "request 1 acknowledge 1"))
    operations += [poll_status()]

    # apb reset with the request high, before its synchronized acknowledge
    operations += at(850, write(tm.ADDR_WINDOW, 16), write(tm.ADDR_GAIN, gain16), write(tm.ADDR_CTRL, 0),
                     ("reset", 3), poll_status())
    operations += read_all()

    # apb reset after the request has fallen, with the synchronized acknowledge high
    operations += at(1120, write(tm.ADDR_WINDOW, 24), write(tm.ADDR_CTRL, 0))
    run = pilot()
    send = send_edge(run, ctrl_write_edges(run)[-1])
    operations += at_apb(send + 2, ("reset", 3), poll_status())
    operations += read_all()

    run = Run("status_handshake", "each reset alone in mid-handshake, STATUS polled until 0 after it",
              stim.build(), operations, stim.rst_n, notes).simulate()
    for edge, expected in core_events:
        state = run.states[edge - 1]
        seen = "request %d acknowledge %d" % (state.request, state.acknowledge)
        run.info.append("core_reset holds the hub from edge %d with %s" % (edge, seen))
        if not run.states[edge].hub_held or run.states[edge - 1].hub_held or seen != expected:
            run.problems.append("core reset at edge %d missed its phase: %s" % (edge, seen))
    apb_events = []
    for i in range(2 * APB_RESET_EDGES, len(run.apb_stim)):
        state = run.state_before_apb_edge(i)
        if state.apb_held and not run.state_before_apb_edge(i - 1).apb_held:
            seen = "request %d acknowledge_sync %d" % (state.request, state.acknowledge_sync)
            run.info.append("apb_reset holds from edge %d with %s" % (i, seen))
            apb_events.append(seen)
    if apb_events != ["request 1 acknowledge_sync 0", "request 0 acknowledge_sync 1"]:
        run.problems.append("apb resets missed their phases: %s" % ", ".join(apb_events))
    run.info.extend(run.check_polls())
    return run


def run_status_lag():
    # back-to-back reads answer every second apb edge, so the two short resets
    # are read on opposite edges around the point where set wanted has passed
    # its synchronizer
    length = 1300
    seed = 1301
    source, _ = jitter_source(seed, 0.2, 300)
    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 48)
    stim = Stimulus(length, seed, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_GAIN, gain), (tm.ADDR_CTRL, 1)) + [poll_status()]
    reads = [read(tm.ADDR_STATUS)] * 8
    lag_edges = []

    # short core resets that take hold just before apb edge 36 and 61, read on the first and on the second
    # edge after the core has taken the reset set
    for first_lag_edge, second in ((36, 0), (61, 1)):
        held = first_core_edge_after(first_lag_edge - 1)
        stim.core_reset(held - 2, 4)
        operations += at_apb(first_lag_edge - 6 + second, *reads) + [poll_status()]
        lag_edges.append((held, first_lag_edge + second))

    # core reset at the end of a handshake, taking hold between the edge at which the synchronized
    # acknowledge falls and the edge at which set wanted reaches the synchronizer
    operations += at(850, write(tm.ADDR_CTRL, 1))
    run = Run("status_lag", "", stim.build(), operations, stim.rst_n).simulate()
    send = send_edge(run, ctrl_write_edges(run)[-1])
    acknowledge_fall = next(j for j in range(capture_edge(run, send), length) if not run.states[j].acknowledge)
    sampled = next(i for i in range(send, len(run.apb_stim)) if tm.apb_edge_time(i) > tm.core_edge_time(acknowledge_fall))
    held = first_core_edge_after(sampled)
    stim.core_reset(held - 2, 4)
    operations += at_apb(sampled - 4, *reads[:6]) + [poll_status()]
    lag_edges.append((held, sampled + 2))
    operations += at(1200, *read_all())

    run = Run("status_lag", "short core resets after STATUS has read 0 with bypass set, STATUS read at every apb"
              " edge around each, the last at the end of a handshake", stim.build(), operations, stim.rst_n,
              notes).simulate()
    answers = dict(run.status_reads())
    for held, edge in lag_edges:
        state = run.state_before_apb_edge(edge)
        line = "status_lag core reset holds the hub from edge %d, reads answered at apb edge %d and %d give %s and %s" % (
            held, edge, edge + 2, answers.get(edge), answers.get(edge + 2))
        run.info.append(line)
        if answers.get(edge) != 0 or state.core_set != tm.RESET_SET or state.committed_set == tm.RESET_SET:
            run.problems.append("no lagging read: " + line)
        if answers.get(edge + 2) != 1:
            run.problems.append("lag lasts too long: " + line)
    run.info.extend(run.check_polls())
    return run


def run_status_write():
    length = 900
    source, _ = jitter_source(1401, 0.15, 300)
    gain, notes = tracking_gain(tm.RESET_DET_GAIN, 24)
    stim = Stimulus(length, 1401, source)
    stim.set_valid(TRAFFIC_START, length)
    operations = program((tm.ADDR_WINDOW, 24), (tm.ADDR_GAIN, gain), (tm.ADDR_CTRL, 0)) + [poll_status()]
    operations += at(300, write(tm.ADDR_STATUS, 0), read(tm.ADDR_STATUS), write(tm.ADDR_STATUS, 1),
                     read(tm.ADDR_STATUS), write(tm.ADDR_STATUS, 0xffffffff), read(tm.ADDR_STATUS),
                     write(tm.ADDR_STATUS, 0x10), *read_all())
    operations += at(500, write(tm.ADDR_WINDOW, 12), write(tm.ADDR_CTRL, 1), write(tm.ADDR_STATUS, 0),
                     read(tm.ADDR_STATUS), write(tm.ADDR_STATUS, 0xfffffffe), poll_status())
    operations += at(700, write(tm.ADDR_STATUS, 0x30), *read_all())
    operations += [read(tm.ADDR_STATUS)]
    notes.append("STATUS written with 0, 1, all ones and 0x10 while no set is due near edge 300, with 0 and"
                 " 0xfffffffe while the set of a CTRL write is in flight near edge 500, and with 0x30 near edge 700")
    run = Run("status_write", "writes to STATUS answered with an error, with no change to the registers or the core",
              stim.build(), operations, stim.rst_n, notes).simulate()
    run.info.extend(run.check_polls())
    return run


RUNS = ("workload", "jitter", "jitter_dgd", "jitter_rotated", "dgd_quarter", "dgd_quarter_held", "dgd_five_sixteenths",
        "dgd_zero_held", "dgd_zero_quarter", "class_change", "class_return", "small_signal", "large_signal",
        "bypass", "sets", "gaps", "core_reset", "apb_reset", "apb_errors", "boundary", "handshake", "status_poll",
        "status_release", "status_handshake", "status_lag", "status_write")


def make(name):
    if name == "jitter":
        return run_jitter("jitter", 0.0, 202, "sinusoidal jitter of 0.25 symbol over 320 words tracked with WINDOW 48")
    if name == "jitter_dgd":
        return run_jitter("jitter_dgd", 0.5, 212,
                          "sinusoidal jitter with half-symbol DGD, principal states on X and Y, reset weights")
    return globals()["run_" + name]()


def main(names):
    failures = 0
    for name in names or RUNS:
        run = make(name)
        if not hasattr(run, "core_expect"):
            run.simulate()
        if name in ("boundary", "bypass"):
            run.info.extend(held_offsets(run))
        problems = run.write()
        status = "ok" if not problems else "FAILED %d, first: %s" % (len(problems), problems[0])
        print("%-20s cycles %5d  apb %4d  %s" % (name, len(run.stim), len(run.apb_stim), status))
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
