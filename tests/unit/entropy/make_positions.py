#!/usr/bin/env python3
# ============================================================================
# make_positions.py   Error position sweep for the decoder testbench
# ============================================================================
"""Faulty segments that stop pass 1 at many places, for run.sh.

Each segment is written as a case folder, with the cause, WORDS_READ and the
error position (ERROR_WORD) that the model gives. The faults are every
single bit flip of small segments, each number of missing words, each
placement of tlast, and zero words added at either end. run.sh with several
source and sink rates then shows whether the decoder stops at the model's
position whatever the stream timing.

Usage: make_positions.py DIR [--flips N]   (N flips a segment, default all)
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from hsd_model import CAUSE_NAMES, Config, decode, entropy_encode
import streams
from make_stress import residuals


def write_beats_case(folder, cfg, beats, segment_words):
    decoded = decode(cfg, beats, segment_words)
    os.makedirs(folder, exist_ok=True)
    streams.write_registers(os.path.join(folder, "cfg.hex"),
                            streams.register_writes(cfg, segment_words))
    streams.write_beats(os.path.join(folder, "code.hex"), beats, 16)
    resid_out = streams.resid_out_stream(decoded.residuals, not decoded.error)
    streams.write_beats(os.path.join(folder, "resid_out.hex"), resid_out, 8)
    counts = [len(beats), len(resid_out)] + [0] * 6
    counts += [int(decoded.error), decoded.cause, decoded.words_read, cfg.samples,
               decoded.error_word]
    streams.write_values(os.path.join(folder, "counts.hex"), counts, 8)
    return decoded


def tally(summary, decoded, segment_words):
    key = CAUSE_NAMES[decoded.cause] if decoded.error else "none"
    first = decoded.error_word == 1
    last = decoded.error_word in (segment_words, segment_words + 1)
    entry = summary.setdefault(key, [0, 0, 0])
    entry[0] += 1
    entry[1] += first
    entry[2] += last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--flips", type=int, default=0)
    args = parser.parse_args()
    rng = random.Random(11)
    summary = {}
    made = 0
    for name, cfg, rate, spread in (
            ("tiny", Config(3, 2, 2, gamma0=1, gammastar=4), 0.3, 6),
            ("rescale", Config(9, 4, 2, gamma0=1, gammastar=4), 0.2, 30),
            ("long", Config(12, 3, 2, umax=32, gamma0=2, gammastar=5), 0.3, 60),
            ("umax8", Config(10, 3, 2, umax=8, gamma0=2, gammastar=6), 0.3, 20)):
        delta = residuals(cfg, rng, rate, spread)
        encoded = entropy_encode(cfg, delta, 0)
        words = encoded.words
        count = len(words)
        variants = []

        # Every single bit flip, or a drawn share of them
        positions = list(range(64 * count))
        if args.flips:
            positions = sorted(rng.sample(positions, min(args.flips, len(positions))))
        for position in positions:
            flipped = list(words)
            flipped[position // 64] ^= 1 << (63 - position % 64)
            variants.append(("flip%04d" % position, streams.code_stream(flipped), count))

        # Words missing at the start of the segment (sent last)
        for missing in range(1, count):
            variants.append(("cut%02d" % missing, streams.code_stream(words[missing:]),
                             count - missing))

        # tlast on each beat, or on none, with all words sent
        beats = streams.code_stream(words)
        for last in range(count):
            moved = [(int(k == last), word) for k, (_, word) in enumerate(beats)]
            if last != count - 1:
                variants.append(("tlast%02d" % last, moved[:last + 1], count))
        variants.append(("notlast", [(0, word) for _, word in beats], count))

        # Zero words before word 0 and after the last word
        for extra in (1, 2):
            variants.append(("pre%d" % extra, streams.code_stream([0] * extra + words),
                             count + extra))
            variants.append(("post%d" % extra, streams.code_stream(words + [0] * extra),
                             count + extra))

        for label, case_beats, segment_words in variants:
            folder = os.path.join(args.out, "%s_%s" % (name, label))
            decoded = write_beats_case(folder, cfg, case_beats, segment_words)
            tally(summary, decoded, segment_words)
            made += 1
        print("%-8s %d words, %d faulty segments" % (name, count, len(variants)))

    print("%d segments" % made)
    for cause, (total, first, last) in sorted(summary.items()):
        print("  %-9s %5d, at word 1 %4d, at W or W+1 %4d" % (cause, total, first, last))


if __name__ == "__main__":
    main()
