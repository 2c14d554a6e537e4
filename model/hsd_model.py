# ============================================================================
# hsd_model.py   Reference model of the HSD encoder and decoder
# ============================================================================

from dataclasses import dataclass, field

from lowentropy_tables import CODES, FLUSH, THRESHOLDS, SYMBOL_LIMITS

# ============================================================================
# Fixed parameters
# ============================================================================

D           = 16
S_MIN       = 0
S_MAX       = (1 << D) - 1
S_MID       = 1 << (D - 1)
OMEGA       = 16
R           = 40
WEIGHT_MIN  = -(1 << (OMEGA + 2))
WEIGHT_MAX  = (1 << (OMEGA + 2)) - 1
ESCAPE      = 16

# Value of the read-only ID register at 0x00 (interface specification,
# section 4, gives each release's value)
BLOCK_ID    = 0x4853_4406

LENGTH      = 0
UNDERRUN    = 1
OVERRUN     = 2
CODEWORD    = 3
CAUSE_NAMES = ("LENGTH", "UNDERRUN", "OVERRUN", "CODEWORD")


@dataclass
class Config:
    nx:        int
    ny:        int
    nz:        int
    m:         int = 0
    theta:     int = 0
    phi:       int = 0
    psi:       int = 0
    vmin:      int = -1
    vmax:      int = 3
    tinc_log:  int = 6
    umax:      int = 16
    gamma0:    int = 1
    gammastar: int = 6

    @property
    def samples(self):
        return self.nx * self.ny * self.nz

    @property
    def accumulator_bits(self):
        return 2 + D + self.gammastar

    def check(self):
        assert 1 <= self.nx <= 512 and 1 <= self.ny <= 65535 and 1 <= self.nz <= 256
        assert 0 <= self.m <= 31 and 0 <= self.theta <= 4
        assert self.phi < (1 << self.theta) and self.psi < (1 << self.theta)
        assert -6 <= self.vmin <= self.vmax <= 9 and 4 <= self.tinc_log <= 11
        assert 8 <= self.umax <= 32 and 1 <= self.gamma0 <= 8
        assert max(4, self.gamma0 + 1) <= self.gammastar <= 11


def clip(value, low, high):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


def bil_order(cfg):
    for y in range(cfg.ny):
        for z in range(cfg.nz):
            for x in range(cfg.nx):
                yield z, y, x


def counters(cfg):
    """Gamma(t) for t = 0 .. Nx*Ny-1, shared by every band."""
    limit = (1 << cfg.gammastar) - 1
    values = [1 << cfg.gamma0]
    for _ in range(1, cfg.nx * cfg.ny):
        previous = values[-1]
        values.append((previous + 1) >> 1 if previous == limit else previous + 1)
    return values


def rescales(cfg, gamma, t):
    return t >= 1 and gamma[t - 1] == (1 << cfg.gammastar) - 1


# ============================================================================
# Predictor and quantizer
# CCSDS 123.0-B-2, "Low-Complexity Lossless and Near-Lossless Multispectral
# and Hyperspectral Image Compression", section 4
# ============================================================================

@dataclass
class Sample:
    t:      int
    x:      int
    y:      int
    z:      int
    sigma:  int = 0
    local:  list = field(default_factory=list)
    weight: list = field(default_factory=list)
    dhat:   int = 0
    sbreve: int = 0
    stilde: int = 0
    shat:   int = 0
    theta:  int = 0
    q:      int = 0
    value:  int = 0
    rep:    int = 0
    error:  int = 0
    delta:  int = 0


