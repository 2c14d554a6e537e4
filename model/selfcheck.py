#!/usr/bin/env python3
# ============================================================================
# selfcheck.py   Round trips of the HSD reference model
# ============================================================================

import argparse
import random
import sys
import time
from fractions import Fraction

from hsd_model import (CAUSE_NAMES, CODEWORD, LENGTH, OVERRUN, S_MAX, SYMBOL_LIMITS, TABLES,
                       UNDERRUN, Config, Predictor, Sample, SegmentReader, bil_order, clip,
                       decode, entropy_encode, error_position, forward_residuals,
                       predict_encode, reconstruct, reverse_residuals)
from lowentropy_tables import CODES, FLUSH
import streams

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("  FAIL " + message)
    return condition


# ============================================================================
# Images
# ============================================================================

def image_of(cfg, rng, kind):
    image = []
    for z in range(cfg.nz):
        base = rng.randint(200, 60000)
        band = []
        for y in range(cfg.ny):
            row = []
            for x in range(cfg.nx):
                if kind == "smooth":
                    value = base + 37 * x - 21 * y + 11 * z + rng.randint(-3, 3)
                elif kind == "noisy":
                    value = rng.randint(0, S_MAX)
                elif kind == "flat":
                    value = base + (rng.randint(1, 30) if rng.random() < 0.03 else 0)
                else:
                    value = rng.choice((0, S_MAX, base))
                row.append(clip(value, 0, S_MAX))
            band.append(row)
        image.append(band)
    return image


CONFIGS = (
    ("smooth", Config(13, 4, 5)),
    ("smooth", Config(7, 3, 6, m=2, theta=2, phi=1, psi=3)),
    ("noisy",  Config(9, 3, 4, m=31, theta=4, phi=5, psi=9, gammastar=11)),
    ("noisy",  Config(16, 3, 3, gamma0=1, gammastar=4, umax=8)),
    ("flat",   Config(40, 2, 3, gamma0=8, gammastar=9)),
    ("flat",   Config(1, 5, 7, m=1, theta=1, phi=1, psi=1)),
    ("edges",  Config(5, 4, 2, m=3, theta=3, phi=7, psi=7, vmin=-6, vmax=9, tinc_log=4)),
    ("smooth", Config(2, 3, 9, m=0, theta=4, phi=15, psi=15, umax=32, gamma0=8, gammastar=11)),
)

# ============================================================================
# Checks
# ============================================================================


def check_tables():
    """Every table is a complete prefix code, read forwards or backwards."""
    for i in range(16):
        inputs = list(TABLES.output[i])
        alphabet = SYMBOL_LIMITS[i] + 2
        kraft = sum(Fraction(1, alphabet ** len(symbols)) for symbols in inputs)
        prefix_free = not any(a != b and b[:len(a)] == a for a in inputs for b in inputs)
        check(prefix_free and kraft == 1, "code %d input words: prefix free %s, Kraft sum %s"
              % (i, prefix_free, kraft))
        check(set(TABLES.flush[i]) == TABLES.prefixes[i],
              "flush table %d does not list exactly the active prefixes" % i)
        for name, entries in (("code", CODES[i]), ("flush", FLUSH[i])):
            words = sorted("".join(map(str, bits)) for bits in
                           (tuple((v >> k) & 1 for k in range(n)) for _, _, n, v in entries))
            prefix_free = all(not words[k + 1].startswith(words[k]) for k in range(len(words) - 1))
            kraft = sum(Fraction(1, 2 ** n) for _, _, n, _ in entries)
            check(prefix_free and kraft == 1, "%s table %d: prefix free %s, Kraft sum %s"
                  % (name, i, prefix_free, kraft))
    print("  %d failures in 16 codes and 16 flush tables" % len(failures))


