"""Cycle-level model of the Ashburton-MIMO core clock domain."""

from collections import deque

from tables import C, S, UC, US, angle1024

PIN_TO_OUTPUT = 19
PIN_TO_SELECT = 21
PIN_TO_GRADIENT = 23
PIN_TO_UPDATE = 25
PIN_TO_FIR = 5
WINDOW_AHEAD = 2
CAPTURE_WORDS = 256

DEFAULT_REGISTERS = {
    "control": 0x00000008,
    "switch_count": 0x00002000,
    "weights": 0x00045678,
    "cma_radius": 0x00000200,
    "dd_amplitude": 0x00000010,
}


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    def __init__(self, registers=None):
        registers = dict(DEFAULT_REGISTERS, **(registers or {}))
        self.registers = registers
        control = registers["control"]
        self.force_dd = control & 1
        self.freeze = (control >> 1) & 1
        self.mu = (control >> 2) & 7
        self.frame_trigger = (control >> 5) & 1
        self.switch_count = registers["switch_count"] & 0xFFFF
        self.weights = [(registers["weights"] >> (4 * i)) & 15 for i in range(5)]
        self.radius = registers["cma_radius"] & 0xFFFF
        self.amplitude = registers["dd_amplitude"] & 0x3F


# tap sets

def tap_width(taps):
    return {2: 16, 3: 10, 4: 8}[taps]


def reset_accumulators(taps):
    acc = [[[0, 0] for _ in range(taps)] for _ in range(4)]
    centre = (taps - 1) // 2
    acc[0][centre][0] = 16384
    acc[3][centre][0] = 16384
    return acc


def orthogonal_y(acc, taps):
    """yx and yy from xy and xx: negated, conjugated and reversed about the centre tap."""
    centre = (taps - 1) // 2
    yx = []
    yy = []
    for k in range(taps):
        mirror = 2 * centre - k
        if 0 <= mirror < taps:
            xy_re, xy_im = acc[1][mirror]
            xx_re, xx_im = acc[0][mirror]
            yx.append([sat(-xy_re, 16), xy_im])
            yy.append([xx_re, sat(-xx_im, 16)])
        else:
            yx.append([0, 0])
            yy.append([0, 0])
    return [yx, yy]


def pack_tap_set(acc, taps):
    width = tap_width(taps)
    word = 0
    for f in range(4):
        for k in range(taps):
            for c in range(2):
                a = 2 * (taps * f + k) + c
                bits = to_field(acc[f][k][c], 16) >> (16 - width)
                word |= bits << (width * a)
    return word


def unpack_tap_set(word, taps):
    width = tap_width(taps)
    acc = reset_accumulators(taps)
    for f in range(4):
        for k in range(taps):
            for c in range(2):
                a = 2 * (taps * f + k) + c
                bits = (word >> (width * a)) & ((1 << width) - 1)
                acc[f][k][c] = from_field(bits << (16 - width), 16)
    return acc


def tap_set_lanes(word):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(8)]


# symbol fields

def unpack_pair(data):
    """Earlier and later symbols of X and Y as (I, Q) tuples."""
    fields = []
    for index in range(4):
        field = (data >> (12 * index)) & 0xFFF
        fields.append((from_field(field, 6), from_field(field >> 6, 6)))
    return (fields[0], fields[2]), (fields[1], fields[3])


def pack_pair(x_symbols, y_symbols, bits=6):
    data = 0
    for index, (i, q) in enumerate((x_symbols[0], y_symbols[0], x_symbols[1], y_symbols[1])):
        data |= (to_field(i, bits) | (to_field(q, bits) << bits)) << (2 * bits * index)
    return data


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def fir_round(value):
    return sat((value + 32) >> 6, 8)


def unit_vector(symbol):
    f = angle1024(*symbol) % 256
    return UC[f], US[f]


def derotate(y, p):
    ri = sat((y[0] * C[p] + y[1] * S[p] + 64) >> 7, 8)
    rq = sat((y[1] * C[p] - y[0] * S[p] + 64) >> 7, 8)
    return ri, rq


def dd_error(r, p, amplitude):
    di = amplitude if r[0] >= 0 else -amplitude
    dq = amplitude if r[1] >= 0 else -amplitude
    ui = di - r[0]
    uq = dq - r[1]
    ei = (ui * C[p] - uq * S[p] + 64) >> 7
    eq = (uq * C[p] + ui * S[p] + 64) >> 7
    return clamp(ei, -8, 7), clamp(eq, -8, 7)


def cma_error(y, radius):
    power = y[0] * y[0] + y[1] * y[1]
    return (clamp((y[0] * (radius - power)) >> 10, -8, 7),
            clamp((y[1] * (radius - power)) >> 10, -8, 7))


def accumulator_step(gradient, pair):
    """Step of one accumulator component, with the mu that the pair took at edge e+23."""
    return ((gradient << pair.mu) + 8) >> 4


