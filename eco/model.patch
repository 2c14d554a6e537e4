--- a/model/hsd_model.py
+++ b/model/hsd_model.py
@@ -499,13 +499,32 @@
 
 
 class SegmentReader:
-    """Backward bit reader over s_code beats (tlast, word), last word first."""
+    """Backward bit reader over s_code beats (tlast, word), last word first.
+
+    The decoder reads the segment in steps: the tail marker, each final
+    accumulator, each flushed prefix, and each residual with its codeword,
+    escape and rescale bit. A step is taken whole or not at all, so where
+    one does not fit the decode stops at the step's first bit. mark holds
+    the stop position: begin() sets it at the start of each step, and
+    taken_whole() after a step whose fault is found once it is taken.
+    step_start keeps the start of the last step begun.
+    """
 
     def __init__(self, beats, words):
         self.beats = beats
         self.words = words
         self.taken = 0
         self.position = 64 * words
+        self.mark = self.position
+        self.step_start = self.position
+        self.length_word = 0
+
+        # Beats before the first faulty one hold the bits that can be read
+        self.usable_beats = min(words, len(beats))
+        for index in range(self.usable_beats):
+            if bool(beats[index][0]) != (index == words - 1):
+                self.usable_beats = index
+                break
 
     def take(self, check=True):
         index = self.taken
@@ -514,6 +533,7 @@
         last, _ = self.beats[index]
         self.taken += 1
         if check and bool(last) != (index == self.words - 1):
+            self.length_word = self.taken
             raise DecodeError(LENGTH)
 
     def drain(self):
@@ -522,6 +542,29 @@
                 break
             self.take(check=False)
 
+    def begin(self):
+        """Start of a step: the decode stops here if the step does not fit."""
+        self.mark = self.position
+        self.step_start = self.position
+
+    def taken_whole(self):
+        """End of a step that was taken: a fault found now stops the decode here."""
+        self.mark = self.position
+
+    def usable(self, count):
+        """Whether the next count bits lie in the segment before any faulty beat."""
+        if count > self.position:
+            return False
+        return count == 0 or self.words - 1 - (self.position - count) // 64 < self.usable_beats
+
+    def consumed(self):
+        """Bits read up to the stop position."""
+        return 64 * self.words - self.mark
+
+    def step_consumed(self):
+        """Bits read before the last step begun."""
+        return 64 * self.words - self.step_start
+
     def bit(self):
         if self.position == 0:
             raise DecodeError(UNDERRUN)
@@ -563,6 +606,21 @@
     words_read: int
     warnings:   list
     trace:      list
+    error_word: int = 0
+    error_bits: int = 0
+    step_bits:  int = 0
+
+
+def error_position(reader, cause):
+    """ERROR_WORD: the word of the next bit to read, counted from 1 in taking order.
+
+    For LENGTH it is the faulty beat, always the last one taken. Otherwise
+    it is floor(c / 64) + 1 for c bits read before the stop, W + 1 when
+    every bit was read, in 32 bits.
+    """
+    if cause == LENGTH:
+        return reader.length_word
+    return (reader.consumed() // 64 + 1) & 0xFFFF_FFFF
 
 
 def decode(cfg, beats, words=None, trace=False):
@@ -578,7 +636,8 @@
     sigma = [0] * cfg.nz
 
     try:
-        # Zero fill and tail marker
+        # Zero fill and tail marker, searched in the last word as one step
+        reader.begin()
         for _ in range(64):
             if reader.bit():
                 break
@@ -587,8 +646,10 @@
 
         # Final accumulators and flushed prefixes
         for z in range(cfg.nz - 1, -1, -1):
+            reader.begin()
             sigma[z] = reader.field(cfg.accumulator_bits)
         for i in range(15, -1, -1):
+            reader.begin()
             pending[i] = list(reader.codeword(TABLES.decode_flush[i]))
 
         # Residuals, last sample first
@@ -597,6 +658,7 @@
                 for x in range(cfg.nx - 1, -1, -1):
                     t = y * cfg.nx + x
                     start = reader.position
+                    reader.begin()
                     accumulator = sigma[z]
 
                     if t == 0:
@@ -618,17 +680,25 @@
                             value = symbol
                             kind = "low i=%d" % i
 
-                    # A valid segment never gives these
+                    # A valid segment never gives these. A residual above
+                    # 65,535 is found after its step, rescale bit included,
+                    # where the whole step fits, else at the step's start.
+                    rescaled = t > 0 and rescales(cfg, gamma, t)
                     if value > S_MAX:
+                        if not rescaled or reader.usable(1):
+                            if rescaled:
+                                reader.bit()
+                            reader.taken_whole()
                         raise DecodeError(CODEWORD)
 
                     # Accumulator step back
                     if t > 0:
-                        if rescales(cfg, gamma, t):
+                        if rescaled:
                             sigma[z] = 2 * accumulator - reader.bit() - 4 * value
                         else:
                             sigma[z] = accumulator - 4 * value
                         if sigma[z] < 0:
+                            reader.taken_whole()
                             raise DecodeError(CODEWORD)
 
                     residuals.append(value)
@@ -637,6 +707,7 @@
                                         start - reader.position, value))
 
         # Every bit used
