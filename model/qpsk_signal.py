import math
import operator
import random

from tracker_model import LANES

ROLLOFF = 0.35
SPAN = 8
PHASES = 1024
AMPLITUDE = 13.0


def raised_cosine(t, rolloff=ROLLOFF):
    if abs(t) < 1e-12:
        return 1.0
    edge = 2.0 * rolloff * t
    if abs(abs(edge) - 1.0) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * rolloff * t) / (1.0 - edge * edge)


def _polyphase(rolloff):
    taps = 2 * SPAN + 1
    table = []
    for phase in range(PHASES):
        frac = phase / PHASES
        table.append([raised_cosine(frac + SPAN - m, rolloff) for m in range(taps)])
    return table


_TABLES = {}


def polyphase(rolloff=ROLLOFF):
    if rolloff not in _TABLES:
        _TABLES[rolloff] = _polyphase(rolloff)
    return _TABLES[rolloff]


def quantize(value):
    level = math.floor(value + 0.5)
    return 31 if level > 31 else -32 if level < -32 else level


class DpQpskSource:
    # sample n is taken at n/2 + offset(n) symbols, and the second launched
    # polarization lags by dgd symbols ahead of the rotation onto X and Y
    def __init__(self, seed, dgd=0.0, rotation_deg=0.0, phase_deg=0.0, offset=None,
                 amplitude=AMPLITUDE, rolloff=ROLLOFF, noise=0.0):
        self.random = random.Random(seed)
        self.noise = noise
        self.noise_random = random.Random(seed + 7919)
        self.dgd = dgd
        self.offset = offset or (lambda n: 0.0)
        self.amplitude = amplitude
        self.table = polyphase(rolloff)
        theta = math.radians(rotation_deg)
        phi = math.radians(phase_deg)
        c, s = math.cos(theta), math.sin(theta)
        self.mix = (complex(c, 0.0), s * complex(math.cos(phi), math.sin(phi)),
                    -s * complex(math.cos(phi), -math.sin(phi)), complex(c, 0.0))
        self.symbols = [[], [], [], []]
        self.clipped = 0
        self.samples = 0

    def _extend(self, count):
        for component in self.symbols:
            while len(component) < count:
                component.append(self.random.choice((-1.0, 1.0)))

    def _filter(self, component, t):
        base = math.floor(t)
        phase = int(round((t - base) * PHASES))
        if phase == PHASES:
            base += 1
            phase = 0
        start = base - SPAN + 2 * SPAN
        taps = self.table[phase]
        return sum(map(operator.mul, taps, component[start:start + 2 * SPAN + 1]))

    def polarizations(self, n):
        t = n / 2.0 + self.offset(n)
        self._extend(int(t + abs(self.dgd)) + 4 * SPAN + 4)
        first = complex(self._filter(self.symbols[0], t), self._filter(self.symbols[1], t))
        t -= self.dgd
        second = complex(self._filter(self.symbols[2], t), self._filter(self.symbols[3], t))
        return first, second

    def receive(self, first, second):
        x = self.mix[0] * first + self.mix[1] * second
        y = self.mix[2] * first + self.mix[3] * second
        out = []
        for value in (x.real, x.imag, y.real, y.imag):
            level = quantize(self.amplitude * value + (self.noise_random.gauss(0.0, self.noise) if self.noise else 0.0))
            if level in (31, -32):
                self.clipped += 1
            out.append(level)
        self.samples += 4
        return tuple(out)

    def sample(self, n):
        return self.receive(*self.polarizations(n))

    def word(self, w):
        return [self.sample(LANES * w + j) for j in range(LANES)]


def sinusoid(amplitude, period_words, phase=0.0, constant=0.0):
    samples = period_words * LANES
    return lambda n: constant + amplitude * math.sin(2.0 * math.pi * n / samples + phase)


def random_word(generator):
    return [tuple(generator.randrange(-32, 32) for _ in range(4)) for _ in range(LANES)]
