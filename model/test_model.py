import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tracker_model as tm


def random_lanes(rng, count):
    return tuple(tuple(rng.randrange(-32, 32) for _ in range(4)) for _ in range(count))


def farrow_float(samples, tau):
    i = -1 if tau < 0 else 0
    mu = (tau & 63) / 64.0
    out = []
    for n in range(8):
        m = n + 2 + i
        x_prev, x0, x1, x2 = samples[m - 1], samples[m], samples[m + 1], samples[m + 2]
        c1 = (-x2 + 3 * x1 - x0 - x_prev) / 2.0
        c2 = (x2 - x1 - x0 + x_prev) / 2.0
        out.append(x0 + mu * c1 + mu * mu * c2)
    return out


def impulse_word(has_error):
    # on-time samples of 20 alone carry a timing tone and no error, so the steering weights are set up
    lanes = []
    for lane in range(tm.LANES):
        s = lane // 2
        value = 20 if lane % 2 == 0 else 0
        if has_error and lane < 62:
            value = (20 if s % 2 == 0 else -20) if lane % 2 == 0 else (10 if s % 2 == 0 else -10)
        lanes.append((value, value, 0, 0))
    return lanes


class ArithmeticTest(unittest.TestCase):
    def test_interpolator_zero_offset(self):
        rng = random.Random(1)
        for _ in range(200):
            lanes = random_lanes(rng, 12)
            self.assertEqual(tm.interpolate(lanes, 0), lanes[2:10])

    def test_interpolator_against_float(self):
        rng = random.Random(2)
        for tau in (32, -32, -64, 63, 1, -1, 17, -45):
            for _ in range(100):
                lanes = random_lanes(rng, 12)
                result = tm.interpolate(lanes, tau)
                for c in range(4):
                    exact = farrow_float([lane[c] for lane in lanes], tau)
                    for n in range(8):
                        expected = min(31.0, max(-32.0, exact[n]))
                        self.assertLessEqual(abs(result[n][c] - expected), 0.5 + 1e-9, (tau, n, c))

    def test_detector_hand_values(self):
        prev, mid, cur = (10, -5, 3, 7), (4, 2, -1, 6), (-6, 1, 5, -2)
        errors = tm.symbol_errors(tm.symbol_products(prev, mid, cur))
        self.assertEqual(errors, (52, 56, 66))
        self.assertEqual(tm.weighted_error(errors, 0x201), 340)
        self.assertEqual(tm.weighted_error(errors, 0x8F7), 704)

    def test_detector_valid_gating(self):
        lanes = [(10, -5, 3, 7), (4, 2, -1, 6), (-6, 1, 5, -2)] + [tm.ZERO_LANE] * 7
        self.assertEqual(tm.detector_word(lanes, 1, 1, 0x201, weights=(16, 16, 16)), 340 >> 3)
        self.assertEqual(tm.detector_word(lanes, 1, 1, 0x201), 208 >> 3)
        self.assertEqual(tm.detector_word(lanes, 1, 1, 0x201, weights=(8, -32, 3)), (4 * 52 * 8 + 2 * 66 * 3) >> 7)
        self.assertEqual(tm.detector_word(lanes, 0, 1, 0x201, weights=(16, 16, 16)), 0)

    def test_tone_hand_values(self):
        self.assertEqual(tm.symbol_tones((10, -5, 3, 7), (4, 2, -1, 6)), (105, 21, 100))
        self.assertEqual(tm.symbol_tones((-32, -32, -32, -32), (0, 0, 0, 0)), (2048, 2048, 8192))
        self.assertEqual(tm.symbol_tones((0, 0, 0, 0), (-32, -32, -32, -32)), (-2048, -2048, -8192))

    def test_tone_accumulator(self):
        accumulators = tm.ZERO_TONES
        for _ in range(20000):
            accumulators = tm.tone_step(accumulators, (2048, -2048, 8192))
        # the floored leak stops short of the bound from below
        low = -(2048 << tm.TONE_SHIFT) + (1 << tm.TONE_SHIFT) - 1
        self.assertEqual(accumulators, (2048 << tm.TONE_SHIFT, low, 8192 << tm.TONE_SHIFT))
        self.assertEqual(tm.tone_step((-1, 1, 0), (0, 0, 0)), (0, 1, 0))

    def test_steering(self):
        errors = (52, 56, 66)
        self.assertEqual(tm.steer(errors, (16, -16, 0)), (832, -896, 0))
        self.assertEqual(tm.steer(errors, (-3, 32, -1)), (-156, 1792, -66))

    def test_steering_weights(self):
        # lines in phase: X and Y take the nominal weight each, and the sum detector none
        self.assertEqual(tm.converged_weights((5000 << 10, 5000 << 10, 10000 << 10), (0, 0, 0)), (16, 16, 0))
        self.assertEqual(tm.converged_weights((10000 << 10, 0, 10000 << 10), (0, 0, 0)), (32, 0, 0))
        self.assertEqual(tm.converged_weights((0, 0, 0), (0, 0, 0)), (0, 0, 0))
        self.assertEqual(tm.converged_weights((255, -256, 0), (-256, 255, 0)), (0, 0, 0))
        self.assertEqual(tm.converged_weights((0, 0, 7 << 10), (0, 0, 0)), (0, 0, 32))
        # lines in quadrature with the sum between them (DGD T/4): the class after reset takes the
        # state that leads, here X, and the other class would take Y
        line = 100 << 10
        self.assertEqual(tm.converged_weights((line, 0, line), (0, line, line)), (32, 0, 0))
        self.assertEqual(tm.converged_weights((0, line, line), (line, 0, line)), (0, 32, 0))
        # opposite lines (DGD T/2): Y takes the weight of the opposite sign
        self.assertEqual(tm.converged_weights((line, -line, 0), (0, 0, 0)), (16, -16, 0))
        # the axis is taken on the side of the sampling phase
        self.assertEqual(tm.converged_weights((-line, -line, -2 * line), (0, 0, 0)), (-16, -16, 0))
        # terms count above bit 4, and the total goes to a 6-bit mantissa
        self.assertEqual(tm.normalized_terms((3 << 12, 1 << 12, 0)), ((False,) * 3, (192, 64, 0), 64))
        self.assertEqual(tm.normalized_terms((-(3 << 12), 1 << 12, 5 << 12)), ((True, False, False), (95, 32, 160), 71))

    def test_turn_over(self):
        # lines of X and Y in phase, with S their sum, turned by the offset from the lock point: the
        # weights keep their sign up to 90 degrees of line angle either side and turn over beyond
        line = 100 << 10
        for degrees, sign in ((0, 1), (60, 1), (85, 1), (95, -1), (120, -1), (-60, 1), (-85, 1), (-95, -1),
                              (180, -1)):
            tone = int(line * math.cos(math.radians(degrees)))
            error = int(line * math.sin(math.radians(degrees)))
            lines = ((tone, tone, 2 * tone), (error, error, 2 * error))
            self.assertEqual(tm.converged_weights(*lines), (16 * sign, 16 * sign, 0), degrees)
            # negative detector weights turn the steering weights over, so that the coefficients keep their sign
            self.assertEqual(tm.converged_weights(*lines, det_gain=0x5EE), (-16 * sign, -16 * sign, 0), degrees)

    def test_gain_operand(self):
        # a term of T3 times the magnitude of its detector weight, above bit 3, with both signs
        normalized = ((False, True, False), (511, 200, 17), 64)
        self.assertEqual(tm.gain_operand(normalized, 0x8F7, 0), (False, 223))
        self.assertEqual(tm.gain_operand(normalized, 0x8F7, 1), (False, 12))
        self.assertEqual(tm.gain_operand(normalized, 0x8F7, 2), (True, 8))

    def test_cross_term(self):
        # the sum detector takes the cross term beyond half the difference, with the class's sign
        self.assertEqual(tm.cross_term(False, 1000, 400, 900), 700)
        self.assertEqual(tm.cross_term(True, -1000, 400, 900), ~700)
        # in the wrong class it takes nothing unless the cross term is at least twice the common part
        self.assertEqual(tm.cross_term(True, 1000, 400, 900), 0)
        self.assertEqual(tm.cross_term(True, 400, 400, 900), ~700)
        self.assertEqual(tm.cross_term(False, 1000, 2000, 900), 0)

    def test_class_counts(self):
        self.assertTrue(tm.class_counts(True, 1000, 400, 901))
        self.assertFalse(tm.class_counts(False, 1000, 400, 901))
        # the cross term must exceed 3/4 of the difference and be clear of the common part
        self.assertFalse(tm.class_counts(True, 1000, 1200, 900))
        self.assertFalse(tm.class_counts(True, 300, 400, 901))
        # class 1 counts only for a cross term of more than a quarter of the common part
        self.assertFalse(tm.class_counts(True, 1000, 100, 250))
        self.assertTrue(tm.class_counts(True, 1000, 100, 251))
        # class 0 also counts where the cross term is below half the difference term
        self.assertTrue(tm.class_counts(False, 1000, 500, 249))
        self.assertFalse(tm.class_counts(False, 1000, 500, 250))

    def test_steering_frame(self):
        # one frame from reset: AX = 200 and BY = 100 above bit 8, the axis (128, 0), class 1
        frame = tm.SteeringFrame()
        lines = (200 << 8, 0, 0, 0, 100 << 8, 0)
        for _ in range(tm.TERMS_STEP):
            frame.edge(lines)
        # X + Y projects 200 * 128 onto n and X - Y 100 * 128 onto j n, the class turning Y's part back
        self.assertEqual(frame.shift, 8)
        self.assertEqual(frame.sums, (25600, -12800, 25600, 12800, -12800))
        # the next axis takes AX with the factors (4, 5) and BY with (3, 4)
        self.assertEqual(frame.axis_sum, (1100, 1400))
        frame.edge(lines)
        self.assertEqual(frame.axis, ((False, 1100 >> 3), (False, 1400 >> 3)))
        self.assertEqual((frame.negative_class, frame.alignment, frame.count), (True, (False, False, True), 0))

    def test_class_change(self):
        # held lines that call for the other class change it after CLASS_FRAMES frames in a row
        lines = (200 << 8, 200 << 8, 0, 0, 0, 300 << 8)
        frame = tm.SteeringFrame()
        changed = None
        for edge in range((tm.CLASS_FRAMES + 8) * tm.FRAME_STEPS):
            before = frame.negative_class
            frame.edge(lines)
            if frame.negative_class != before and changed is None:
                changed = edge
        self.assertIsNotNone(changed)
        self.assertEqual(changed % tm.FRAME_STEPS, tm.TERMS_STEP)
        self.assertGreaterEqual(changed // tm.FRAME_STEPS, tm.CLASS_FRAMES - 1)

    def test_coefficients(self):
        self.assertEqual(tm.coefficients((16, -16, 0), 0x522), (128, -128, 0))
        self.assertEqual(tm.coefficients((32, 5, -3), 0x8F7), (896, -20, 24))

    def test_weight_bound(self):
        # the magnitudes of the three weights add up to twice nominal, within rounding
        import random
        generator = random.Random(5)
        for _ in range(2000):
            lines = tuple(generator.randrange(-(1 << bits), 1 << bits) for bits in (22, 22, 24, 22, 22, 24))
            weights = tm.converged_weights(lines[:3], lines[3:], frames=8)
            self.assertLessEqual(sum(abs(w) for w in weights), 2 * tm.WEIGHT_ONE + 2, lines)
            self.assertLessEqual(max(abs(w) for w in weights), 2 * tm.WEIGHT_ONE, lines)


class ToneSignTest(unittest.TestCase):
    def test_tone_against_slope(self):
        from detector_gain import measure
        points = measure(0.5, (0, 22, 67), (0,), symbols=1024)
        for (rotation, _), (slopes, tones, _, _) in points.items():
            for c in range(3):
                if abs(tones[c]) > 10:
                    self.assertEqual(slopes[c] < 0, tones[c] > 0, (rotation, c, slopes, tones))
        slopes, tones, errors, _ = points[(22, 0)]
        weights = tm.converged_weights(tuple(int(round(t * (1 << tm.TONE_SHIFT))) for t in tones),
                                       tuple(int(round(e * (1 << tm.TONE_SHIFT))) for e in errors))
        adapted = tm.steer(slopes, weights)
        self.assertTrue(adapted[0] < 0 and adapted[1] < 0, adapted)

    def test_recip(self):
        expected = {1: 65536, 2: 32768, 3: 21845, 7: 9362, 16: 4096, 47: 1394, 48: 1365}
        for length, value in expected.items():
            self.assertEqual(tm.recip(length), value)

    def test_estimate_rounding(self):
        self.assertEqual(tm.tau_estimate(1 << 23, 2), 1)
        self.assertEqual(tm.tau_estimate((1 << 23) - 1, 1), 0)
        self.assertEqual(tm.tau_estimate(-(1 << 30), 0x7FFFF), -64)
        self.assertEqual(tm.tau_estimate(1 << 30, 0x7FFFF), 63)


class WindowAlignmentTest(unittest.TestCase):
    def corrected_words(self, length):
        impulse = 330
        stim = []
        for j in range(600):
            rst_n = 0 if j < 40 else 1
            stim.append((rst_n, 1 if j >= 44 else 0, impulse_word(j == impulse)))
        operations = [("reset", 3), ("write", tm.ADDR_WINDOW, length), ("write", tm.ADDR_GAIN, 0x7FFFF),
                      ("write", tm.ADDR_CTRL, 0)]
        offsets = []
        tm.simulate(stim, operations, trace=lambda tracker, j: offsets.append(tracker.broadcast))
        words = [w for w in range(len(offsets) - 64) if offsets[w + 64]]
        return impulse, words

    def test_centre_word(self):
        for length in (1, 2, 47, 48):
            impulse, words = self.corrected_words(length)
            # the window of word c spans c - floor(L/2) to c + ceil(L/2) - 1
            first = impulse - (length + 1) // 2 + 1
            last = impulse + length // 2
            self.assertEqual((words[0], words[-1], len(words)), (first, last, length), length)


class ResetTimelineTest(unittest.TestCase):
    def test_core_and_apb_release(self):
        release = 40
        stim = [(0 if j < release else 1, 1, impulse_word(False)) for j in range(release + 80)]
        apb_release = 3
        operations = [("reset", apb_release), ("read", tm.ADDR_WINDOW)]
        tracker, master, core_expect, apb_stim, apb_expect = tm.simulate(stim, operations)

        # edge 1 is the first edge with rst_n high
        self.assertEqual(tracker.partition_run_edges[0], release + 4)
        valid_edges = [j for j, out in enumerate(core_expect) if out[0]]
        self.assertEqual(valid_edges[0], release + 4 + 69)

        answered = [i for i, out in enumerate(apb_expect) if out[0] == 1]
        self.assertEqual(answered[0], apb_release + 2)
        self.assertEqual(apb_expect[answered[0]][2], 48)
        self.assertEqual(master.log[0][0], apb_release + 3)


class HandshakeTest(unittest.TestCase):
    def run_model(self, resets, operations, length=700):
        stim = []
        for j in range(length):
            rst_n = 0 if any(first <= j < last for first, last in resets) else 1
            stim.append((rst_n, 0, impulse_word(False)))
        return tm.simulate(stim, operations)

    def test_ctrl_write_completes_during_core_reset(self):
        operations = [("reset", 3), ("write", tm.ADDR_WINDOW, 8), ("write", tm.ADDR_CTRL, 0)]
        tracker, master, _, _, _ = self.run_model([(0, 400)], operations)
        edges = [i for i, _ in master.log]
        self.assertEqual(edges, [6, 8])
        self.assertEqual(tracker.core_set, (0, 8, tm.RESET_GAIN, tm.RESET_DET_GAIN))

    def test_core_reset_takes_committed_set(self):
        at = tm.core_edge_time(300)
        operations = [("reset", 3), ("write", tm.ADDR_WINDOW, 16), ("write", tm.ADDR_CTRL, 0), ("write", tm.ADDR_CTRL, 0),
                      ("until", at), ("write", tm.ADDR_GAIN, 0x100)]
        for resets in ([(0, 40), (400, 424)], [(0, 40), (402, 406)]):
            tracker, _, _, _, _ = self.run_model(resets, operations)
            self.assertEqual(tracker.core_set, (0, 16, tm.RESET_GAIN, tm.RESET_DET_GAIN), resets)
            self.assertEqual(tracker.apb_set[2], 0x100)
            self.assertEqual(tracker.set_events[-1][0] > 404, True)

    def test_apb_reset_leaves_core_set_while_it_lasts(self):
        at = tm.core_edge_time(300)
        operations = [("reset", 3), ("write", tm.ADDR_WINDOW, 16), ("write", tm.ADDR_CTRL, 0), ("until", at),
                      ("write", tm.ADDR_CTRL, 0, "reset"), ("reset", 2)]
        tracker, master, _, apb_stim, _ = self.run_model([(0, 40)], operations)
        low = [i for i, drive in enumerate(apb_stim) if drive[0] == 0 and i > 3]
        first_held, last_held = tm.apb_edge_time(low[0] + 2), tm.apb_edge_time(low[-1] + 2)
        during = [(j, values) for j, values, _ in tracker.set_events
                  if first_held <= tm.core_edge_time(j) <= last_held]
        self.assertTrue(all(values[1] == 16 for _, values in during), during)
        self.assertEqual(tracker.core_set, tm.RESET_SET)


class StatusTest(unittest.TestCase):
    def run_model(self, operations, resets=((0, 40),), length=500):
        stim = []
        for j in range(length):
            rst_n = 0 if any(first <= j < last for first, last in resets) else 1
            stim.append((rst_n, 0, impulse_word(False)))
        held = []
        result = tm.simulate(stim, operations, trace=lambda tracker, j: held.append(tracker.hub_reset_copy == 0))
        return result + (held,)

    def answers(self, master, apb_expect, kind):
        return [(i - 1, apb_expect[i - 1][2]) for i, op, *_ in master.log if op[0] == kind]

    def test_decode(self):
        self.assertFalse(tm.transfer_error(0, tm.ADDR_STATUS, 0))
        self.assertTrue(tm.transfer_error(1, tm.ADDR_STATUS, 0))
        self.assertTrue(tm.transfer_error(1, tm.ADDR_STATUS, 1))
        self.assertTrue(tm.transfer_error(0, 0x14, 0))

    def test_reset_value(self):
        _, master, _, _, apb_expect, _ = self.run_model([("reset", 3), ("read", tm.ADDR_STATUS)])
        self.assertEqual(self.answers(master, apb_expect, "read"), [(5, 1)])
        self.assertEqual(apb_expect[5], (1, 0, 1))

    def test_poll_after_ctrl_write(self):
        operations = [("reset", 3), ("poll", tm.ADDR_STATUS, 0), ("write", tm.ADDR_WINDOW, 16),
                      ("write", tm.ADDR_CTRL, 1), ("poll", tm.ADDR_STATUS, 0)]
        tracker, master, _, _, apb_expect, _ = self.run_model(operations)
        ctrl = [i for i, op, *_ in master.log if op[:2] == ("write", tm.ADDR_CTRL)][0]
        polls = [(i, data) for i, data in self.answers(master, apb_expect, "poll") if i > ctrl]
        # a send takes one edge, the acknowledge two edges each way through its synchronizer
        self.assertEqual(polls, [(ctrl + 1, 1), (ctrl + 3, 1), (ctrl + 5, 1), (ctrl + 7, 0)])
        taken = tracker.set_events[-1]
        self.assertEqual(taken[1], (1, 16, tm.RESET_GAIN, tm.RESET_DET_GAIN))
        self.assertLess(tm.core_edge_time(taken[0]), tm.apb_edge_time(ctrl + 7))

    def test_write_changes_nothing(self):
        operations = [("reset", 3), ("poll", tm.ADDR_STATUS, 0), ("write", tm.ADDR_STATUS, 0xffffffff),
                      ("write", tm.ADDR_STATUS, 0), ("read", tm.ADDR_STATUS)]
        tracker, master, _, _, apb_expect, _ = self.run_model(operations)
        sets_taken = len(tracker.set_events)
        for i, op, *_ in master.log[-3:-1]:
            self.assertEqual(apb_expect[i - 1], (1, 1, 0))
        self.assertEqual(self.answers(master, apb_expect, "read"), [(master.log[-1][0] - 1, 0)])
        self.assertEqual((tracker.apb_set, tracker.committed_set, tracker.send_pending), (tm.RESET_SET, tm.RESET_SET, 0))
        self.assertEqual(len(tracker.set_events), sets_taken)

    def test_lag_after_short_core_reset(self):
        # back-to-back reads answer every second edge, so the edges around the
        # reset are read in two runs one edge apart
        resets = ((0, 40), (300, 304))
        first_held = 302
        lag_edge = min(i for i in range(100) if tm.apb_edge_time(i) > tm.core_edge_time(first_held))
        seen = {}
        for start in (lag_edge - 6, lag_edge - 5):
            operations = [("reset", 3), ("write", tm.ADDR_CTRL, 1), ("poll", tm.ADDR_STATUS, 0),
                          ("until", tm.apb_edge_time(start))] + [("read", tm.ADDR_STATUS)] * 6
            tracker, master, _, _, apb_expect, held = self.run_model(operations, resets)
            self.assertEqual(held.index(True, 100), first_held)
            seen.update(self.answers(master, apb_expect, "read"))
        expected = {lag_edge + k: 0 if k < 2 else 1 for k in range(-6, 6)}
        self.assertEqual(seen, expected)


if __name__ == "__main__":
    unittest.main()