+        reader.begin()
         if reader.position != 0:
             raise DecodeError(OVERRUN)
         for i in range(16):
@@ -645,8 +716,10 @@
         return Decoded(residuals, False, 0, reader.taken, warnings, records)
 
     except DecodeError as failure:
+        position = error_position(reader, failure.cause)
         reader.drain()
-        return Decoded(residuals, True, failure.cause, reader.taken, warnings, records)
+        return Decoded(residuals, True, failure.cause, reader.taken, warnings, records, position,
+                       reader.consumed(), reader.step_consumed())
 
 
 # ============================================================================
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -9,8 +9,9 @@
 import time
 from fractions import Fraction
 
-from hsd_model import (CAUSE_NAMES, S_MAX, SYMBOL_LIMITS, TABLES, Config, Predictor, Sample,
-                       bil_order, clip, decode, entropy_encode, forward_residuals,
+from hsd_model import (CAUSE_NAMES, CODEWORD, LENGTH, OVERRUN, S_MAX, SYMBOL_LIMITS, TABLES,
+                       UNDERRUN, Config, Predictor, Sample, SegmentReader, bil_order, clip,
+                       decode, entropy_encode, error_position, forward_residuals,
                        predict_encode, reconstruct, reverse_residuals)
 from lowentropy_tables import CODES, FLUSH
 import streams
@@ -126,6 +127,8 @@
     check(decoded.residuals == expected, "%s: pass 1 residuals differ" % label)
     check(decoded.words_read == len(words), "%s: WORDS_READ %d of %d"
           % (label, decoded.words_read, len(words)))
+    check(decoded.error_word == 0, "%s: ERROR_WORD %d without an error"
+          % (label, decoded.error_word))
     check(not decoded.warnings, "%s: %s" % (label, decoded.warnings))
     resid_out = streams.resid_out_stream(expected)
     check(streams.unpack_resid_out(cfg, resid_out) == expected, "%s: m_resid packing" % label)
@@ -177,6 +180,27 @@
     check(not outside, "flips of b%s left the residuals unchanged" % outside)
 
 
+def check_positions():
+    """ERROR_WORD of chosen stops, up to the largest segment."""
+    for words, stop, expected in ((1, 0, 1), (1, 63, 1), (1, 64, 2), (34, 64 * 33, 34),
+                                  (34, 64 * 34 - 1, 34), (34, 64 * 34, 35),
+                                  ((1 << 32) - 1, 64 * ((1 << 32) - 2), (1 << 32) - 1),
+                                  ((1 << 32) - 1, 64 * ((1 << 32) - 1), 0)):
+        reader = SegmentReader([], words)
+        reader.mark = 64 * words - stop
+        for cause in (UNDERRUN, OVERRUN, CODEWORD):
+            found = error_position(reader, cause)
+            check(found == expected, "W = %d, %d bits read, %s: ERROR_WORD %d, expected %d"
+                  % (words, stop, CAUSE_NAMES[cause], found, expected))
+    reader = SegmentReader([(0, 0), (1, 0)], 3)
+    reader.length_word = 2
+    check(error_position(reader, LENGTH) == 2, "LENGTH: ERROR_WORD is not the faulty beat")
+    reader = SegmentReader([], (1 << 32) - 1)
+    reader.mark = 0
+    print("  every bit of W = 2^32 - 1 words read: ERROR_WORD %d"
+          % error_position(reader, UNDERRUN))
+
+
 # ============================================================================
 # Main
 # ============================================================================
@@ -198,6 +222,8 @@
         round_trip(kind, cfg, rng, args.inject)
     print("single bit flips")
     check_errors(rng)
+    print("error positions")
+    check_positions()
 
     print("%d failures, %.1f s" % (len(failures), time.time() - start))
     sys.exit(1 if failures else 0)
