#!/usr/bin/env python3
# ============================================================================
# make_cases.py   Test cases of the HSD decoder
# ============================================================================

import argparse
import copy
import os
import shutil
import sys
import zlib
from dataclasses import replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsd_model import (BLOCK_ID, CAUSE_NAMES, CODEWORD, ESCAPE, LENGTH, OVERRUN, TABLES,
                       UNDERRUN, Config, bil_order, code_index, code_parameter, counters, decode,
                       entropy_encode, high_entropy, predict_encode, reconstruct, rescales,
                       reverse_residuals, write_trace)
from lowentropy_tables import SYMBOL_LIMITS, THRESHOLDS
import streams

CASES = os.path.join(ROOT, "tests", "cases")
ID_FILE = os.path.join(CASES, "id.hex")
TRACES = os.path.join(ROOT, "build", "model", "trace")
LANE_COUNTS = (3, 4)

# ============================================================================
# Synthetic images
# ============================================================================


def generator(name):
    return np.random.default_rng(zlib.crc32(name.encode()))


def smooth(cfg, rng, level=12000, noise=6.0, relief=2500.0):
    """Gradients and ripples shared by every band, scaled per band."""
    x = np.arange(cfg.nx)[None, :]
    y = np.arange(cfg.ny)[:, None]
    shape = (relief * np.sin(0.11 * x + 0.3 * y + 0.5)
             + 0.4 * relief * np.cos(0.037 * x * (1 + 0.1 * y))
             + 9.0 * x - 25.0 * y)
    bands = []
    for z in range(cfg.nz):
        gain = 0.6 + 0.5 * np.sin(0.35 * z + 0.2)
        offset = level + 1800.0 * np.sin(0.21 * z) + 120.0 * z
        band = offset + gain * shape + rng.normal(0.0, noise, shape.shape)
        bands.append(band)
    return np.clip(np.rint(np.array(bands)), 0, 65535).astype(np.int64)


def noisy(cfg, rng, low=0, high=65535):
    return rng.integers(low, high + 1, size=(cfg.nz, cfg.ny, cfg.nx), dtype=np.int64)


def flat(cfg, rng, level=20000, spikes=0, sizes=(1, 40)):
    image = np.empty((cfg.nz, cfg.ny, cfg.nx), dtype=np.int64)
    for z in range(cfg.nz):
        image[z] = level + 37 * z
    for _ in range(spikes):
        z = rng.integers(cfg.nz)
        y = rng.integers(cfg.ny)
        x = rng.integers(cfg.nx)
        image[z, y, x] += rng.integers(sizes[0], sizes[1] + 1) * rng.choice((-1, 1))
    return np.clip(image, 0, 65535)