class Predictor:
    def __init__(self, cfg):
        self.cfg = cfg
        self.rep = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
        self.value = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
        self.central = [[0] * cfg.nx for _ in range(cfg.nz)]
        self.weights = [None] * cfg.nz

    def initial_weights(self, z):
        weights = [0, 0, 0]
        spectral = (7 << OMEGA) // 8
        for _ in range(min(z, 3)):
            weights.append(spectral)
            spectral //= 8
        return weights

    def predict(self, z, y, x):
        cfg = self.cfg
        nx = cfg.nx
        t = y * nx + x
        sample = Sample(t, x, y, z)
        rep = self.rep[z]

        # First sample of a band
        if t == 0:
            sample.stilde = 2 * self.rep[z - 1][0][0] if z > 0 else 2 * S_MID
            sample.shat = sample.stilde >> 1
            sample.theta = min(sample.shat - S_MIN, S_MAX - sample.shat)
            return sample

        # Local sum, wide neighbour-oriented
        if y == 0:
            sigma = 4 * rep[0][x - 1]
        elif nx == 1:
            sigma = 4 * rep[y - 1][0]
        elif x == 0:
            sigma = 2 * (rep[y - 1][0] + rep[y - 1][1])
        elif x == nx - 1:
            sigma = rep[y][x - 1] + rep[y - 1][x - 1] + 2 * rep[y - 1][x]
        else:
            sigma = rep[y][x - 1] + rep[y - 1][x - 1] + rep[y - 1][x] + rep[y - 1][x + 1]

        # Local difference vector
        if y == 0:
            local = [0, 0, 0]
        elif x == 0:
            north = 4 * rep[y - 1][0] - sigma
            local = [north, north, north]
        else:
            local = [4 * rep[y - 1][x] - sigma,
                     4 * rep[y][x - 1] - sigma,
                     4 * rep[y - 1][x - 1] - sigma]
        for k in range(1, min(z, 3) + 1):
            local.append(self.central[z - k][x])

        # Prediction
        weights = self.weights[z]
        dhat = sum(w * u for w, u in zip(weights, local))
        wrapped = dhat + ((sigma - 4 * S_MID) << OMEGA)
        wrapped = ((wrapped + (1 << (R - 1))) & ((1 << R) - 1)) - (1 << (R - 1))
        sbreve = clip(wrapped + (S_MID << (OMEGA + 2)) + (1 << (OMEGA + 1)),
                      S_MIN << (OMEGA + 2),
                      (S_MAX << (OMEGA + 2)) + (1 << (OMEGA + 1)))
        stilde = sbreve >> (OMEGA + 1)
        shat = stilde >> 1

        # Bin limit
        width = 2 * cfg.m + 1
        theta = min((shat - S_MIN + cfg.m) // width, (S_MAX - shat + cfg.m) // width)

        sample.sigma = sigma
        sample.local = local
        sample.weight = list(weights)
        sample.dhat = dhat
        sample.sbreve = sbreve
        sample.stilde = stilde
        sample.shat = shat
        sample.theta = theta
        return sample

    def limit(self, sample):
        return 0 if sample.t == 0 else self.cfg.m

    def quantize(self, sample, s):
        residual = s - sample.shat
        m = self.limit(sample)
        sample.q = sign(residual) * ((abs(residual) + m) // (2 * m + 1))
        q = sample.q
        if abs(q) > sample.theta:
            sample.delta = abs(q) + sample.theta
        elif 0 <= (q if sample.stilde % 2 == 0 else -q) <= sample.theta:
            sample.delta = 2 * abs(q)
        else:
            sample.delta = 2 * abs(q) - 1
        return sample.delta

    def unmap(self, sample, delta):
        sample.delta = delta
        shat = sample.shat
        theta = sample.theta
        m = self.limit(sample)
        if delta > 2 * theta:
            below = (shat - S_MIN + m) // (2 * m + 1)
            magnitude = delta - theta
            sample.q = magnitude if below == theta else -magnitude
        else:
            folded = delta // 2 if delta % 2 == 0 else -((delta + 1) // 2)
            sample.q = folded if sample.stilde % 2 == 0 else -folded
        return sample.q

    def commit(self, sample):
        cfg = self.cfg
        t, x, y, z = sample.t, sample.x, sample.y, sample.z
        m = self.limit(sample)
        value = clip(sample.shat + sample.q * (2 * m + 1), S_MIN, S_MAX)

        # Sample representative
        if t == 0:
            rep = value
        else:
            theta = cfg.theta
            offset = sign(sample.q) * m * cfg.psi << (OMEGA - theta)
            numerator = (4 * ((1 << theta) - cfg.phi) * ((value << OMEGA) - offset)
                         + cfg.phi * sample.sbreve - (cfg.phi << (OMEGA + 1)))
            rep = ((numerator >> (OMEGA + theta + 1)) + 1) >> 1

        sample.value = value
        sample.rep = rep
        sample.error = 2 * value - sample.stilde
        self.value[z][y][x] = value
        self.rep[z][y][x] = rep

        # Weight update
        if t == 0:
            self.weights[z] = self.initial_weights(z)
            return sample
        self.central[z][x] = 4 * rep - sample.sigma
        rho = clip(cfg.vmin + (t - cfg.nx) // (1 << cfg.tinc_log), cfg.vmin, cfg.vmax)
        rho += D - OMEGA
        direction = 1 if sample.error >= 0 else -1
        weights = self.weights[z]
        for k, u in enumerate(sample.local):
            if rho >= 0:
                step = (direction * u + (1 << rho)) >> (rho + 1)
            else:
                step = ((direction * u) * (1 << -rho) + 1) >> 1
            weights[k] = clip(weights[k] + step, WEIGHT_MIN, WEIGHT_MAX)
        return sample


def predict_encode(cfg, image, trace=None):
    """Mapped residuals delta[z][y][x] of image[z][y][x]."""
    predictor = Predictor(cfg)
    delta = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
    for z, y, x in bil_order(cfg):
        sample = predictor.predict(z, y, x)
        delta[z][y][x] = predictor.quantize(sample, int(image[z][y][x]))
        predictor.commit(sample)
        if trace is not None:
            trace.append(sample)
    return delta, predictor


def reconstruct(cfg, delta, previous_line=None, trace=None):
    """Pass 2: (s', s'') per sample from residuals in forward order.

    previous_line(y) may return the representatives [z][x] of line y-1 as the
    block receives them on s_prev. They replace the model's own copy.
    """
    predictor = Predictor(cfg)
    for y in range(cfg.ny):
        if y > 0 and previous_line is not None:
            received = previous_line(y)
            for z in range(cfg.nz):
                predictor.rep[z][y - 1] = list(received[z])
        for z in range(cfg.nz):
            for x in range(cfg.nx):
                sample = predictor.predict(z, y, x)
                predictor.unmap(sample, delta[z][y][x])
                predictor.commit(sample)
                if trace is not None:
                    trace.append(sample)
    return predictor.value, predictor.rep


# ============================================================================
# Hybrid entropy coder tables
# CCSDS 123.0-B-2, section 5.4.3
# ============================================================================

def symbols_of(zeros, tail):
    return (0,) * zeros + tuple(ESCAPE if c == "X" else int(c, 16) for c in tail)


def reversed_bits(length, value):
    return tuple((value >> k) & 1 for k in range(length))


class CodeTables:
    def __init__(self):
        self.output = []
        self.flush = []
        self.prefixes = []
        self.decode = []
        self.decode_flush = []
        for code, flush in zip(CODES, FLUSH):
            output = {symbols_of(z, tail): (n, v) for z, tail, n, v in code}
            self.output.append(output)
            self.flush.append({symbols_of(z, tail): (n, v) for z, tail, n, v in flush})
            prefixes = set()
            for symbols in output:
                for k in range(len(symbols)):
                    prefixes.add(symbols[:k])
            self.prefixes.append(prefixes)
            self.decode.append(self.reverse_map(code))
            self.decode_flush.append(self.reverse_map(flush))

    @staticmethod
    def reverse_map(entries):
        """Codewords as read backwards (LSB first), with their proper prefixes."""
        words = {}
        partial = set()
        for z, tail, n, v in entries:
            bits = reversed_bits(n, v)
            words[bits] = symbols_of(z, tail)
            for k in range(n):
                partial.add(bits[:k])
        return words, partial


TABLES = CodeTables()


# ============================================================================
# Hybrid encoder
# ============================================================================

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for k in range(width - 1, -1, -1):
            self.bits.append((value >> k) & 1)

    def words(self):
        bits = self.bits + [0] * (-len(self.bits) % 64)
        words = []
        for w in range(0, len(bits), 64):
            word = 0
            for b in bits[w:w + 64]:
                word = (word << 1) | b
            words.append(word)
        return words


def write_gpo2(writer, cfg, value, k):
    zeros = value >> k
    if zeros < cfg.umax:
        writer.put(value & ((1 << k) - 1), k)
        writer.put(1, 1)
        writer.put(0, zeros)
    else:
        writer.put(value, D)
        writer.put(0, cfg.umax)


def high_entropy(sigma, gamma):
    return sigma * (1 << 14) >= THRESHOLDS[0] * gamma


def code_parameter(sigma, gamma):
    bound = sigma + ((49 * gamma) >> 5)
    k = D - 2
    while k > 0 and (gamma << (k + 2)) > bound:
        k -= 1
    return k


def code_index(sigma, gamma):
    for i in range(15, -1, -1):
        if sigma * (1 << 14) < gamma * THRESHOLDS[i]:
            return i
    raise ValueError("accumulator in the high-entropy range")


def default_accumulator(cfg, mean=4):
    """Sigma_z(0) = 4 * Gamma(0) * mean, a starting estimate of the mean residual."""
    return 4 * (1 << cfg.gamma0) * mean


@dataclass
class Encoded:
    words:        list
    bits:         int
    peak:         int
    statistics:   dict
    accumulators: list


def entropy_encode(cfg, delta, initial=None):
    """Segment words (word 0 first) of residuals delta[z][y][x]."""
    if initial is None:
        initial = default_accumulator(cfg)
    gamma = counters(cfg)
    sigma = [initial] * cfg.nz
    active = [[] for _ in range(16)]
    writer = BitWriter()
    peak = initial
    statistics = {"high": 0, "escape": 0, "umax_high": 0, "umax_escape": 0,
                  "rescale": 0, "codes": [0] * 16, "outputs": [0] * 16,
                  "long_zero_runs": 0}

    for z, y, x in bil_order(cfg):
        t = y * cfg.nx + x
        value = delta[z][y][x]
        assert 0 <= value <= S_MAX
        if t == 0:
            writer.put(value, D)
            continue

        # Accumulator update
        if rescales(cfg, gamma, t):
            writer.put(sigma[z] & 1, 1)
            sigma[z] = (sigma[z] + 4 * value + 1) >> 1
            statistics["rescale"] += 1
        else:
            sigma[z] += 4 * value
        assert sigma[z] < (1 << cfg.accumulator_bits)
        peak = max(peak, sigma[z])

        # High-entropy codeword
        if high_entropy(sigma[z], gamma[t]):
            k = code_parameter(sigma[z], gamma[t])
            assert k >= 2
            write_gpo2(writer, cfg, value, k)
            statistics["high"] += 1
            statistics["umax_high"] += (value >> k) >= cfg.umax
            continue

        # Low-entropy symbol
        i = code_index(sigma[z], gamma[t])
        statistics["codes"][i] += 1
        limit = SYMBOL_LIMITS[i]
        if value <= limit:
            symbol = value
        else:
            symbol = ESCAPE
            write_gpo2(writer, cfg, value - limit - 1, 0)
            statistics["escape"] += 1
            statistics["umax_escape"] += (value - limit - 1) >= cfg.umax
        active[i].append(symbol)
        symbols = tuple(active[i])
        if symbols in TABLES.output[i]:
            length, word = TABLES.output[i][symbols]
            writer.put(word, length)
            statistics["outputs"][i] += 1
            statistics["long_zero_runs"] += i == 15 and symbols == (0,) * 256
            active[i] = []
        else:
            assert symbols in TABLES.prefixes[i]

    # Image tail
    for i in range(16):
        length, word = TABLES.flush[i][tuple(active[i])]
        writer.put(word, length)
    for z in range(cfg.nz):
        writer.put(sigma[z], cfg.accumulator_bits)
    writer.put(1, 1)
    return Encoded(writer.words(), len(writer.bits), peak, statistics, list(sigma))


# ============================================================================
# Decoder pass 1
# ============================================================================

class DecodeError(Exception):
    def __init__(self, cause):
        super().__init__(CAUSE_NAMES[cause])
        self.cause = cause


class SegmentReader:
    """Backward bit reader over s_code beats (tlast, word), last word first.

    The decoder reads the segment in steps: the tail marker, each final
    accumulator, each flushed prefix, and each residual with its codeword,
    escape and rescale bit. A step is taken whole or not at all, so where
    one does not fit the decode stops at the step's first bit. mark holds
    the stop position: begin() sets it at the start of each step, and
    taken_whole() after a step whose fault is found once it is taken.
    step_start keeps the start of the last step begun.
    """

    def __init__(self, beats, words):
        self.beats = beats
        self.words = words
        self.taken = 0
        self.position = 64 * words
        self.mark = self.position
        self.step_start = self.position
        self.length_word = 0

        # Beats before the first faulty one hold the bits that can be read
        self.usable_beats = min(words, len(beats))
        for index in range(self.usable_beats):
            if bool(beats[index][0]) != (index == words - 1):
                self.usable_beats = index
                break

    def take(self, check=True):
        index = self.taken
        if index >= len(self.beats):
            raise RuntimeError("segment stream ended without tlast")
        last, _ = self.beats[index]
        self.taken += 1
        if check and bool(last) != (index == self.words - 1):
            self.length_word = self.taken
            raise DecodeError(LENGTH)

    def drain(self):
        while self.taken < self.words and self.taken < len(self.beats):
            if self.taken > 0 and self.beats[self.taken - 1][0]:
                break
            self.take(check=False)

    def begin(self):
        """Start of a step: the decode stops here if the step does not fit."""
        self.mark = self.position
        self.step_start = self.position

    def taken_whole(self):
        """End of a step that was taken: a fault found now stops the decode here."""
        self.mark = self.position

    def usable(self, count):
        """Whether the next count bits lie in the segment before any faulty beat."""
        if count > self.position:
            return False
        return count == 0 or self.words - 1 - (self.position - count) // 64 < self.usable_beats

    def consumed(self):
        """Bits read up to the stop position."""
        return 64 * self.words - self.mark

    def step_consumed(self):
        """Bits read before the last step begun."""
        return 64 * self.words - self.step_start

    def bit(self):
        if self.position == 0:
            raise DecodeError(UNDERRUN)
        self.position -= 1
        beat = self.words - 1 - self.position // 64
        while self.taken <= beat:
            self.take()
        return (self.beats[beat][1] >> (63 - self.position % 64)) & 1

    def field(self, width):
        value = 0
        for k in range(width):
            value |= self.bit() << k
        return value

    def gpo2(self, cfg, k):
        zeros = 0
        while zeros < cfg.umax and not self.bit():
            zeros += 1
        if zeros == cfg.umax:
            return self.field(D)
        return (zeros << k) | self.field(k)

    def codeword(self, table):
        words, partial = table
        bits = ()
        while bits not in words:
            if bits not in partial:
                raise DecodeError(CODEWORD)
            bits += (self.bit(),)
        return words[bits]


@dataclass
class Decoded:
    residuals:  list
    error:      bool
    cause:      int
    words_read: int
    warnings:   list
    trace:      list
    error_word: int = 0
    error_bits: int = 0
    step_bits:  int = 0


def error_position(reader, cause):
    """ERROR_WORD: the word of the next bit to read, counted from 1 in taking order.

    For LENGTH it is the faulty beat, always the last one taken. Otherwise
    it is floor(c / 64) + 1 for c bits read before the stop, W + 1 when
    every bit was read, in 32 bits.
    """
    if cause == LENGTH:
        return reader.length_word
    return (reader.consumed() // 64 + 1) & 0xFFFF_FFFF


def decode(cfg, beats, words=None, trace=False):
    """Pass 1: segment beats (last word first) to residuals in reverse order."""
    if words is None:
        words = len(beats)
    reader = SegmentReader(beats, words)
    gamma = counters(cfg)
    residuals = []
    records = []
    warnings = []
    pending = [[] for _ in range(16)]
    sigma = [0] * cfg.nz

    try:
        # Zero fill and tail marker, searched in the last word as one step
        reader.begin()
        for _ in range(64):
            if reader.bit():
                break
        else:
            raise DecodeError(OVERRUN)

        # Final accumulators and flushed prefixes
        for z in range(cfg.nz - 1, -1, -1):
            reader.begin()
            sigma[z] = reader.field(cfg.accumulator_bits)
        for i in range(15, -1, -1):
            reader.begin()
            pending[i] = list(reader.codeword(TABLES.decode_flush[i]))

        # Residuals, last sample first
        for y in range(cfg.ny - 1, -1, -1):
            for z in range(cfg.nz - 1, -1, -1):
                for x in range(cfg.nx - 1, -1, -1):
                    t = y * cfg.nx + x
                    start = reader.position
                    reader.begin()
                    accumulator = sigma[z]

                    if t == 0:
                        value = reader.field(D)
                        kind = "raw"
                    elif high_entropy(accumulator, gamma[t]):
                        k = code_parameter(accumulator, gamma[t])
                        value = reader.gpo2(cfg, k)
                        kind = "high k=%d" % k
                    else:
                        i = code_index(accumulator, gamma[t])
                        if not pending[i]:
                            pending[i] = list(reader.codeword(TABLES.decode[i]))
                        symbol = pending[i].pop()
                        if symbol == ESCAPE:
                            value = reader.gpo2(cfg, 0) + SYMBOL_LIMITS[i] + 1
                            kind = "low i=%d X" % i
                        else:
                            value = symbol
                            kind = "low i=%d" % i

                    # A valid segment never gives these. A residual above
                    # 65,535 is found after its step, rescale bit included,
                    # where the whole step fits, else at the step's start.
                    rescaled = t > 0 and rescales(cfg, gamma, t)
                    if value > S_MAX:
                        if not rescaled or reader.usable(1):
                            if rescaled:
                                reader.bit()
                            reader.taken_whole()
                        raise DecodeError(CODEWORD)

                    # Accumulator step back
                    if t > 0:
                        if rescaled:
                            sigma[z] = 2 * accumulator - reader.bit() - 4 * value
                        else:
                            sigma[z] = accumulator - 4 * value
                        if sigma[z] < 0:
                            reader.taken_whole()
                            raise DecodeError(CODEWORD)

                    residuals.append(value)
                    if trace:
                        records.append((t, x, y, z, accumulator, gamma[t], kind,
                                        start - reader.position, value))

        # Every bit used
        reader.begin()
        if reader.position != 0:
            raise DecodeError(OVERRUN)
        for i in range(16):
            if pending[i]:
                raise DecodeError(CODEWORD)
        return Decoded(residuals, False, 0, reader.taken, warnings, records)

    except DecodeError as failure:
        position = error_position(reader, failure.cause)
        reader.drain()
        return Decoded(residuals, True, failure.cause, reader.taken, warnings, records, position,
                       reader.consumed(), reader.step_consumed())


# ============================================================================
# Utilities
# ============================================================================

def forward_residuals(cfg, reverse):
    """delta[z][y][x] from residuals in reverse encoding order."""
    delta = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
    for r, (z, y, x) in enumerate(reversed(list(bil_order(cfg)))):
        delta[z][y][x] = reverse[r]
    return delta


def reverse_residuals(cfg, delta):
    return [delta[z][y][x] for z, y, x in reversed(list(bil_order(cfg)))]


SAMPLE_FIELDS = ("t", "x", "y", "z", "sigma", "U", "W", "dhat", "sbreve", "stilde",
                 "shat", "theta", "q", "s'", "s''", "e", "delta")
DECODE_FIELDS = ("t", "x", "y", "z", "Sigma", "Gamma", "code", "bits", "delta")


def write_trace(path, samples=None, records=None):
    with open(path, "w") as out:
        if samples is not None:
            out.write(",".join(SAMPLE_FIELDS) + "\n")
            for s in samples:
                row = (s.t, s.x, s.y, s.z, s.sigma, " ".join(map(str, s.local)),
                       " ".join(map(str, s.weight)), s.dhat, s.sbreve, s.stilde,
                       s.shat, s.theta, s.q, s.value, s.rep, s.error, s.delta)
                out.write(",".join(map(str, row)) + "\n")
        if records is not None:
            out.write(",".join(DECODE_FIELDS) + "\n")
            for record in records:
                out.write(",".join(map(str, record)) + "\n")
