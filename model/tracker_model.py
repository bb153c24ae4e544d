import copy
import math

DET_SYMBOLS = 4

PARTITIONS = 8
LANES = 64
PART_LANES = 8
SRAM_DEPTH = 64
READ_AHEAD = 4
READ_MASK_READS = 60
HISTORY = 48
OFFSET_DELAY = 21
CLEAR_EDGES = 16

CORE_PERIOD_PS = 926
APB_PERIOD_PS = 10000
APB_FIRST_EDGE_PS = 5138
APB_DRIVE_PS = 138

ADDR_CTRL = 0x00
ADDR_WINDOW = 0x04
ADDR_GAIN = 0x08
ADDR_DET_GAIN = 0x0C
ADDR_STATUS = 0x10

RESET_BYPASS = 0
RESET_WINDOW = 48
RESET_GAIN = 0x00959
RESET_DET_GAIN = 0x522
RESET_SET = (RESET_BYPASS, RESET_WINDOW, RESET_GAIN, RESET_DET_GAIN)

X = None


class UnknownValue(Exception):
    pass


def core_edge_time(j, period=CORE_PERIOD_PS):
    return period // 2 + j * period


def apb_edge_time(i):
    return APB_FIRST_EDGE_PS + i * APB_PERIOD_PS


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def pick(select, when_true, when_false):
    if select is None:
        return when_true if when_true == when_false else X
    return when_true if select else when_false


def reset_active(pin):
    return X if pin is None else pin == 0


def weights(det_gain):
    return (to_signed(det_gain, 4), to_signed(det_gain >> 4, 4), to_signed(det_gain >> 8, 4))


def window_delay(length):
    return (HISTORY - length) // 2