def mixed(cfg, rng):
    """Smooth bands, noisy bands, and dark stretches flat in every band."""
    image = smooth(cfg, rng, noise=4.0)
    noisy_bands = range(cfg.nz - cfg.nz // 3, cfg.nz)
    for z in noisy_bands:
        image[z] += np.rint(rng.normal(0, 2500.0, image[z].shape)).astype(np.int64)
    quarter = cfg.nx // 4
    for z in range(cfg.nz):
        level = 3000 + 40 * z
        image[z, :, :quarter] = level + rng.integers(-1, 2, (cfg.ny, quarter))
        image[z, :, 2 * quarter: 2 * quarter + quarter // 2] = level
    return np.clip(image, 0, 65535)


def spiky(cfg, rng):
    """Moderate noise with rare large outliers."""
    image = smooth(cfg, rng, noise=60.0)
    for z in range(cfg.nz):
        for _ in range(4):
            y = rng.integers(cfg.ny)
            x = rng.integers(cfg.nx)
            image[z, y, x] = 65535 if rng.integers(2) else 0
    return np.clip(image, 0, 65535)


# ============================================================================
# Images built from chosen residuals
# ============================================================================

class CoderState:
    """Accumulators and pending low-entropy prefixes, as the encoder keeps them."""

    def __init__(self, cfg, initial):
        self.cfg = cfg
        self.gamma = counters(cfg)
        self.sigma = [initial] * cfg.nz
        self.active = [[] for _ in range(16)]
        self.words = [set() for _ in range(16)]
        self.escapes = []

    def updated(self, z, t, value):
        if rescales(self.cfg, self.gamma, t):
            return (self.sigma[z] + 4 * value + 1) >> 1
        return self.sigma[z] + 4 * value

    def ratio(self, z, t, value):
        return self.updated(z, t, value) * (1 << 14) / self.gamma[t]

    def code(self, z, t, value):
        sigma = self.updated(z, t, value)
        if high_entropy(sigma, self.gamma[t]):
            return -1
        return code_index(sigma, self.gamma[t])

    def push(self, z, t, value):
        if t == 0:
            return
        i = self.code(z, t, value)
        self.sigma[z] = self.updated(z, t, value)
        if i < 0:
            return
        if value > SYMBOL_LIMITS[i]:
            self.escapes.append(value - SYMBOL_LIMITS[i] - 1)
        self.active[i].append(value if value <= SYMBOL_LIMITS[i] else ESCAPE)
        symbols = tuple(self.active[i])
        if symbols in TABLES.output[i]:
            self.words[i].add(symbols)
            self.active[i] = []


def escape_value(state, z, t, rng, code, large):
    """Escape that leaves the band in its code, a symbol where none does."""
    limit = SYMBOL_LIMITS[code]
    first = 24 if large and rng.integers(2) else 0
    for u in first + rng.permutation(first + 8):
        if state.code(z, t, limit + 1 + int(u)) == code:
            return limit + 1 + int(u)
    return int(rng.integers(1, limit + 1))


def steer_band(cfg, state, delta, z, y, rng, code, escape_percent, large, ending=()):
    limit = SYMBOL_LIMITS[code]
    middle = (THRESHOLDS[code] * THRESHOLDS[code + 1]) ** 0.5
    scripted = cfg.nx - len(ending) - 10 if ending else cfg.nx
    for x in range(cfg.nx):
        t = y * cfg.nx + x
        if t == 0:
            value = int(rng.integers(0, 65536))
        elif x >= cfg.nx - len(ending):
            value = ending[x - cfg.nx + len(ending)]
        elif x >= scripted:
            value = int(rng.integers(4) == 0)
        elif state.ratio(z, t, 0) >= middle:
            value = 0
        elif rng.integers(100) < escape_percent:
            value = escape_value(state, z, t, rng, code, z in large)
        else:
            value = int(rng.integers(1, limit + 1))
        delta[z][y][x] = value
        state.push(z, t, value)


def steered(cfg, rng, codes, initial, escape_percent, large, endings):
    """Lossless image whose residuals hold band z in low-entropy code codes[z].

    A residual is 0 while the accumulator lies above the middle of the
    code's range, and otherwise a random in-range symbol or, at the given
    rate, an escape. Escape values of 24 and more are only drawn in the
    bands listed in large. The end of band z's last line is drawn again
    from seeds 0, 1, ... until code codes[z] is left holding exactly the
    prefix endings[z] for the flush.
    """
    state = CoderState(cfg, initial)
    delta = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
    for y in range(cfg.ny - 1):
        for z in range(cfg.nz):
            steer_band(cfg, state, delta, z, y, rng, codes[z], escape_percent, large)
    for z in range(cfg.nz):
        for seed in range(2000):
            trial = copy.deepcopy(state)
            steer_band(cfg, trial, delta, z, cfg.ny - 1, np.random.default_rng(seed), codes[z],
                       escape_percent, large, endings[z])
            if tuple(trial.active[codes[z]]) == endings[z]:
                state = trial
                break
        else:
            raise Failure("band %d: no last line leaves the prefix %s" % (z, endings[z]))
    for z in range(cfg.nz):
        expect(tuple(state.active[codes[z]]) == endings[z],
               "code %d is left with %s" % (codes[z], state.active[codes[z]]))
    image, _ = reconstruct(cfg, delta)
    return np.array(image, dtype=np.int64), state


def lowcodes(name):
    cfg = Config(80, 12, 5, umax=32, gamma0=1, gammastar=9)
    endings = ((1, 0), (0, 2, 0, 0), (0, 1, 0, 0), (0, 0, 0, 2, 1), (0, 2, 1))
    image, _ = steered(cfg, generator(name), (13, 12, 11, 8, 4), 0, 40, (3, 4), endings)
    return cfg, image, 0


def script_fits(cfg, state, z, t, values, code):
    """Whether values sent from sample t on are all coded in code."""
    sigma = state.sigma[z]
    for k, value in enumerate(values):
        if t + k >= cfg.nx * cfg.ny:
            return False
        if rescales(cfg, state.gamma, t + k):
            sigma = (sigma + 4 * value + 1) >> 1
        else:
            sigma += 4 * value
        gamma = state.gamma[t + k]
        if high_entropy(sigma, gamma) or code_index(sigma, gamma) != code:
            return False
    return True


def scripted_band(cfg, state, delta, z, y, rng, code, scripts, turn):
    """Band that sends the symbol tuples of scripts in turn through one code.

    A script is begun only with the code's prefix empty and where all of its
    symbols will be coded in the code. Elsewhere the band is steered as in
    steer_band, which closes prefixes that other bands left in the code.
    """
    limit = SYMBOL_LIMITS[code]
    middle = (THRESHOLDS[code] * THRESHOLDS[code + 1]) ** 0.5
    for x in range(cfg.nx):
        t = y * cfg.nx + x
        if t == 0:
            delta[z][y][x] = int(rng.integers(0, 65536))
            continue
        symbols, size = scripts[turn[z] % len(scripts)]
        values = [limit + 1 + size if s == ESCAPE else s for s in symbols]
        held = len(state.active[code])
        if tuple(state.active[code]) == symbols[:held] \
                and script_fits(cfg, state, z, t, values[held:], code):
            value = values[held]
            turn[z] += held == len(symbols) - 1
        elif state.ratio(z, t, 0) >= middle:
            value = 0
        else:
            value = int(rng.integers(1, limit + 1))
        delta[z][y][x] = value
        state.push(z, t, value)


def scripted(cfg, rng, plan, steer):
    """Lossless image whose bands follow a script or, where plan has none, are steered."""
    state = CoderState(cfg, 0)
    delta = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
    turn = [0] * cfg.nz
    for y in range(cfg.ny):
        for z in range(cfg.nz):
            code, scripts = plan[z]
            if scripts:
                scripted_band(cfg, state, delta, z, y, rng, code, scripts, turn)
            else:
                steer_band(cfg, state, delta, z, y, rng, code, steer, ())
    image, _ = reconstruct(cfg, delta)
    return np.array(image, dtype=np.int64), state, turn


def longcodes(name):
    cfg = Config(96, 12, 4, umax=16, gamma0=1, gammastar=8)
    plan = ((11, [((0, 1, ESCAPE), 0), ((0, 0, 0, 0, 1, ESCAPE), 0),
                  ((0, 1, 0, ESCAPE), 0), ((0, 0, 0, 1, 0, ESCAPE), 3)]),
            (8, [((2, 1, ESCAPE), 9), ((2, 1, ESCAPE), 12)]),
            (8, [((2, 1, ESCAPE), 10), ((2, 1, ESCAPE), 15)]),
            (12, None))
    image, _, _ = scripted(cfg, generator(name), plan, 20)
    return cfg, image, 0


# ============================================================================
# Case table
# ============================================================================

def lossless(name):
    cfg = Config(17, 4, 5)
    return cfg, smooth(cfg, generator(name), noise=3.0, relief=400.0), None


def workload(name):
    cfg = Config(512, 3, 12, m=2, theta=2, phi=1, psi=1)
    return cfg, mixed(cfg, generator(name)), None


def nl_m2(name):
    cfg = Config(7, 3, 4, m=2, theta=2, phi=1, psi=3)
    image = smooth(cfg, generator(name), noise=20.0)
    image[:, 0, 0] = (14000, 15210, 13377, 16001)
    return cfg, image, None


def nl_m31(name):
    cfg = Config(9, 3, 4, m=31, theta=4, phi=5, psi=9)
    return cfg, smooth(cfg, generator(name), noise=200.0), None


def first_sample(name):
    cfg = Config(4, 2, 3, m=31)
    image = smooth(cfg, generator(name), noise=90.0)
    image[0, 0, 0] = 1000
    image[1, 0, 0] = 1050
    return cfg, image, None


def gamma11(name):
    cfg = Config(32, 4, 3, vmin=2, vmax=9, tinc_log=4, gamma0=1, gammastar=11)
    return cfg, noisy(cfg, generator(name)), None


def gamma4(name):
    cfg = Config(32, 4, 3, vmin=-6, vmax=5, tinc_log=4, gamma0=1, gammastar=4)
    return cfg, smooth(cfg, generator(name), noise=40.0), None


# High-entropy bands of the escapes case
UNIFORM_BANDS = (3, 4)
BURST_BANDS   = (5, 6, 7, 8)


def burst_residual(rng, first):
    if first or rng.integers(100) < 5:
        return int(rng.integers(1000, 65536))
    return int(rng.integers(0, 3))


def escapes(name):
    """Flat bands 0 to 2 with spikes, then high-entropy bands set by their residuals.

    Bands 3 and 4 take residuals uniform over 0 to 65,535, and bands 5 to 8
    residuals of 0 to 2 with 5 % of 1,000 to 65,535. The first residual
    after t = 0 of bands 5 to 8 is a large one, so that they start in the
    high-entropy codes.
    """
    cfg = Config(64, 2, 9, umax=32, gamma0=8, gammastar=9)
    rng = generator(name)
    image = flat(cfg, rng)

    # Spikes of up to 69, so that 10 escape values reach U_max of 32
    for x in range(6, cfg.nx, 7):
        image[1 + x % 2, 1, x] += int(rng.integers(1, 70)) * int(rng.choice((-1, 1)))
    image[0, 1, cfg.nx - 3] += 2

    # High-entropy bands
    delta, _ = predict_encode(cfg, image.tolist())
    for z in UNIFORM_BANDS + BURST_BANDS:
        for y in range(cfg.ny):
            for x in range(cfg.nx):
                if z in UNIFORM_BANDS:
                    delta[z][y][x] = int(rng.integers(0, 65536))
                else:
                    delta[z][y][x] = burst_residual(rng, y == 0 and x == 1)
    values, _ = reconstruct(cfg, delta)
    values = np.array(values, dtype=np.int64)
    expect((values[:3] == image[:3]).all(), "escapes: bands 0 to 2 changed")

    # No low-entropy code in bands 3 to 8
    state = CoderState(cfg, 0)
    for z, y, x in bil_order(cfg):
        t = y * cfg.nx + x
        expect(z < 3 or t == 0 or state.code(z, t, delta[z][y][x]) < 0,
               "escapes: band %d takes a low-entropy code at t = %d" % (z, t))
        state.push(z, t, delta[z][y][x])
    return cfg, values, 0


def umax(name):
    cfg = Config(32, 3, 3, umax=8, gamma0=5, gammastar=7)
    rng = generator(name)
    image = spiky(cfg, rng)
    image[1:] = flat(replace(cfg, nz=cfg.nz - 1), rng, level=24000)
    for z in (1, 2):
        for x in range(3, cfg.nx, 5):
            image[z, 1 + x % 2, x] += int(rng.integers(20, 200))
    return cfg, image, 0


def short(nx):
    def build(name):
        cfg = Config(nx, 3, 7)
        return cfg, smooth(cfg, generator(name), noise=1.0, relief=150.0), None
    return build


def bands(nz):
    def build(name):
        cfg = Config(11, 4, nz, m=1, theta=1, phi=1, psi=1)
        return cfg, smooth(cfg, generator(name), noise=2.0, relief=60.0), None
    return build


def wide(name):
    cfg = Config(512, 2, 5, m=3, theta=3, phi=2, psi=5)
    return cfg, mixed(cfg, generator(name)), None


def deep(name):
    cfg = Config(6, 2, 40, m=1, theta=1, phi=1, psi=1)
    return cfg, smooth(cfg, generator(name), noise=2.0, relief=200.0), None


def corrupt_base(name):
    cfg = Config(24, 2, 3, gamma0=1, gammastar=5)
    return cfg, flat(cfg, generator(name), spikes=10, sizes=(1, 9)), 0


CASE_TABLE = {
    "workload":     workload,
    "lossless":     lossless,
    "nl_m2":        nl_m2,
    "nl_m31":       nl_m31,
    "first_sample": first_sample,
    "gamma11":      gamma11,
    "gamma4":       gamma4,
    "escapes":      escapes,
    "umax":         umax,
    "short_nx1":    short(1),
    "short_nx2":    short(2),
    "short_nx3":    short(3),
    "short_nx4":    short(4),
    "short_nx5":    short(5),
    "short_nx6":    short(6),
    "nz1":          bands(1),
    "nz2":          bands(2),
    "nz3":          bands(3),
    "wide":         wide,
    "deep":         deep,
    "lowcodes":     lowcodes,
    "longcodes":    longcodes,
}

ERROR_CASES = ("err_truncated", "err_length", "err_padded", "err_overlong", "err_corrupt",
               "err_length_first", "err_length_last", "err_underrun_first", "err_underrun_end",
               "err_codeword_first", "err_codeword_last", "err_boundary", "err_rescale",
               "err_pending_step", "err_rescale_beyond", "err_rescale_length")

# Error cases made from one flipped bit of an image of their own
SEARCHED = ("err_rescale", "err_pending_step", "err_rescale_beyond", "err_rescale_length")

# Searched cases that take the image and flip of another
SEARCH_SHARED = {"err_rescale_length": "err_rescale_beyond"}

# Error cases made from the lossless segment, the rest from flipped bits
LOSSLESS_ERRORS = ("err_truncated", "err_length", "err_padded", "err_overlong",
                   "err_length_first", "err_length_last", "err_underrun_first")

# ============================================================================
# Case writer
# ============================================================================


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def encode_case(cfg, image, initial):
    cfg.check()
    delta, predictor = predict_encode(cfg, image.tolist())
    encoded = entropy_encode(cfg, delta, initial)
    return delta, predictor, encoded


def write_case(name, cfg, delta, predictor, beats, segment_words, decoded, trace):
    folder = os.path.join(CASES, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # Pass 1 files
    streams.write_registers(os.path.join(folder, "cfg.hex"),
                            streams.register_writes(cfg, segment_words))
    streams.write_beats(os.path.join(folder, "code.hex"), beats, 16)
    resid_out = streams.resid_out_stream(decoded.residuals, not decoded.error)
    streams.write_beats(os.path.join(folder, "resid_out.hex"), resid_out, 8)
    counts = [len(beats), len(resid_out)]

    # Pass 2 files
    for lanes in LANE_COUNTS:
        sub = os.path.join(folder, "lanes%d" % lanes)
        os.makedirs(sub)
        resid_in = streams.resid_in_stream(cfg, lanes, delta)
        prev = streams.prev_stream(cfg, lanes, predictor.rep)
        sample_out = streams.sample_out_stream(cfg, lanes, predictor.value, predictor.rep)
        streams.write_beats(os.path.join(sub, "resid_in.hex"), resid_in, 16)
        streams.write_beats(os.path.join(sub, "prev.hex"), prev, 8)
        streams.write_beats(os.path.join(sub, "sample_out.hex"), sample_out, 16)
        counts += [len(resid_in), len(prev), len(sample_out)]

        # Pass 2 fed from its own streams
        received = streams.unpack_prev(cfg, lanes, prev)
        samples = [] if trace and lanes == LANE_COUNTS[0] else None
        value, rep = reconstruct(cfg, streams.unpack_resid_in(cfg, lanes, resid_in),
                                 received.get, samples)
        expect(value == predictor.value and rep == predictor.rep,
               "%s: pass 2 from lanes%d streams differs" % (name, lanes))
        if samples is not None:
            write_trace(os.path.join(TRACES, name + "_pass2.csv"), samples=samples)

    counts += [int(decoded.error), decoded.cause, decoded.words_read, cfg.samples,
               decoded.error_word]
    streams.write_values(os.path.join(folder, "counts.hex"), counts, 8)
    if trace:
        write_trace(os.path.join(TRACES, name + "_pass1.csv"), records=decoded.trace)
    return counts


def write_id():
    """Expected value of the ID register, one word, read by the testbench."""
    os.makedirs(CASES, exist_ok=True)
    streams.write_values(ID_FILE, [BLOCK_ID], 8)
    return "ID 0x%08X" % BLOCK_ID


def check_image(name, cfg, image, predictor):
    worst = max(abs(predictor.value[z][y][x] - int(image[z, y, x]))
                for z, y, x in bil_order(cfg))
    expect(worst <= cfg.m, "%s: error %d above m = %d" % (name, worst, cfg.m))
    return worst


def first_sample_figures(cfg, image):
    samples = []
    predict_encode(cfg, image.tolist(), samples)
    first = next(s for s in samples if s.z == 1 and s.t == 0)
    figures = (first.shat, first.theta, first.delta, first.value)
    expect(figures == (1000, 1000, 100, 1050),
           "first_sample: band 1 gives shat %d theta %d delta %d s' %d" % figures)
    return "band 1 first sample: shat %d theta %d delta %d s' %d" % figures


def high_entropy_parameters(cfg, delta, initial, bands):
    """High-entropy codewords of each code parameter k in the given bands,
    and how many of them reach U_max."""
    state = CoderState(cfg, initial)
    parameters = {}
    limited = 0
    for z, y, x in bil_order(cfg):
        t = y * cfg.nx + x
        value = delta[z][y][x]
        if z in bands and t > 0 and state.code(z, t, value) < 0:
            k = code_parameter(state.updated(z, t, value), state.gamma[t])
            parameters[k] = parameters.get(k, 0) + 1
            limited += (value >> k) >= cfg.umax
        state.push(z, t, value)
    return "k %s, U_max reached in %d" % (
        " ".join("%d:%d" % item for item in sorted(parameters.items())), limited)


def build_case(name, trace):
    cfg, image, initial = CASE_TABLE[name](name)
    delta, predictor, encoded = encode_case(cfg, image, initial)
    beats = streams.code_stream(encoded.words)
    decoded = decode(cfg, beats, len(encoded.words), trace)
    expect(not decoded.error, "%s: pass 1 failed with %s" % (name, CAUSE_NAMES[decoded.cause]))
    expect(decoded.residuals == reverse_residuals(cfg, delta), "%s: pass 1 residuals differ" % name)
    expect(not decoded.warnings, "%s: %s" % (name, decoded.warnings))
    worst = check_image(name, cfg, image, predictor)
    counts = write_case(name, cfg, delta, predictor, beats, len(encoded.words), decoded, trace)
    stats = encoded.statistics
    note = "words %5d  high %5d  low %5d  escapes %4d  peak Sigma %d  max |s-s'| %d" % (
        counts[0], stats["high"], sum(stats["codes"]), stats["escape"], encoded.peak, worst)
    if name == "first_sample":
        note += "\n    " + first_sample_figures(cfg, image)
    if name == "lowcodes":
        state = CoderState(cfg, initial)
        for z, y, x in bil_order(cfg):
            state.push(z, y * cfg.nx + x, delta[z][y][x])
        note += "\n    codes used %s\n    codewords %s\n    escape values of 24 to 31 %d," \
                " of 32 and more %d\n    flushed prefixes %s" % (
                    " ".join("%d:%d" % (i, n) for i, n in enumerate(stats["codes"]) if n),
                    " ".join("%d:%d" % (i, len(w)) for i, w in enumerate(state.words) if w),
                    sum(24 <= u < 32 for u in state.escapes), sum(u >= 32 for u in state.escapes),
                    " ".join("%d:%s" % (i, "".join("%x" % v for v in a))
                             for i, a in enumerate(state.active) if a))
    if name in ("escapes", "umax"):
        note += "\n    codes used %s\n    long zero runs %d, U_max reached in %d high-entropy" \
                " and %d escape codewords" % (
                    " ".join("%d:%d" % (i, n) for i, n in enumerate(stats["codes"]) if n),
                    stats["long_zero_runs"], stats["umax_high"], stats["umax_escape"])
    if name == "escapes":
        note += "\n    bands 3, 4: %s\n    bands 5 to 8: %s\n    %.1f bits a residual" % (
                    high_entropy_parameters(cfg, delta, initial, UNIFORM_BANDS),
                    high_entropy_parameters(cfg, delta, initial, BURST_BANDS),
                    encoded.bits / cfg.samples)
    return note, (cfg, image, initial, delta, predictor, encoded)


# ============================================================================
# Error cases
# ============================================================================

def error_case(name, base, corrupt, trace):
    cfg, image, initial, delta, predictor, encoded = base
    words = list(encoded.words)
    count = len(words)
    flip = None

    if name == "err_truncated":
        words = words[3:]
        beats = streams.code_stream(words)
        segment_words = count - 3
        wanted = UNDERRUN
    elif name == "err_length":
        beats = streams.code_stream(words)
        segment_words = count + 1
        wanted = LENGTH
    elif name == "err_padded":
        words = words + [0]
        beats = streams.code_stream(words)
        segment_words = count + 1
        wanted = OVERRUN
    elif name == "err_overlong":
        words = [0] + words
        beats = streams.code_stream(words)
        segment_words = count + 1
        wanted = OVERRUN
    elif name == "err_length_first":
        beats = [(1, words[-1])]
        segment_words = count
        wanted = LENGTH
    elif name == "err_length_last":
        beats = [(0, word) for _, word in streams.code_stream(words)]
        segment_words = count
        wanted = LENGTH
    elif name == "err_underrun_first":
        beats = streams.code_stream(words[-1:])
        segment_words = 1
        wanted = UNDERRUN
    else:
        cfg, image, initial, delta, predictor, encoded = corrupt
        beats, segment_words, wanted, flip = find_corruption(name, cfg, encoded)
        if name in ("err_rescale_beyond", "err_rescale_length"):
            check_rescale_unread(name, cfg, beats, decode(cfg, beats, segment_words))

        # Rescale bit in an added word, sent as beat W-1 without tlast
        if name == "err_rescale_length":
            beats = [(0, word) for _, word in beats] + [(0, 0)]
            segment_words += 1

    decoded = decode(cfg, beats, segment_words, trace)
    found = CAUSE_NAMES[decoded.cause] if decoded.error else "no error"
    expect(decoded.error and decoded.cause == wanted,
           "%s: expected %s, model gives %s" % (name, CAUSE_NAMES[wanted], found))
    expect(decoded.cause != LENGTH or decoded.error_word == decoded.words_read,
           "%s: ERROR_WORD %d differs from WORDS_READ %d" % (name, decoded.error_word,
                                                              decoded.words_read))
    check_position(name, decoded, segment_words)
    write_case(name, cfg, delta, predictor, beats, segment_words, decoded, trace)
    note = "%s after %d residuals, WORDS_READ %d, ERROR_WORD %d of W = %d" % (
        CAUSE_NAMES[decoded.cause], len(decoded.residuals), decoded.words_read,
        decoded.error_word, segment_words)
    if flip is not None:
        note += ", bit b[%d] flipped" % flip
    return note


# Error position each case is made for, from the decoded segment and W
POSITIONS = {
    "err_length_first":   ("word 1", lambda d, w: d.error_word == 1),
    "err_length_last":    ("word W", lambda d, w: d.error_word == w),
    "err_underrun_first": ("word 1", lambda d, w: d.error_word == 1),
    "err_truncated":      ("word W", lambda d, w: d.error_word == w),
    "err_underrun_end":   ("word W + 1, every bit read", lambda d, w: d.error_word == w + 1),
    "err_padded":         ("word 1", lambda d, w: d.error_word == 1),
    "err_overlong":       ("word W", lambda d, w: d.error_word == w),
    "err_codeword_first": ("word 2", lambda d, w: d.error_word == 2),
    "err_codeword_last":  ("word W", lambda d, w: d.error_word == w),
    "err_corrupt":        ("word W + 1, every bit read", lambda d, w: d.error_word == w + 1),
    "err_rescale":        ("word W + 1, every bit read", lambda d, w: d.error_word == w + 1),
    "err_pending_step":   ("word W", lambda d, w: d.error_word == w),
    "err_rescale_beyond": ("the step's first bit", lambda d, w: at_step_start(d)),
    "err_rescale_length": ("the step's first bit", lambda d, w: at_step_start(d)),
}


def check_position(name, decoded, segment_words):
    if name in POSITIONS:
        where, holds = POSITIONS[name]
        expect(holds(decoded, segment_words), "%s: ERROR_WORD %d of W = %d, expected %s" % (
            name, decoded.error_word, segment_words, where))


def failing_sample(cfg, decoded):
    """t of the residual at which the decode stopped, None after the last."""
    order = list(reversed(list(bil_order(cfg))))
    if len(decoded.residuals) >= len(order):
        return None
    z, y, x = order[len(decoded.residuals)]
    return y * cfg.nx + x


def staged(decoded):
    """The fault was found after its step was taken, not at the step's start."""
    return decoded.error_bits != decoded.step_bits


def at_step_start(decoded):
    return not staged(decoded) and decoded.error_word == decoded.step_bits // 64 + 1


def crossing(decoded):
    """The step taken before the stop ends in a later word than it starts."""
    return staged(decoded) and decoded.error_bits // 64 != decoded.step_bits // 64


def rescale_bit_last(cfg, decoded):
    """A rescale step whose rescale bit is the last bit of a word."""
    t = failing_sample(cfg, decoded)
    return (staged(decoded) and t is not None and rescales(cfg, counters(cfg), t)
            and decoded.error_bits % 64 == 0 and decoded.error_bits - 1 > decoded.step_bits)


# Single flips wanted by each case: cause and condition on the decode and W.
# err_codeword_first stops at word 2: the shortest tail (marker, one
# accumulator of 22 bits, 16 flush codewords of 44 bits at least) ends past
# word 1, so no residual step and no CODEWORD can stop in it.
FLIPS = {
    "err_corrupt":        (None, None),
    "err_codeword_first": (CODEWORD, lambda c, d, w: d.error_word == 2),
    "err_codeword_last":  (CODEWORD, lambda c, d, w: d.error_word == w and staged(d)),
    "err_boundary":       (CODEWORD, lambda c, d, w: d.error_word <= w and crossing(d)),
    "err_underrun_end":   (UNDERRUN, lambda c, d, w: d.error_word == w + 1),
    "err_rescale":        (CODEWORD, lambda c, d, w: rescale_bit_last(c, d)),
    "err_pending_step":   (CODEWORD, lambda c, d, w: pending_step(c, d)),
    "err_rescale_beyond": (CODEWORD, lambda c, d, w: rescale_unread(c, d)),
    "err_rescale_length": (CODEWORD, lambda c, d, w: rescale_unread(c, d)),
}

FLIP_CACHE = {}


def single_flips(cfg, encoded):
    """Every single bit flip of the segment words, fill bits included, that the
    decode finds, with its result."""
    key = id(encoded)
    if key not in FLIP_CACHE:
        count = len(encoded.words)
        found = []
        for position in range(64 * count):
            words = list(encoded.words)
            words[position // 64] ^= 1 << (63 - position % 64)
            decoded = decode(cfg, streams.code_stream(words), count)
            if decoded.error:
                found.append((position, decoded))
        FLIP_CACHE[key] = (encoded, found)
    return FLIP_CACHE[key][1]


def find_corruption(name, cfg, encoded):
    """Single bit flip with the latest error in the decode that the case wants.

    err_corrupt takes CODEWORD first, then UNDERRUN, then OVERRUN, among the
    flips of the segment's bits, fill bits left out.
    """
    count = len(encoded.words)
    found = single_flips(cfg, encoded)
    wanted, holds = FLIPS[name]
    if wanted is None:
        causes = {}
        for position, decoded in found:
            if position >= encoded.bits:
                continue
            causes.setdefault(decoded.cause, []).append((len(decoded.residuals), position))
        print("    single flips: %s" % ", ".join(
            "%s %d" % (CAUSE_NAMES[c], len(v)) for c, v in sorted(causes.items())))
        for cause in (CODEWORD, UNDERRUN, OVERRUN):
            if cause in causes:
                _, position = max(causes[cause])
                break
        else:
            raise Failure("%s: no single flip is detected" % name)
    else:
        chosen = [(len(d.residuals), position) for position, d in found
                  if d.cause == wanted and holds(cfg, d, count)]
        expect(chosen, "%s: no single flip gives %s where wanted" % (name, CAUSE_NAMES[wanted]))
        _, position = max(chosen)
        cause = wanted
    words = list(encoded.words)
    words[position // 64] ^= 1 << (63 - position % 64)
    return streams.code_stream(words), count, cause, position


def pending_step(cfg, decoded):
    """A residual that reads no bit, a symbol still held by its low-entropy
    code on a step without rescale bit, found bad by the staged check."""
    t = failing_sample(cfg, decoded)
    return (not staged(decoded) and t is not None
            and not rescales(cfg, counters(cfg), t))


def rescale_unread(cfg, decoded):
    """A rescale step stopped at its start by CODEWORD. Every code is complete,
    so this is a residual above 65,535 whose rescale bit cannot be read."""
    t = failing_sample(cfg, decoded)
    return (not staged(decoded) and t is not None
            and rescales(cfg, counters(cfg), t))


def check_rescale_unread(name, cfg, beats, decoded):
    """The same segment with one more word below word 0 must stop at the same
    step, now taken whole with the new word's first bit as rescale bit, and
    by CODEWORD whatever that bit. The short segment, which stops at the
    step's start by CODEWORD and not by UNDERRUN, then holds a residual
    above 65,535 whose codeword ends at b[0]."""
    words = [word for _, word in reversed(beats)]
    for extra in (0, (1 << 64) - 1):
        longer = decode(cfg, streams.code_stream([extra] + words), len(words) + 1)
        expect(longer.error and longer.cause == CODEWORD
               and len(longer.residuals) == len(decoded.residuals)
               and longer.step_bits == decoded.step_bits
               and longer.error_bits == 64 * len(words) + 1,
               "%s: with word %016x added the decode stops at c = %d, step at %d" % (
                   name, extra, longer.error_bits, longer.step_bits))


def spiked(cfg, rng):
    return flat(cfg, rng, spikes=8, sizes=(1, 12))


def noisy_edge(cfg, rng):
    """Noise around 32,769, with band 0 starting on two samples of 32,769.

    The first sample maps to 2 and the second to 0, coded with k = 8 from
    the initial accumulator of 3,072. The segment read backward then ends
    in nine zeros, a one and 14 zeros, so a high-entropy step with k = 14
    that starts on one of the upper six zeros ends at b[0] with a residual
    of 4 x 2^14 or more.
    """
    image = np.rint(32769 + rng.normal(0.0, 10.0, (cfg.nz, cfg.ny, cfg.nx)))
    image[0, 0, :2] = 32769
    return np.clip(image, 0, 65535).astype(np.int64)


# Searched images: configuration, image and initial accumulator
SEARCH_IMAGES = {
    "err_rescale":        (Config(16, 2, 2, gamma0=1, gammastar=4), spiked, 0),
    "err_pending_step":   (Config(16, 2, 2, gamma0=1, gammastar=4), spiked, 0),
    "err_rescale_beyond": (Config(16, 4, 1, gamma0=1, gammastar=4), noisy_edge, 3072),
}


def searched_base(name):
    """Image of the case's kind, the first of seeds 0 to 63 with a single
    flip that the case wants."""
    cfg, build, initial = SEARCH_IMAGES[name]
    wanted, holds = FLIPS[name]
    for seed in range(64):
        image = build(cfg, generator("%s%d" % (name, seed)))
        encoded = encode_case(cfg, image, initial)[2]
        if any(d.cause == wanted and holds(cfg, d, len(encoded.words))
               for _, d in single_flips(cfg, encoded)):
            print("    image of seed %d" % seed)
            return cfg, image, initial
    raise Failure("%s: no image of seeds 0 to 63 gives the flip" % name)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--trace", action="store_true",
                        help="write per-sample traces under build/model/trace")
    args = parser.parse_args()
    names = args.cases or list(CASE_TABLE) + list(ERROR_CASES)
    if args.trace:
        os.makedirs(TRACES, exist_ok=True)

    print("%-14s %s" % ("id.hex", write_id()))
    failures = 0
    built = {}
    for name in names:
        try:
            if name in CASE_TABLE:
                note, built[name] = build_case(name, args.trace)
            elif name in ERROR_CASES:
                if "lossless" not in built:
                    built["lossless"] = build_case("lossless", False)[1]
                corrupt = None
                if name not in LOSSLESS_ERRORS:
                    base = SEARCH_SHARED.get(name, name) if name in SEARCHED else "corrupt"
                    if base not in built:
                        if name in SEARCHED:
                            cfg, image, initial = searched_base(base)
                        else:
                            cfg, image, initial = corrupt_base("err_corrupt")
                        built[base] = (cfg, image, initial) + encode_case(cfg, image, initial)
                    corrupt = built[base]
                note = error_case(name, built["lossless"], corrupt, args.trace)
            else:
                raise Failure("unknown case %s" % name)
            print("%-14s %s" % (name, note))
        except Failure as failure:
            failures += 1
            print("%-14s FAIL %s" % (name, failure))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