class Pair:
    __slots__ = ("edge", "frame", "inputs", "fir", "units", "phase", "rotated",
                 "dd", "cma", "mode", "error", "mu", "capture_word", "y_adapt", "y_load")

    def __init__(self, edge, frame, inputs, fir):
        self.edge = edge
        self.frame = frame
        self.inputs = inputs
        self.fir = fir
        self.units = [[unit_vector(fir[out][lane]) for lane in range(2)] for out in range(2)]
        self.phase = None
        self.rotated = None
        self.dd = None
        self.cma = None
        self.mode = None
        self.error = None
        self.mu = None
        self.capture_word = None
        self.y_adapt = False
        self.y_load = False


class Core:
    def __init__(self, taps=3, registers=None, accumulators=None):
        self.taps = taps
        self.delay_pairs = taps // 2
        self.sync = [1, 1]
        self.edge = -1
        self.reset_state()
        self.config = Config(registers)
        if accumulators is not None:
            self.acc = [[list(c) for c in f] for f in accumulators]
        self.memories = {name: [0] * CAPTURE_WORDS
                         for name in ("pre_x", "pre_y", "post_x", "post_y", "trace")}
        self.capture_count = 0

    def reset_state(self):
        self.acc = reset_accumulators(self.taps)
        self.delay = [((0, 0), (0, 0))] * (2 * self.delay_pairs)
        self.phase = 0
        self.pairs_seen = 0
        self.y_loaded = False
        self.flight = deque()
        self.slots = deque([None] * (2 * WINDOW_AHEAD + 1), maxlen=2 * WINDOW_AHEAD + 1)
        self.output = (0, 0, 0)
        self.armed = False
        self.capturing = 0
        self.capture_pending = 0
        self.capture_done = False
        self.restore_word = None
        self.config = Config()

    # management actions, taken at the next edge

    def arm(self):
        self.armed = True
        self.capture_done = False

    def restore(self, word):
        self.restore_word = word

    def store(self):
        return pack_tap_set(self.acc, self.taps)

    def status(self):
        config = self.config
        dd_mode = 1 if config.force_dd or self.pairs_seen >= config.switch_count else 0
        busy = 1 if self.armed or self.capturing or self.capture_pending else 0
        return dd_mode | (busy << 1) | (int(self.capture_done) << 2) | (self.pairs_seen << 16)

    # one rising edge

    def step(self, rst_n, valid, frame, data):
        self.edge += 1
        edge = self.edge
        reset = self.sync[1] == 0
        self.sync = [rst_n, self.sync[0]]
        if reset:
            self.reset_state()
            return self.output

        self.accumulate(edge)
        self.capture_pin(edge, valid, frame, data)
        self.estimate(edge)
        self.select(edge)
        self.gradient(edge)
        self.trigger(edge)
        self.output = self.output_register(edge)
        while self.flight and self.flight[0].edge <= edge - PIN_TO_UPDATE:
            self.flight.popleft()
        return self.output

    def find(self, edge):
        for pair in self.flight:
            if pair.edge == edge:
                return pair
        return None

    def accumulate(self, edge):
        if self.restore_word is not None:
            self.acc = unpack_tap_set(self.restore_word, self.taps)
            self.restore_word = None
            return
        pair = self.find(edge - PIN_TO_UPDATE)
        if pair is None:
            return
        if pair.y_load:
            self.acc[2:4] = orthogonal_y(self.acc, self.taps)
        if self.config.freeze:
            return
        for f in range(4):
            out = f >> 1
            if out == 1 and (pair.y_load or not pair.y_adapt):
                continue
            source = f & 1
            for k in range(self.taps):
                g_re = 0
                g_im = 0
                for lane in range(2):
                    term = cmul_conj(pair.error[out][lane], pair.inputs[source][lane][k])
                    g_re += term[0]
                    g_im += term[1]
                self.acc[f][k][0] = sat(self.acc[f][k][0] + accumulator_step(g_re, pair), 16)
                self.acc[f][k][1] = sat(self.acc[f][k][1] + accumulator_step(g_im, pair), 16)

    def gradient(self, edge):
        pair = self.find(edge - PIN_TO_GRADIENT)
        if pair is not None:
            pair.mu = self.config.mu

    def capture_pin(self, edge, valid, frame, data):
        if not valid:
            self.slots.append(None)
            return
        x_pair, y_pair = unpack_pair(data)
        taps = [[(from_field(self.acc[f][k][0] >> 8, 8), from_field(self.acc[f][k][1] >> 8, 8))
                 for k in range(self.taps)] for f in range(4)]

        # newest symbol first, delay line holds valid symbols only
        line_x = [x_pair[1], x_pair[0]] + [d[0] for d in self.delay]
        line_y = [y_pair[1], y_pair[0]] + [d[1] for d in self.delay]
        inputs = ([line_x[1 - lane:1 - lane + self.taps] for lane in range(2)],
                  [line_y[1 - lane:1 - lane + self.taps] for lane in range(2)])
        if self.delay:
            self.delay = [(x_pair[1], y_pair[1]), (x_pair[0], y_pair[0])] + self.delay[:-2]

        fir = []
        for out in range(2):
            lanes = []
            for lane in range(2):
                sum_i = 0
                sum_q = 0
                for source in range(2):
                    for k in range(self.taps):
                        product = cmul(taps[2 * out + source][k], inputs[source][lane][k])
                        sum_i += product[0]
                        sum_q += product[1]
                lanes.append((fir_round(sum_i), fir_round(sum_q)))
            fir.append(lanes)
        pair = Pair(edge, frame, inputs, fir)
        self.flight.append(pair)
        self.slots.append(pair)

    def estimate(self, edge):
        pair = self.slots[WINDOW_AHEAD]
        if pair is None:
            return
        g = self.config.weights
        vectors = []
        for entry in self.slots:
            for lane in range(2):
                if entry is None:
                    vectors.append(None)
                else:
                    ux = entry.units[0][lane]
                    uy = entry.units[1][lane]
                    vectors.append((ux[0] + uy[0], ux[1] + uy[1]))
        amplitude = self.config.amplitude
        phases = []
        rotated = [[None, None], [None, None]]
        for lane in range(2):
            centre = 2 * WINDOW_AHEAD + lane
            wi = 0
            wq = 0
            for offset in range(-4, 5):
                v = vectors[centre + offset]
                if v is not None:
                    wi += g[abs(offset)] * v[0]
                    wq += g[abs(offset)] * v[1]
            estimate = ((angle1024(-wi, -wq) + 2) >> 2) % 256
            d = (estimate - self.phase) % 256
            if d >= 128:
                d -= 256
            self.phase = (self.phase + d) % 1024
            phases.append(self.phase)
            for out in range(2):
                rotated[out][lane] = derotate(pair.fir[out][lane], self.phase)
        pair.phase = phases
        pair.rotated = rotated
        pair.dd = [[dd_error(rotated[out][lane], phases[lane], amplitude) for lane in range(2)]
                   for out in range(2)]
        pair.cma = [[cma_error(pair.fir[out][lane], self.config.radius) for lane in range(2)]
                    for out in range(2)]

    def select(self, edge):
        pair = self.find(edge - PIN_TO_SELECT)
        if pair is None:
            return
        config = self.config
        pair.mode = 1 if config.force_dd or self.pairs_seen >= config.switch_count else 0
        pair.y_adapt = self.pairs_seen >= config.switch_count >> 1
        pair.y_load = pair.y_adapt and not self.y_loaded
        self.y_loaded = self.y_loaded or pair.y_adapt
        self.pairs_seen = min(self.pairs_seen + 1, 0xFFFF)
        pair.error = pair.dd if pair.mode else pair.cma
        if pair.capture_word is not None:
            self.write_capture(pair)

    def trigger(self, edge):
        pair = self.find(edge - PIN_TO_FIR)
        if pair is None:
            return
        if self.armed and (pair.frame or not self.config.frame_trigger):
            self.armed = False
            self.capturing = CAPTURE_WORDS
            self.capture_count += 1
        if self.capturing:
            pair.capture_word = CAPTURE_WORDS - self.capturing
            self.capturing -= 1
            self.capture_pending += 1

    def write_capture(self, pair):
        word = pair.capture_word
        fields = {}
        for name, values in (("pre", pair.fir), ("post", pair.rotated)):
            for out, suffix in ((0, "_x"), (1, "_y")):
                value = 0
                for lane in range(2):
                    i, q = values[out][lane]
                    value |= (to_field(i, 8) | (to_field(q, 8) << 8)) << (16 * lane)
                fields[name + suffix] = value
        trace = pair.phase[0] | (pair.phase[1] << 10)
        for lane in range(2):
            errors = 0
            for index, (out, comp) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
                errors |= to_field(pair.error[out][lane][comp], 4) << (4 * index)
            trace |= errors << (20 + 16 * lane)
        trace |= (pair.mode << 52) | (pair.frame << 53)
        fields["trace"] = trace
        for name, value in fields.items():
            self.memories[name][word] = value
        self.capture_pending -= 1
        if word == CAPTURE_WORDS - 1:
            self.capture_done = True

    def output_register(self, edge):
        pair = self.find(edge - PIN_TO_OUTPUT)
        if pair is None:
            return (0, 0, 0)
        soft = [[(sat(r[0], 6), sat(r[1], 6)) for r in pair.rotated[out]] for out in range(2)]
        data = pack_pair(soft[0], soft[1])
        return (1, pair.frame, data)

    def capture_image(self):
        lines = []
        for name in ("pre_x", "pre_y", "post_x", "post_y"):
            lines += self.memories[name]
        lines += [word & 0xFFFFFFFF for word in self.memories["trace"]]
        lines += [word >> 32 for word in self.memories["trace"]]
        return lines
