#!/usr/bin/env python3
# ============================================================================
# make_stress.py   Escape-rich throughput cases for the decoder testbench
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsd_model import CAUSE_NAMES, Config, decode, entropy_encode, reverse_residuals
import streams


def residuals(cfg, rng, escape_rate, spread):
    delta = [[[0] * cfg.nx for _ in range(cfg.ny)] for _ in range(cfg.nz)]
    for z in range(cfg.nz):
        for y in range(cfg.ny):
            for x in range(cfg.nx):
                if rng.random() < escape_rate:
                    delta[z][y][x] = rng.randint(1, spread)
                elif rng.random() < 0.001:
                    delta[z][y][x] = rng.randint(100, 65535)
    return delta


def write_case(folder, cfg, words):
    beats = streams.code_stream(words)
    decoded = decode(cfg, beats, len(words))
    os.makedirs(folder, exist_ok=True)
    streams.write_registers(os.path.join(folder, "cfg.hex"),
                            streams.register_writes(cfg, len(words)))
    streams.write_beats(os.path.join(folder, "code.hex"), beats, 16)
    resid_out = streams.resid_out_stream(decoded.residuals, not decoded.error)
    streams.write_beats(os.path.join(folder, "resid_out.hex"), resid_out, 8)
    counts = [len(beats), len(resid_out)] + [0] * 6
    counts += [int(decoded.error), decoded.cause, decoded.words_read, cfg.samples,
               decoded.error_word]
    streams.write_values(os.path.join(folder, "counts.hex"), counts, 8)
    return decoded


def write(folder, cfg, delta):
    encoded = entropy_encode(cfg, delta, 0)
    decoded = write_case(folder, cfg, encoded.words)
    assert not decoded.error and decoded.residuals == reverse_residuals(cfg, delta)
    stats = encoded.statistics
    print("%-12s words %5d  escapes %5d  high %5d  codes %s" % (
        os.path.basename(folder), len(encoded.words), stats["escape"], stats["high"],
        stats["codes"]))
    return encoded


def corrupt(out, name, cfg, encoded, rng, count):
    """Single bit flips, with the cause and the residuals the model finds."""
    for n in range(count):
        words = list(encoded.words)
        position = rng.randrange(encoded.bits)
        words[position // 64] ^= 1 << (63 - position % 64)
        folder = os.path.join(out, "%s_%02d" % (name, n))
        decoded = write_case(folder, cfg, words)
        print("%-14s b[%d] flipped: %s after %d residuals" % (
            os.path.basename(folder), position,
            CAUSE_NAMES[decoded.cause] if decoded.error else "no error",
            len(decoded.residuals)))


def main():
    out = sys.argv[1]
    rng = random.Random(7)
    for name, cfg, rate, spread in (
            ("stress_esc", Config(512, 6, 3, umax=16, gamma0=4, gammastar=8), 0.06, 4),
            ("stress_umax", Config(512, 4, 2, umax=8, gamma0=2, gammastar=6), 0.04, 12),
            ("stress_long", Config(512, 4, 2, umax=32, gamma0=2, gammastar=5), 0.08, 40),
            ("stress_nx1", Config(1, 40, 9, umax=32, gamma0=1, gammastar=4), 0.05, 6),
            ("stress_nx1z2", Config(1, 60, 2, gamma0=1, gammastar=4), 0.05, 6),
            ("stress_nx1z5", Config(1, 30, 5, gamma0=2, gammastar=5), 0.05, 6),
            ("stress_nx1z6", Config(1, 30, 6, gamma0=2, gammastar=5), 0.05, 6),
            ("stress_nx2z3", Config(2, 30, 3, gamma0=1, gammastar=4), 0.05, 6),
            ("stress_pixel", Config(1, 1, 5), 0.05, 6),
            ("stress_single", Config(1, 1, 1), 0.05, 6),
            ("stress_z256", Config(1, 3, 256, gamma0=3, gammastar=4), 0.05, 6)):
        encoded = write(os.path.join(out, name), cfg, residuals(cfg, rng, rate, spread))
        if name in ("stress_esc", "stress_nx1z2", "stress_long"):
            corrupt(out, "flip_" + name[7:], cfg, encoded, rng, 12)


if __name__ == "__main__":
    main()