def check_mapping(rng):
    """Unmapping inverts the quantizer and mapper."""
    predictor = Predictor(Config(4, 2, 1, m=0))
    for m in (0, 1, 2, 7, 31):
        predictor.cfg.m = m
        for _ in range(2000):
            stilde = rng.choice((0, 1, 2, 3, 131070, 131071, rng.randint(0, 131071)))
            shat = stilde >> 1
            width = 2 * m + 1
            theta = min((shat + m) // width, (S_MAX - shat + m) // width)
            s = rng.randint(0, S_MAX)
            sample = Sample(1, 1, 0, 0, stilde=stilde, shat=shat, theta=theta)
            delta = predictor.quantize(sample, s)
            q = sample.q
            predictor.unmap(sample, delta)
            if not check(sample.q == q, "unmap m=%d stilde=%d s=%d: q %d, got %d"
                         % (m, stilde, s, q, sample.q)):
                return


def round_trip(kind, cfg, rng, inject):
    cfg.check()
    image = image_of(cfg, rng, kind)
    delta, predictor = predict_encode(cfg, image)
    encoded = entropy_encode(cfg, delta, 0 if kind == "flat" else None)
    words = list(encoded.words)
    if inject:
        position = rng.randrange(encoded.bits)
        words[position // 64] ^= 1 << (63 - position % 64)
    label = "%s %dx%dx%d m=%d" % (kind, cfg.nx, cfg.ny, cfg.nz, cfg.m)

    # Pass 1
    decoded = decode(cfg, streams.code_stream(words), len(words))
    expected = reverse_residuals(cfg, delta)
    check(not decoded.error, "%s: pass 1 error %s" % (label, CAUSE_NAMES[decoded.cause]))
    check(decoded.residuals == expected, "%s: pass 1 residuals differ" % label)
    check(decoded.words_read == len(words), "%s: WORDS_READ %d of %d"
          % (label, decoded.words_read, len(words)))
    check(decoded.error_word == 0, "%s: ERROR_WORD %d without an error"
          % (label, decoded.error_word))
    check(not decoded.warnings, "%s: %s" % (label, decoded.warnings))
    resid_out = streams.resid_out_stream(expected)
    check(streams.unpack_resid_out(cfg, resid_out) == expected, "%s: m_resid packing" % label)

    # Pass 2, own representatives and streamed ones
    value, rep = reconstruct(cfg, forward_residuals(cfg, expected))
    worst = max(abs(value[z][y][x] - image[z][y][x]) for z, y, x in bil_order(cfg))
    check(value == predictor.value and rep == predictor.rep, "%s: pass 2 differs" % label)
    check(worst <= cfg.m, "%s: |s - s'| = %d above m" % (label, worst))
    for lanes in (3, 4):
        resid_in = streams.resid_in_stream(cfg, lanes, delta)
        prev = streams.prev_stream(cfg, lanes, rep)
        received = streams.unpack_prev(cfg, lanes, prev)
        value, rep_streamed = reconstruct(cfg, streams.unpack_resid_in(cfg, lanes, resid_in),
                                          received.get)
        check(value == predictor.value and rep_streamed == rep,
              "%s: pass 2 from lanes%d streams differs" % (label, lanes))
    print("  %-26s %5d bits  high %4d  escapes %3d  max |s-s'| %d"
          % (label, encoded.bits, encoded.statistics["high"], encoded.statistics["escape"], worst))


def check_errors(rng):
    """Every single flip of a segment is caught as an error or a residual change."""
    cfg = Config(10, 2, 3, gamma0=6, gammastar=8)
    image = image_of(cfg, rng, "flat")
    delta, _ = predict_encode(cfg, image)
    encoded = entropy_encode(cfg, delta, 0)
    expected = reverse_residuals(cfg, delta)
    tally = {"error": 0, "changed": 0, "missed": 0}
    accumulators = range(encoded.bits - 1 - cfg.nz * cfg.accumulator_bits, encoded.bits - 1)
    outside = []
    for position in range(encoded.bits):
        words = list(encoded.words)
        words[position // 64] ^= 1 << (63 - position % 64)
        decoded = decode(cfg, streams.code_stream(words), len(words))
        if decoded.error:
            tally["error"] += 1
        elif decoded.residuals != expected or decoded.warnings:
            tally["changed"] += 1
        else:
            tally["missed"] += 1
            if position not in accumulators:
                outside.append(position)
    print("  %d single flips: %d errors, %d changed residuals, %d unnoticed"
          % (encoded.bits, tally["error"], tally["changed"], tally["missed"]))

    # Low bits of a final accumulator only move the unsent Sigma(0), so flips
    # there can go unnoticed.
    check(not outside, "flips of b%s left the residuals unchanged" % outside)


def check_positions():
    """ERROR_WORD of chosen stops, up to the largest segment."""
    for words, stop, expected in ((1, 0, 1), (1, 63, 1), (1, 64, 2), (34, 64 * 33, 34),
                                  (34, 64 * 34 - 1, 34), (34, 64 * 34, 35),
                                  ((1 << 32) - 1, 64 * ((1 << 32) - 2), (1 << 32) - 1),
                                  ((1 << 32) - 1, 64 * ((1 << 32) - 1), 0)):
        reader = SegmentReader([], words)
        reader.mark = 64 * words - stop
        for cause in (UNDERRUN, OVERRUN, CODEWORD):
            found = error_position(reader, cause)
            check(found == expected, "W = %d, %d bits read, %s: ERROR_WORD %d, expected %d"
                  % (words, stop, CAUSE_NAMES[cause], found, expected))
    reader = SegmentReader([(0, 0), (1, 0)], 3)
    reader.length_word = 2
    check(error_position(reader, LENGTH) == 2, "LENGTH: ERROR_WORD is not the faulty beat")
    reader = SegmentReader([], (1 << 32) - 1)
    reader.mark = 0
    print("  every bit of W = 2^32 - 1 words read: ERROR_WORD %d"
          % error_position(reader, UNDERRUN))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", action="store_true",
                        help="flip one segment bit per round trip, so the checks must fail")
    args = parser.parse_args()
    start = time.time()
    rng = random.Random(123)

    print("tables")
    check_tables()
    print("mapping")
    check_mapping(rng)
    print("round trips")
    for kind, cfg in CONFIGS:
        round_trip(kind, cfg, rng, args.inject)
    print("single bit flips")
    check_errors(rng)
    print("error positions")
    check_positions()

    print("%d failures, %.1f s" % (len(failures), time.time() - start))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