def recip(length):
    return (65536 + length // 2) // length


def tau_estimate(window_sum, gain):
    return saturate((window_sum * to_signed(gain, 20) + (1 << 23)) >> 24, 7)


def mean_error(window_sum, length):
    return saturate((window_sum * recip(length) + (1 << 15)) >> 16, 16)


# detector arithmetic

def symbol_products(prev, mid, cur):
    si_prev, sq_prev = prev[0] + prev[2], prev[1] + prev[3]
    si_mid, sq_mid = mid[0] + mid[2], mid[1] + mid[3]
    si_cur, sq_cur = cur[0] + cur[2], cur[1] + cur[3]
    return (mid[0] * (prev[0] - cur[0]), mid[1] * (prev[1] - cur[1]),
            mid[2] * (prev[2] - cur[2]), mid[3] * (prev[3] - cur[3]),
            si_mid * (si_prev - si_cur), sq_mid * (sq_prev - sq_cur))


def symbol_errors(products):
    return (products[0] + products[1], products[2] + products[3], products[4] + products[5])


def weighted_error(errors, det_gain):
    w_x, w_y, w_s = weights(det_gain)
    return 4 * w_x * errors[0] + 4 * w_y * errors[1] + w_s * errors[2]


# timing tone and weight steering

TONE_SHIFT = 10
TONE_ON_LANE = 2
TONE_MID_LANE = 3
TONE_SYMBOL = 1
ZERO_TONES = (0, 0, 0)
ZERO_TERMS = ((False, False, False), (0, 0, 0), 0)


def symbol_tones(on, mid):
    si_on, sq_on = on[0] + on[2], on[1] + on[3]
    si_mid, sq_mid = mid[0] + mid[2], mid[1] + mid[3]
    return (on[0] ** 2 + on[1] ** 2 - mid[0] ** 2 - mid[1] ** 2,
            on[2] ** 2 + on[3] ** 2 - mid[2] ** 2 - mid[3] ** 2,
            si_on ** 2 + sq_on ** 2 - si_mid ** 2 - sq_mid ** 2)


def word_tones(lanes):
    return symbol_tones(lanes[TONE_ON_LANE], lanes[TONE_MID_LANE])


def tone_step(accumulators, tones):
    return tuple(a + t - (a >> TONE_SHIFT) for a, t in zip(accumulators, tones))


def magnitude(value):
    return ~value if value < 0 else value


# steering weights: the three lines are taken in the frame of their common line, the line of
# X + Y, whose direction n a frame of 16 edges tracks from three vectors that lie along it (the
# line of X + Y, and the lines of X - Y and of X + Y - S turned a quarter turn). X and Y take
# their projections onto n plus c times their projections onto j n, and the sum detector takes
# c times the projection of S - X - Y onto j n, where c = +1 or -1 is the frame's class

WEIGHT_ONE = 16
MANTISSA_BITS = 7
TERM_BITS = 9
PROJECTION_SHIFT = 4
# reciprocals of the middle of each mantissa step, so that truncating the total does not bias the weights
RECIPROCAL = tuple((16384 + (2 * m + 1) // 2) // (2 * m + 1) for m in range(64, 128))

FRAME_STEPS = 16
# each projection is registered before it enters the sums, and the terms, the axis and the
# class load at step 12, after the last projection has entered
TERMS_STEP = 12
OPERAND_BITS = 8
OPERAND_MAX = (1 << OPERAND_BITS) - 1
OPERAND_SHIFT_MIN = 8
AXIS_ONE = 128
RESET_AXIS = ((False, AXIS_ONE), (False, 0))
# class changes: a frame counts towards a change where the class is wrong, the projection of
# S - X - Y onto j n exceeds 3/4 of that of X - Y, and four times the projection of X + Y exceeds
# both; the class changes after CLASS_FRAMES such frames in a row
CLASS_FRAMES = 256
# the class after reset takes the state that leads, where X and Y each carry one state
RESET_CLASS = True
# the weighted tone: at steps 13 to 15 each term of T3, times the magnitude of its detector
# weight above bit 3, meets the tone accumulator of its detector, and the products of X and Y
# count four times, as in the weighted error
TONE_GAIN_SHIFT = 4
# the operand of each detector registers at steps 13 to 15 and meets its tone accumulator at
# the next step: (detector, factor) at the product's step
GAIN_OPERAND_STEPS = {13: 0, 14: 1, 15: 2}
TONE_PRODUCT_STEPS = {14: (0, 4), 15: (1, 4), 0: (2, 1)}
# the sum detector takes the part of the projection of S - X - Y beyond half that of X - Y
CROSS_FLOOR_SHIFT = 1
# operands of steps 1 to 10, as indices into (AX, AY, AS, BX, BY, BS), and the axis part each takes:
# 0 the in-phase part nR, 1 the quadrature part nI, 2 the quadrature part negated. X and Y take
# alternate steps, so that the accumulators rise by only one word between their products
FRAME_ORDER = (0, 1, 3, 4, 0, 1, 3, 4, 2, 5)
FRAME_AXIS = (0, 0, 1, 1, 2, 2, 0, 0, 2, 0)
ZERO_COEFFICIENTS = (0, 0, 0)


def scaled(value, bits, length):
    shift = length - bits
    return value >> shift if shift >= 0 else value << -shift


def terms_of(signs, magnitudes):
    magnitudes = tuple(magnitudes)
    total = sum(magnitudes)
    length = total.bit_length()
    return (tuple(signs), tuple(scaled(t, TERM_BITS, length) for t in magnitudes),
            scaled(total, MANTISSA_BITS, length))


def normalized_terms(projections):
    return terms_of((v < 0 for v in projections), (magnitude(v) >> PROJECTION_SHIFT for v in projections))


def steering_weights(normalized):
    signs, terms, mantissa = normalized
    reciprocal = RECIPROCAL[mantissa & 63]
    weights = ((t * reciprocal + 512) >> 10 for t in terms)
    return tuple(-w if negative else w for w, negative in zip(weights, signs))


def operand_shift(accumulators):
    bits = 0
    for value in accumulators:
        bits |= magnitude(value)
    return max(bits.bit_length() - OPERAND_BITS, OPERAND_SHIFT_MIN)


def operand(value, shift):
    return value < 0, min(magnitude(value) >> shift, OPERAND_MAX)


def signed_value(part):
    return -part[1] if part[0] else part[1]


def signed_product(first, second):
    product = first[1] * second[1]
    return -product if first[0] != second[0] else product


def normalized_axis(real, imaginary, turn_over):
    # the larger part takes bits 7:0; the axis is turned over where the weighted tone of the
    # terms of the frame whose signs the parts took was negative
    m_r, m_i = magnitude(real), magnitude(imaginary)
    length = (m_r | m_i).bit_length()
    return ((bool(real < 0) != turn_over, scaled(m_r, OPERAND_BITS, length)),
            (bool(imaginary < 0) != turn_over, scaled(m_i, OPERAND_BITS, length)))


def gain_operand(normalized, det_gain, index):
    # a term of T3 times the magnitude of its detector weight, above bit 3: at most 511 x 8 >> 4 = 255
    signs, terms, _ = normalized
    weight = weights(det_gain)[index]
    return signs[index] != (weight < 0), (terms[index] * abs(weight)) >> TONE_GAIN_SHIFT


def class_wrong(negative_class, common, cross):
    return ((cross < 0) != (common < 0)) != negative_class


def class_counts(negative_class, common, difference, cross):
    m_common, m_difference, m_cross = magnitude(common), magnitude(difference), magnitude(cross)
    clear = 4 * m_cross > 3 * m_difference and 4 * m_common > m_difference + m_cross
    wrong = class_wrong(negative_class, common, cross)
    if negative_class:
        # class 1 leaves only for a cross term of at least a quarter of the common one
        return wrong and clear and 4 * m_cross > m_common
    # class 0 returns where the cross term calls for class 1, or is below half the difference term
    return (wrong and clear) or 2 * m_cross < m_difference


def cross_term(negative_class, common, difference, cross):
    # the sum detector's term: zero where the class is wrong, unless the projection of S - X - Y
    # is at least twice that of X + Y
    m_common, m_difference, m_cross = magnitude(common), magnitude(difference), magnitude(cross)
    if class_wrong(negative_class, common, cross) and m_cross < 2 * m_common:
        return 0
    excess = max(m_cross - (m_difference >> CROSS_FLOOR_SHIFT), 0)
    # a negative term is written in one's complement, as the projections are
    return ~excess if (cross < 0) != negative_class else excess


def axis_parts(step, alignment):
    # the parts of the next axis that the operand of a step adds: four times the line of X + Y
    # with the sign g0 and j(X - Y) with g1, and j(X + Y - S) with g2, where each g is the sign
    # of that vector's projection. The cross term of S carries the most data noise, and it
    # leaves the line of X + Y where X and Y carry the same data, so it takes a quarter weight
    g0, g1, g2 = (-1 if negative else 1 for negative in alignment)
    return {1: (4 * g0, 4 * g1 + g2), 3: (-4 * g1 - g2, 4 * g0), 2: (4 * g0, g2 - 4 * g1), 4: (4 * g1 - g2, 4 * g0),
            9: (0, -g2), 10: (g2, 0)}.get(step, (0, 0))


class SteeringFrame:
    # one partition's projection datapath: one multiplier, stepped through a frame of 16 edges
    def __init__(self):
        self.step = 0
        self.shift = OPERAND_SHIFT_MIN
        self.partial_x = X
        self.partial_y = X
        self.projection = X
        self.sums = (X, X, X, X, X)
        self.axis_sum = (X, X)
        self.axis = RESET_AXIS
        self.alignment = (False, False, False)
        self.negative_class = RESET_CLASS
        self.count = 0
        self.terms = ZERO_TERMS
        self.gain_operand = (False, 0)
        self.tone = 0

    def reset(self):
        self.step = 0
        self.shift = OPERAND_SHIFT_MIN
        self.axis = RESET_AXIS
        self.alignment = (False, False, False)
        self.negative_class = RESET_CLASS
        self.count = 0
        self.terms = ZERO_TERMS
        self.gain_operand = (False, 0)
        self.tone = 0

    @property
    def projections(self):
        # the terms of X, Y and S as T3 takes them at step 11
        q_x, q_y, common, difference, cross = self.sums
        return (q_x, q_y, cross_term(self.negative_class, common, difference, cross))

    def edge(self, lines, det_gain=RESET_DET_GAIN):
        # lines: (AX, AY, AS, BX, BY, BS) as they stand before the edge, det_gain the partition's pin register
        step = self.step
        self.step = (step + 1) % FRAME_STEPS
        if step in (4, 5, 8, 9, 11):
            self.add_projection(step)
        if step in TONE_PRODUCT_STEPS:
            # the weighted tone of T3's terms: the sign of sum(4 wX qX AX, 4 wY qY AY, wS qS AS)
            index, factor = TONE_PRODUCT_STEPS[step]
            product = factor * signed_product(operand(lines[index], self.shift), self.gain_operand)
            self.tone = product if index == 0 else self.tone + product
        if step in GAIN_OPERAND_STEPS:
            self.gain_operand = gain_operand(self.terms, det_gain, GAIN_OPERAND_STEPS[step])
        if step == 0:
            self.shift = operand_shift(lines)
        elif 1 <= step <= 10:
            k = step - 1
            first = operand(lines[FRAME_ORDER[k]], self.shift)
            part = FRAME_AXIS[k]
            second = self.axis[1] if part else self.axis[0]
            if part == 2:
                second = (not second[0], second[1])
            product = signed_product(first, second)
            real_parts = axis_parts(step, self.alignment)
            value = signed_value(first)
            if step == 1:
                self.axis_sum = (real_parts[0] * value, real_parts[1] * value)
            else:
                self.axis_sum = (self.axis_sum[0] + real_parts[0] * value, self.axis_sum[1] + real_parts[1] * value)
            if step in (1, 5, 9):
                self.partial_x = product
                return
            if step in (2, 6):
                self.partial_y = product
                return
            self.projection = (self.partial_y if step in (4, 8) else self.partial_x) + product
        elif step == TERMS_STEP:
            _, _, common, difference, cross = self.sums
            real, imaginary = self.axis_sum
            # the axis takes the signs of the frame before this one, and so does the weighted tone
            if magnitude(real) | magnitude(imaginary):
                self.axis = normalized_axis(real, imaginary, self.tone < 0)
            self.terms = normalized_terms(self.projections)
            if class_counts(self.negative_class, common, difference, cross):
                self.count += 1
                if self.count == CLASS_FRAMES:
                    self.negative_class = not self.negative_class
                    self.count = 0
            else:
                self.count = 0
            self.alignment = (common < 0, difference < 0, cross < 0)

    def add_projection(self, step):
        # the projection registered at the step before
        projection = self.projection
        q_x, q_y, common, difference, cross = self.sums
        sign = -1 if self.negative_class else 1
        if step == 4:
            self.sums = (projection, q_y, projection, difference, cross)
        elif step == 5:
            self.sums = (q_x, projection, common + projection, difference, cross)
        elif step == 8:
            self.sums = (q_x + sign * projection, q_y, common, -projection, -projection)
        elif step == 9:
            self.sums = (q_x, q_y + sign * projection, common, difference + projection, cross - projection)
        else:
            self.sums = (q_x, q_y, common, difference, cross + projection)


def converged_state(tone_lines, error_lines, frames=64, det_gain=RESET_DET_GAIN):
    # the frame run against held accumulators until the axis settles, and on through every
    # change of class that the held lines call for
    frame = SteeringFrame()
    frame.reset()
    lines = tuple(tone_lines) + tuple(error_lines)
    for _ in range(3):
        for _ in range(frames * FRAME_STEPS):
            frame.edge(lines, det_gain)
        if frame.count == 0:
            break
        for _ in range((CLASS_FRAMES - frame.count) * FRAME_STEPS):
            frame.edge(lines, det_gain)
    return frame


def converged_weights(tone_lines, error_lines, frames=64, det_gain=RESET_DET_GAIN):
    frame = converged_state(tone_lines, error_lines, frames, det_gain)
    # run to the step at which T3 loads
    lines = tuple(tone_lines) + tuple(error_lines)
    while frame.step != TERMS_STEP:
        frame.edge(lines, det_gain)
    return steering_weights(normalized_terms(frame.projections))


def coefficients(weights, det_gain):
    return tuple(w * g for w, g in zip(weights, detector_weights(det_gain)))


def detector_weights(det_gain):
    w_x, w_y, w_s = weights(det_gain)
    return 4 * w_x, 4 * w_y, w_s


def steer(errors, weights):
    return tuple(e * w for e, w in zip(errors, weights))


ERROR_SHIFT = 7
NOMINAL_WEIGHTS = (WEIGHT_ONE, WEIGHT_ONE, 0)


def gated_errors(lanes, valid_left, valid_own, det_symbols=DET_SYMBOLS):
    totals = [0, 0, 0]
    for s in range(det_symbols):
        if valid_own and (s > 0 or valid_left):
            errors = symbol_errors(symbol_products(lanes[2 * s], lanes[2 * s + 1], lanes[2 * s + 2]))
            for c in range(3):
                totals[c] += errors[c]
    return tuple(totals)


def combined_error(totals, coefficient_set):
    return sum(c * e for c, e in zip(coefficient_set, totals)) >> ERROR_SHIFT


def detector_word(lanes, valid_left, valid_own, det_gain, det_symbols=DET_SYMBOLS, weights=NOMINAL_WEIGHTS):
    return combined_error(gated_errors(lanes, valid_left, valid_own, det_symbols), coefficients(weights, det_gain))


# interpolator arithmetic

def farrow(x_prev, x0, x1, x2, mu):
    c1 = -x2 + 3 * x1 - x0 - x_prev
    c2 = x2 - x1 - x0 + x_prev
    return saturate(x0 + ((mu * (64 * c1 + mu * c2) + 4096) >> 13), 6)


def interpolate(lanes, tau):
    if tau == 0:
        return tuple(lanes[2:10])
    mu = tau & 63
    first = 1 if tau < 0 else 2
    out = []
    for n in range(PART_LANES):
        a, b, c, d = lanes[n + first - 1:n + first + 3]
        out.append((farrow(a[0], b[0], c[0], d[0], mu), farrow(a[1], b[1], c[1], d[1], mu),
                    farrow(a[2], b[2], c[2], d[2], mu), farrow(a[3], b[3], c[3], d[3], mu)))
    return tuple(out)


# lane packing

def pack_lane(lane):
    return (lane[0] & 63) | (lane[1] & 63) << 6 | (lane[2] & 63) << 12 | (lane[3] & 63) << 18


def unpack_lane(value):
    return (to_signed(value, 6), to_signed(value >> 6, 6), to_signed(value >> 12, 6), to_signed(value >> 18, 6))


def pack_word(lanes):
    value = 0
    for j in range(len(lanes) - 1, -1, -1):
        value = value << 24 | pack_lane(lanes[j])
    return value


def word_hex(lanes):
    return format(pack_word(lanes), "0384x")


ZERO_LANE = (0, 0, 0, 0)
ZERO_OWN = (ZERO_LANE,) * PART_LANES
ZERO_STAGE_B = (ZERO_LANE,) * (PART_LANES + 2)


def join(*parts):
    if any(part is None for part in parts):
        return X
    out = ()
    for part in parts:
        out += part
    return out


def lanes_slice(lanes, start, stop):
    return X if lanes is None else lanes[start:stop]


class Tracker:
    def __init__(self, det_symbols=DET_SYMBOLS):
        self.det_symbols = det_symbols
        count = PARTITIONS

        # core reset synchronizer and copies
        self.core_sync = [X, X]
        self.hub_reset_copy = X
        self.part_reset_pin = [X] * count

        # partition input side
        self.gain_pin = [X] * count
        self.a_lanes = [X] * count
        self.a_valid = [X] * count
        self.b_lanes = [X] * count
        self.b_valid_left = [X] * count
        self.b_valid_own = [X] * count
        self.tones = [X] * count
        self.tones_valid = [X] * count
        self.accumulators = [X] * count
        self.error_accumulators = [X] * count
        self.frames = [X] * count
        self.normalized_terms = [X] * count
        self.steering_weights = [X] * count
        self.coefficients = [X] * count
        self.d1 = [X] * count
        self.d1_valid = [(X, X)] * count
        self.d2 = [X] * count
        self.d2_valid = [(X, X)] * count
        self.d3 = [X] * count
        self.d3_valid = [(X, X)] * count
        self.det_err = [X] * count
        self.det_valid = [X] * count

        # delay memory and read side
        self.pointer = [X] * count
        self.read_count = [X] * count
        self.sram = [[(X, X)] * SRAM_DEPTH for _ in range(count)]
        self.sram_q = [(X, X)] * count
        self.sram_q_mask = [X] * count
        self.r_lanes = [X] * count
        self.r_valid = [X] * count
        self.r2_lanes = [X] * count
        self.r2_valid = [X] * count
        self.r3_lanes = [X] * count
        self.r3_valid = [X] * count
        self.r3_offset = [X] * count
        self.interp_lanes = [[X] * 3 for _ in range(count)]
        self.interp_valid = [[X] * 3 for _ in range(count)]
        self.out_lanes = [X] * count
        self.out_valid = [X] * count

        # channel registers
        self.wrap_lanes = X
        self.wrap_valid = X
        self.hop_lanes = [X] * (count - 1)
        self.station_delay = [[X] * (count - 1 - p) for p in range(count)]
        self.station_sum = [X] * count
        self.station_valid = [X] * count

        # hub set handling
        self.request_sync = [X, X]
        self.acknowledge = X
        self.wanted = X
        self.core_set = (X, X, X, X)
        self.hub_det_gain = X
        self.clear_count = X

        # window
        self.history = [(X, X)] * HISTORY
        self.tap_insert = (X, X)
        self.tap_remove = (X, X)
        self.written = X
        self.written_delayed = X
        self.difference = (X, X)
        self.window_sum = X
        self.valid_count = X
        self.fill = X
        self.gain_product = [X, X]
        self.mean_product = [X, X]
        self.fill_pipe = [X, X]
        self.count_pipe = [X, X]
        self.estimate = X
        self.loop_err = X
        self.loop_err_valid = X
        self.offset_line = [X] * OFFSET_DELAY
        self.broadcast = X

        # apb side
        self.apb_sync = [X, X]
        self.acknowledge_sync = [X, X]
        self.wanted_sync = [X, X]
        self.apb_set = (X, X, X, X)
        self.committed_set = (X, X, X, X)
        self.hold_set = (X, X, X, X)
        self.request = X
        self.send_pending = X
        self.pready = X
        self.pslverr = X
        self.prdata = X

        self.core_edges = 0
        self.apb_edges = 0
        self.set_events = []
        self.partition_run_edges = []

    # core clock edge

    def core_edge(self, rst_n, valid_in, lanes_in):
        j = self.core_edges
        hub_reset = reset_active(self.core_sync[1])
        clearing = X if self.clear_count is None else self.clear_count > 0
        wipe = True if hub_reset is True else (X if hub_reset is None or clearing is None else clearing)
        bypass, length, gain, det_gain = self.core_set
        new = {}

        self._partitions_edge(new, valid_in, lanes_in)
        self._channel_edge(new, hub_reset)
        self._set_edge(new, hub_reset, j)
        self._window_edge(new, hub_reset, wipe, length, gain)
        self._offset_edge(new, hub_reset, bypass)

        new["core_sync"] = [rst_n, self.core_sync[0]]
        new["hub_reset_copy"] = self.core_sync[1]
        for name, value in new.items():
            setattr(self, name, value)
        self.core_edges += 1

    def _partitions_edge(self, new, valid_in, lanes_in):
        count = PARTITIONS
        fields = ("part_reset_pin", "gain_pin", "a_lanes", "a_valid", "b_lanes", "b_valid_left", "b_valid_own",
                  "tones", "tones_valid", "accumulators", "error_accumulators", "frames", "normalized_terms", "steering_weights",
                  "coefficients", "d1", "d1_valid", "d2", "d2_valid", "d3", "d3_valid", "det_err", "det_valid",
                  "pointer", "read_count", "sram_q", "sram_q_mask", "r_lanes", "r_valid", "r2_lanes", "r2_valid",
                  "r3_lanes", "r3_valid", "r3_offset", "interp_lanes", "interp_valid", "out_lanes", "out_valid")
        for name in fields:
            new[name] = [X] * count
        running = True

        for p in range(count):
            reset = reset_active(self.part_reset_pin[p])
            if reset is not False:
                running = False
            new["part_reset_pin"][p] = self.hub_reset_copy
            new["gain_pin"][p] = self.hub_det_gain

            # stage a
            own_in = tuple(lanes_in[PART_LANES * p:PART_LANES * (p + 1)])
            new["a_lanes"][p] = pick(reset, ZERO_OWN, own_in)
            new["a_valid"][p] = pick(reset, 0, valid_in)

            # stage b with the left overlap lanes
            if p == 0:
                left_lanes, left_valid = self.wrap_lanes, self.wrap_valid
            else:
                left_lanes, left_valid = lanes_slice(self.a_lanes[p - 1], 6, 8), self.a_valid[p - 1]
            new["b_lanes"][p] = pick(reset, ZERO_STAGE_B, join(left_lanes, self.a_lanes[p]))
            new["b_valid_left"][p] = pick(reset, 0, left_valid)
            new["b_valid_own"][p] = pick(reset, 0, self.a_valid[p])

            # detectors
            lanes = self.b_lanes[p]
            if lanes is None:
                new["d1"][p] = X
            else:
                new["d1"][p] = tuple(symbol_products(lanes[2 * s], lanes[2 * s + 1], lanes[2 * s + 2])
                                     for s in range(self.det_symbols))
            new["d1_valid"][p] = (pick(reset, 0, self.b_valid_left[p]), pick(reset, 0, self.b_valid_own[p]))
            new["tones"][p] = X if lanes is None else word_tones(lanes)
            new["tones_valid"][p] = pick(reset, 0, self.b_valid_own[p])
            accumulators = self.accumulators[p]
            if self.tones_valid[p] is None or (self.tones_valid[p] and (self.tones[p] is None or accumulators is None)):
                step = X
            else:
                step = tone_step(accumulators, self.tones[p]) if self.tones_valid[p] else accumulators
            new["accumulators"][p] = pick(reset, ZERO_TONES, step)
            errors, error_accumulators = self.d2[p], self.error_accumulators[p]
            error_valid = self.d2_valid[p][1]
            if error_valid is None or (error_valid and (errors is None or error_accumulators is None)):
                step = X
            else:
                step = tone_step(error_accumulators, errors[TONE_SYMBOL]) if error_valid else error_accumulators
            new["error_accumulators"][p] = pick(reset, ZERO_TONES, step)
            frame = self.frames[p]
            if reset is True:
                new_frame = SteeringFrame()
            elif reset is None or frame is None or accumulators is None or error_accumulators is None:
                new_frame = X
            else:
                new_frame = copy.copy(frame)
                new_frame.edge(accumulators + error_accumulators, self.gain_pin[p])
            new["frames"][p] = new_frame
            normalized, weights = self.normalized_terms[p], self.steering_weights[p]
            if frame is None:
                terms = X
            else:
                terms = normalized_terms(frame.projections) if frame.step == TERMS_STEP else self.normalized_terms[p]
            new["normalized_terms"][p] = pick(reset, ZERO_TERMS, terms)
            new["steering_weights"][p] = pick(reset, ZERO_TONES, X if normalized is None else steering_weights(normalized))
            new["coefficients"][p] = (X if weights is None or self.gain_pin[p] is None
                                      else coefficients(weights, self.gain_pin[p]))
            new["d2"][p] = self._gated(self.d1[p], self.d1_valid[p])
            new["d2_valid"][p] = tuple(pick(reset, 0, v) for v in self.d1_valid[p])
            new["d3"][p] = X if self.d2[p] is None else tuple(sum(e[c] for e in self.d2[p]) for c in range(3))
            new["d3_valid"][p] = tuple(pick(reset, 0, v) for v in self.d2_valid[p])
            new["det_err"][p] = (X if self.d3[p] is None or self.coefficients[p] is None
                                 else combined_error(self.d3[p], self.coefficients[p]))
            new["det_valid"][p] = pick(reset, 0, self.d3_valid[p][1])

            # delay memory
            pointer = self.pointer[p]
            memory = self.sram[p]
            if pointer is None:
                new["sram_q"][p] = (X, X)
                self.sram[p] = [(X, X)] * SRAM_DEPTH
            else:
                new["sram_q"][p] = memory[(pointer + READ_AHEAD) % SRAM_DEPTH]
                memory[pointer] = (self.b_lanes[p], self.b_valid_own[p])
            new["pointer"][p] = pick(reset, 0, X if pointer is None else (pointer + 1) % SRAM_DEPTH)
            reads = self.read_count[p]
            new["read_count"][p] = pick(reset, 0, X if reads is None else min(reads + 1, READ_MASK_READS))
            new["sram_q_mask"][p] = pick(reset, True, X if reads is None else reads < READ_MASK_READS)

            # read pipeline
            q_lanes, q_valid = self.sram_q[p]
            new["r_lanes"][p] = q_lanes
            new["r_valid"][p] = pick(reset, 0, pick(self.sram_q_mask[p], 0, q_valid))
            new["r2_lanes"][p] = self.r_lanes[p]
            new["r2_valid"][p] = pick(reset, 0, self.r_valid[p])
            right = self.hop_lanes[p] if p < count - 1 else lanes_slice(self.r_lanes[0], 2, 4)
            new["r3_lanes"][p] = join(self.r2_lanes[p], right)
            new["r3_valid"][p] = pick(reset, 0, self.r2_valid[p])
            new["r3_offset"][p] = self.broadcast

            # interpolator and output
            r3 = self.r3_lanes[p]
            tau = self.r3_offset[p]
            first = X if r3 is None or tau is None else interpolate(r3, to_signed(tau, 7))
            stages = self.interp_lanes[p]
            valids = self.interp_valid[p]
            new["interp_lanes"][p] = [first, stages[0], stages[1]]
            new["interp_valid"][p] = [pick(reset, 0, self.r3_valid[p]), pick(reset, 0, valids[0]),
                                      pick(reset, 0, valids[1])]
            new["out_lanes"][p] = stages[2]
            new["out_valid"][p] = pick(reset, 0, valids[2])

        if running:
            self.partition_run_edges.append(self.core_edges)

    def _gated(self, products, valids):
        valid_left, valid_own = valids
        out = []
        for s in range(self.det_symbols):
            valid = valid_own if s > 0 else (X if valid_own is None or valid_left is None else valid_own and valid_left)
            value = X if products is None else symbol_errors(products[s])
            out.append(pick(valid, value, (0, 0, 0)))
        return X if any(v is None for v in out) else tuple(out)

    def _channel_edge(self, new, hub_reset):
        count = PARTITIONS
        new["wrap_lanes"] = lanes_slice(self.a_lanes[count - 1], 6, 8)
        new["wrap_valid"] = self.a_valid[count - 1]
        new["hop_lanes"] = [lanes_slice(self.r_lanes[p + 1], 2, 4) for p in range(count - 1)]

        # sum chain stations
        delays = []
        sums = [X] * count
        valids = [X] * count
        for p in range(count):
            line = self.station_delay[p]
            delays.append([self.det_err[p]] + line[:-1] if line else [])
            if p == count - 1:
                sums[p] = self.det_err[p]
                valids[p] = pick(hub_reset, 0, self.det_valid[p])
            else:
                term, partial = line[-1], self.station_sum[p + 1]
                sums[p] = X if term is None or partial is None else term + partial
                valids[p] = pick(hub_reset, 0, self.station_valid[p + 1])
        new["station_delay"] = delays
        new["station_sum"] = sums
        new["station_valid"] = valids

    def _set_edge(self, new, hub_reset, j):
        request = self.request_sync[1]
        new["request_sync"] = [self.request, self.request_sync[0]]
        if request is None or self.acknowledge is None:
            take = X
        else:
            take = request == 1 and self.acknowledge == 0
        take = pick(hub_reset, False, take)
        new["acknowledge"] = pick(hub_reset, 0, request)
        new["wanted"] = pick(hub_reset, 1, pick(take, 0, self.wanted))
        taken_set = pick(take, self.hold_set, self.core_set)
        if taken_set is None:
            taken_set = (X, X, X, X)
        new_set = pick(hub_reset, RESET_SET, taken_set)
        new["core_set"] = new_set if new_set is not None else (X, X, X, X)
        new["hub_det_gain"] = pick(hub_reset, RESET_DET_GAIN, self.core_set[3])

        if take is None:
            changed = X
        elif take:
            old, fresh = self.core_set, self.hold_set
            changed = X if None in old or None in fresh else (old[1] != fresh[1] or old[3] != fresh[3])
            self.set_events.append((j, fresh, changed))
        else:
            changed = False
        if self.clear_count is None:
            remaining = X
        else:
            remaining = max(self.clear_count - 1, 0)
        new["clear_count"] = pick(hub_reset, 0, pick(changed, CLEAR_EDGES, remaining))

    def _window_edge(self, new, hub_reset, wipe, length, gain):
        known_set = length is not None and gain is not None
        delay = window_delay(length) if length is not None else X

        # insertion and removal taps, history write
        error, valid = self.station_sum[0], self.station_valid[0]
        entry = (pick(valid, error, 0), valid)
        if delay is None:
            insert = remove = (X, X)
        else:
            insert = entry if delay == 0 else self.history[HISTORY - delay]
            remove = self.history[HISTORY - delay - length]
        new["history"] = pick(wipe, [(0, 0)] * HISTORY, self.history[1:] + [entry]) or [(X, X)] * HISTORY
        new["tap_insert"] = pick(wipe, (0, 0), insert) or (X, X)
        new["tap_remove"] = pick(wipe, (0, 0), remove) or (X, X)
        written = X if self.written is None else min(self.written + 1, HISTORY)
        new["written"] = pick(wipe, 0, written)

        # difference
        (e_in, v_in), (e_out, v_out) = self.tap_insert, self.tap_remove
        diff = X if None in (e_in, e_out) else e_in - e_out
        diff_valid = X if None in (v_in, v_out) else v_in - v_out
        new["difference"] = pick(wipe, (0, 0), (diff, diff_valid)) or (X, X)
        new["written_delayed"] = pick(wipe, 0, self.written)

        # running sum and fill flag
        d_sum, d_valid = self.difference
        new["window_sum"] = pick(wipe, 0, X if None in (self.window_sum, d_sum) else self.window_sum + d_sum)
        new["valid_count"] = pick(wipe, 0, X if None in (self.valid_count, d_valid) else self.valid_count + d_valid)
        if self.written_delayed is None or delay is None:
            full = X
        else:
            full = self.written_delayed >= delay + length
        new["fill"] = pick(wipe, False, full)

        # gain and mean products
        if self.window_sum is None or not known_set:
            products = (X, X)
        else:
            products = (self.window_sum * to_signed(gain, 20), self.window_sum * recip(length))
        new["gain_product"] = [pick(hub_reset, 0, products[0]), pick(hub_reset, 0, self.gain_product[0])]
        new["mean_product"] = [pick(hub_reset, 0, products[1]), pick(hub_reset, 0, self.mean_product[0])]
        # a clear also drops the fill flags beside the products, so a sum of the
        # old window never meets the new GAIN in the estimate
        new["fill_pipe"] = [pick(wipe, False, self.fill), pick(wipe, False, self.fill_pipe[0])]
        new["count_pipe"] = [pick(hub_reset, 0, self.valid_count), pick(hub_reset, 0, self.count_pipe[0])]

        # estimate and loop error
        product = self.gain_product[1]
        fill = self.fill_pipe[1]
        estimate = X if product is None else saturate((product + (1 << 23)) >> 24, 7)
        new["estimate"] = pick(hub_reset, 0, pick(fill, estimate, self.estimate))
        mean = self.mean_product[1]
        new["loop_err"] = pick(hub_reset, 0, X if mean is None else saturate((mean + (1 << 15)) >> 16, 16))
        count = self.count_pipe[1]
        full = X if None in (fill, count, length) else (fill and count == length)
        new["loop_err_valid"] = pick(hub_reset, False, full)

    def _offset_edge(self, new, hub_reset, bypass):
        shifted = [self.estimate] + self.offset_line[:-1]
        new["offset_line"] = pick(hub_reset, [0] * OFFSET_DELAY, shifted) or [X] * OFFSET_DELAY
        tail = self.offset_line[-1]
        new["broadcast"] = pick(hub_reset, 0, pick(bypass, 0, X if tail is None else tail & 127))

    # apb clock edge

    def apb_edge(self, presetn, psel, penable, pwrite, paddr, pwdata):
        reset = reset_active(self.apb_sync[1])
        new = {
            "apb_sync": [presetn, self.apb_sync[0]],
            "acknowledge_sync": [self.acknowledge, self.acknowledge_sync[0]],
            "wanted_sync": [self.wanted, self.wanted_sync[0]],
        }
        if reset is None:
            for name in ("request", "send_pending", "pready", "pslverr", "prdata"):
                new[name] = X
            new["apb_set"] = (X, X, X, X)
            new["committed_set"] = (X, X, X, X)
        elif reset:
            new.update(request=0, send_pending=1, pready=0, pslverr=0, prdata=0, apb_set=RESET_SET,
                       committed_set=RESET_SET)
        else:
            self._apb_transfer(new, psel, penable, pwrite, paddr, pwdata)
        for name, value in new.items():
            setattr(self, name, value)
        self.apb_edges += 1

    def _apb_transfer(self, new, psel, penable, pwrite, paddr, pwdata):
        state = (self.request, self.acknowledge_sync[1], self.wanted_sync[1], self.send_pending, self.pready)
        if None in state:
            raise UnknownValue("apb state unknown at apb edge %d" % self.apb_edges)
        copies = list(self.apb_set)
        ctrl_done = False
        new["pready"], new["pslverr"], new["prdata"] = self.pready, self.pslverr, self.prdata

        if psel and penable and self.pready:
            new["pready"] = 0
            if pwrite and not transfer_error(1, paddr, pwdata):
                if paddr == ADDR_CTRL:
                    copies[0] = pwdata & 1
                    ctrl_done = True
                elif paddr == ADDR_WINDOW:
                    copies[1] = pwdata & 63
                elif paddr == ADDR_GAIN:
                    copies[2] = pwdata & 0xFFFFF
                elif paddr == ADDR_DET_GAIN:
                    copies[3] = pwdata & 0xFFF
        elif psel and not self.pready:
            error = transfer_error(pwrite, paddr, pwdata)
            new["pready"] = 1
            new["pslverr"] = 1 if error else 0
            # SET_BUSY as it stands before this edge
            new["prdata"] = 0 if pwrite or error else register_value(self.apb_set, self.set_busy(), paddr)

        # a send carries the committed set as it stood before this edge
        idle = not self.request and not self.acknowledge_sync[1]
        send = idle and bool(self.send_pending or self.wanted_sync[1])
        new["apb_set"] = tuple(copies)
        new["committed_set"] = tuple(copies) if ctrl_done else self.committed_set
        new["send_pending"] = int(ctrl_done or (self.send_pending and not send))
        if send:
            new["hold_set"] = self.committed_set
            new["request"] = 1
        else:
            new["request"] = 0 if self.acknowledge_sync[1] else self.request

    def set_busy(self):
        return int(bool(self.send_pending or self.wanted_sync[1] or self.request or self.acknowledge_sync[1]))

    # outputs

    def core_outputs(self):
        valid = self.out_valid[3]
        lanes = join(*self.out_lanes)
        return valid, lanes, self.loop_err_valid, self.loop_err

    def apb_outputs(self):
        return self.pready, self.pslverr, self.prdata


def transfer_error(pwrite, paddr, pwdata):
    if paddr not in (ADDR_CTRL, ADDR_WINDOW, ADDR_GAIN, ADDR_DET_GAIN, ADDR_STATUS):
        return True
    if pwrite and paddr == ADDR_STATUS:
        return True
    return bool(pwrite) and paddr == ADDR_WINDOW and not 1 <= pwdata <= 48


def register_value(register_set, busy, paddr):
    bypass, length, gain, det_gain = register_set
    return {ADDR_CTRL: bypass, ADDR_WINDOW: length, ADDR_GAIN: gain, ADDR_DET_GAIN: det_gain, ADDR_STATUS: busy}[paddr]


class ApbMaster:
    def __init__(self, operations):
        self.operations = list(operations)
        self.index = 0
        self.phase = "setup"
        self.remaining = None
        self.log = []

    def _current(self):
        return self.operations[self.index] if self.index < len(self.operations) else ("idle",)

    def drive(self, i):
        while True:
            op = self._current()
            kind = op[0]
            if kind == "until":
                if apb_edge_time(i) >= op[1]:
                    self.index += 1
                    continue
                return (1, 0, 0, 0, 0, 0)
            if kind == "reset":
                if self.remaining is None:
                    self.remaining = op[1]
                return (0, 0, 0, 0, 0, 0)
            if kind == "idle":
                return (1, 0, 0, 0, 0, 0)
            write = 1 if kind == "write" else 0
            data = op[2] if write else 0
            # a write marked "reset" lowers apb_presetn from its setup phase, so the
            # synchronized reset takes hold at the edge after the write completes
            presetn = 0 if op[-1] == "reset" else 1
            return (presetn, 1, 0 if self.phase == "setup" else 1, write, op[1], data)

    def after_edge(self, i, drive, pready_before, prdata=None):
        op = self._current()
        if op[0] == "reset":
            self.remaining -= 1
            if self.remaining == 0:
                self.remaining = None
                self.index += 1
        elif op[0] in ("write", "read", "poll"):
            if self.phase == "setup":
                self.phase = "access"
            elif pready_before == 1:
                self.phase = "setup"
                # a poll reads its address again until it returns the value given
                if op[0] == "poll":
                    self.log.append((i, op, prdata))
                    if prdata == op[2]:
                        self.index += 1
                else:
                    self.log.append((i, op))
                    self.index += 1


def simulate(core_stim, apb_operations, det_symbols=DET_SYMBOLS, period=CORE_PERIOD_PS, trace=None):
    tracker = Tracker(det_symbols)
    master = ApbMaster(apb_operations)
    core_count = len(core_stim)
    apb_count = core_count * period // APB_PERIOD_PS
    core_expect = []
    apb_stim = []
    apb_expect = []
    j = i = 0
    while j < core_count or i < apb_count:
        if j < core_count and (i >= apb_count or core_edge_time(j, period) < apb_edge_time(i)):
            rst_n, valid, lanes = core_stim[j]
            tracker.core_edge(rst_n, valid, lanes)
            core_expect.append(tracker.core_outputs())
            if trace is not None:
                trace(tracker, j)
            j += 1
        else:
            drive = master.drive(i)
            pready_before = tracker.pready
            tracker.apb_edge(*drive)
            master.after_edge(i, drive, pready_before, tracker.prdata)
            apb_stim.append(drive)
            apb_expect.append(tracker.apb_outputs())
            i += 1
    return tracker, master, core_expect, apb_stim, apb_expect
