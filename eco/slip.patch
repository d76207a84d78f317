diff -ruN a/model/ede_model.py b/model/ede_model.py
--- a/model/ede_model.py
+++ b/model/ede_model.py
@@ -10,6 +10,7 @@
 FLAG_MISALIGN = 2
 FLAG_TIMEOUT = 4
 FLAG_ABORT = 8
+FLAG_SLIP = 16
 
 
 class CaptureStalled(Exception):
@@ -259,7 +260,7 @@
     word |= (fraction & 0x1FF) << 16
     word |= (phase & 0xFFFF) << 32
     word |= (exponent & 0x3F) << 48
-    word |= (flags & 0xF) << 56
+    word |= (flags & 0x1F) << 56
     return word
 
 
@@ -269,7 +270,7 @@
         "fraction": to_signed(word >> 16, 9),
         "phase": to_signed(word >> 32, 16),
         "exponent": to_signed(word >> 48, 6),
-        "flags": (word >> 56) & 0xF,
+        "flags": (word >> 56) & 0x1F,
     }
 
 
@@ -304,6 +305,8 @@
     last: int = None
     tx_beats: list = field(default_factory=list)
     rx_beats: list = field(default_factory=list)
+    tx_cycles: list = field(default_factory=list)
+    rx_cycles: list = field(default_factory=list)
 
 
 def target_of(config, k):
@@ -355,9 +358,11 @@
             if capture.first is None:
                 capture.first = cycle
             capture.tx_beats.append(streams.tx_beat(cycle))
+            capture.tx_cycles.append(cycle)
         rx_taken = rx_valid and capture.first is not None and len(capture.rx_beats) < FRAME
         if rx_taken:
             capture.rx_beats.append(streams.rx_beat(cycle))
+            capture.rx_cycles.append(cycle)
 
         flags = 0
         if capture.first is not None:
@@ -398,6 +403,16 @@
     return captures, 0
 
 
+def alignments(capture):
+    # cycles from each transmit sample to its receive sample, 2 standing for 2 or more
+    return [min(rx - tx, 2) for tx, rx in zip(capture.tx_cycles, capture.rx_cycles)]
+
+
+def slipped(captures):
+    found = [a for capture in captures for a in alignments(capture)]
+    return any(a != found[0] for a in found)
+
+
 # estimate
 
 @dataclass
@@ -441,6 +456,9 @@
         word = pack_result(flags=flags)
     else:
         word, flags, rx_frame = dsp_result(accumulator, rx_frame)
+        if not flags and slipped(captures):
+            flags = FLAG_SLIP
+            word |= FLAG_SLIP << 56
 
     return Estimate(
         word=word,
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,9 +1,9 @@
 #!/usr/bin/env python3
+import argparse
 import cmath
 import os
 import random
 import shutil
-import sys
 
 import ede_model as model
 from ede_model import FRAME
@@ -71,7 +71,7 @@
 
     @property
     def expect_kind(self):
-        return 1 if self.result.flags else 0
+        return 1 if self.result.flags & ~model.FLAG_SLIP else 0
 
     def write(self, root):
         folder = os.path.join(root, self.name)
@@ -100,7 +100,7 @@
 
     def summary(self):
         fields = self.result.fields
-        flags = [name for bit, name in ((1, "NO_SIGNAL"), (2, "MISALIGN"), (4, "TIMEOUT"), (8, "ABORT")) if fields["flags"] & bit]
+        flags = [name for bit, name in ((1, "NO_SIGNAL"), (2, "MISALIGN"), (4, "TIMEOUT"), (8, "ABORT"), (16, "SLIP")) if fields["flags"] & bit]
         return "%-10s delay %4d fraction %4d phase %6d exponent %3d flags %-9s starts %s" % (
             self.name, fields["delay"], fields["fraction"], fields["phase"], fields["exponent"],
             ",".join(flags) or "-", " ".join(str(start) for start in self.result.start_cycles))
@@ -314,10 +314,187 @@
     ]
 
 
-def main():
-    root = os.path.normpath(sys.argv[1] if len(sys.argv) > 1 else CASES_DIR)
+# stream alignment cases
+
+ECO_TS0 = 0x0000_D000
+ECO_README = """Stream alignment cases
+======================
+
+These cases cover the SLIP flag of release 1.2. They are written by ``gen_cases.py --eco``
+of the patched model, in the file formats of ``tests/cases``, and read by the testbench's
+``slip`` run. The seeds are fixed, so a rerun gives identical files. To regenerate, run
+``make eco-cases`` from the repository root, which applies ``eco/slip.patch`` and runs
+``build/valongo_ede_meco/src/model/gen_cases.py --eco eco/cases``. ``cases.txt`` lists the
+cases, one a line, with name and description.
+
+With SLIP alone the estimate runs to its end, so EXPECT_KIND is 0 and the window images
+follow the result.
+"""
+
+
+def slot(config, valid, number, stream, sample):
+    captures, _ = model.capture_timing(config, valid)
+    capture = captures[number]
+    return (capture.tx_cycles if stream == 1 else capture.rx_cycles)[sample]
+
+
+# holes are (capture, stream, sample), each taken from the cycles that the holes before it leave
+def holed(config, holes, stall=None):
+    config.ncyc = 1 << 16
+    valid = [3] * config.ncyc
+    for number, stream, sample in holes:
+        valid[slot(config, valid, number, stream, sample)] &= ~stream
+    if stall is not None:
+        number, sample = stall
+        cycle = slot(config, valid, number, 1, sample)
+        valid[cycle:] = [0] * (config.ncyc - cycle)
+    return valid
+
+
+# each capture's window opens at its own start, so the valid bits are laid out one capture at a time
+def paced(config, pattern, span):
+    valid = [0] * (1 << 16)
+    partial = model.Config(**vars(config))
+    partial.ncyc = len(valid)
+    arm = model.ARM
+    for number in range(config.captures + 1):
+        start = model.start_cycle(arm, config.ts0, model.target_of(config, number))
+        for offset in range(span):
+            valid[start + offset] = pattern(offset)
+        partial.captures = number
+        captures, _ = model.capture_timing(partial, valid)
+        arm = captures[-1].last + model.REARM[2]
+    return valid
+
+
+def aligned_case(name, description, seed, config, valid, flags, taps=None, tx=None):
+    config.ncyc = len(valid)
+    captures, _ = model.capture_timing(config, valid)
+    config.ncyc = captures[-1].last + 1 + SLACK
+    valid = valid[:config.ncyc]
+    if taps is None:
+        taps = [(29, 0.7 * cmath.exp(-0.8j))]
+    signals = echo(random.Random(seed), config.ncyc, taps, tx=tx)
+    tx_beats, rx_beats = signals.beats(valid, config.ncyc)
+    case = Case(name, description, config, tx_beats, rx_beats, valid)
+    assert case.result.flags == flags, (name, case.result.flags)
+    return case
+
+
+def eco_config(captures=0, timeout=0, offset=0, interval=0):
+    return model.Config(start_time=ECO_TS0 + offset, interval=interval, captures=captures, timeout=timeout, ts0=ECO_TS0)
+
+
+def rx_hole(sample, seed, flags, description=None):
+    config = eco_config()
+    valid = holed(config, [(0, 2, sample)])
+    if description is None:
+        description = "rx slot lost at sample %d, both streams valid otherwise" % sample
+    return aligned_case("rx%d" % sample, description, seed, config, valid, flags)
+
+
+def late_capture():
+    config = eco_config(captures=2)
+    valid = holed(config, [(2, 2, 0)])
+    return aligned_case("capture2", "three captures, rx slot lost at sample 0 of capture 2", 211, config, valid, model.FLAG_SLIP)
+
+
+def tx_hole():
+    # the first rx hole makes rx lag by one cycle, the tx hole then brings it back to the same cycle
+    config = eco_config()
+    valid = holed(config, [(0, 2, 0), (0, 1, 512)])
+    return aligned_case("txhole", "rx one cycle behind, then tx slot lost at sample 512", 212, config, valid, model.FLAG_SLIP)
+
+
+def lag1():
+    def pattern(offset):
+        tx = offset % 8 != 7
+        rx = offset >= 1 and (offset - 1) % 8 != 7
+        return tx | rx << 1
+
+    config = eco_config(captures=1)
+    valid = paced(config, pattern, 1300)
+    case = aligned_case("lag1", "two captures, rx one cycle behind tx throughout, tx idle every eighth cycle",
+                        213, config, valid, 0)
+    for capture in model.capture_timing(config, case.valid)[0]:
+        assert set(model.alignments(capture)) == {1}
+    return case
+
+
+def lag3():
+    # alignment 2 for the first half of the frame and 3 after, which the check does not tell apart
+    tx_cycles = [2 * n if n < 512 else 1022 + 3 * (n - 511) for n in range(FRAME)]
+    rx_cycles = [cycle + (2 if n < 512 else 3) for n, cycle in enumerate(tx_cycles)]
+    bits = {}
+    for cycle in tx_cycles:
+        bits[cycle] = bits.get(cycle, 0) | 1
+    for cycle in rx_cycles:
+        bits[cycle] = bits.get(cycle, 0) | 2
+
+    config = eco_config()
+    valid = paced(config, lambda offset: bits.get(offset, 0), rx_cycles[-1] + 1)
+    case = aligned_case("lag3", "rx two cycles behind tx, then three from sample 512", 214, config, valid, 0)
+    capture = model.capture_timing(config, case.valid)[0][0]
+    assert [rx - tx for tx, rx in zip(capture.tx_cycles, capture.rx_cycles)][511:513] == [2, 3]
+    return case
+
+
+def even_odd():
+    config = eco_config(captures=1, timeout=3, offset=41, interval=6001)
+    valid = [1 if cycle % 2 == 0 else 2 for cycle in range(1 << 16)]
+    case = aligned_case("evenodd", "two captures, tx in even cycles, rx in odd cycles, starts of both parities",
+                        215, config, valid, 0, taps=[(61, 0.7 * cmath.exp(0.4j))])
+    assert [start % 2 for start in case.result.start_cycles] == [1, 0]
+    return case
+
+
+def two_slips():
+    config = eco_config()
+    valid = holed(config, [(0, 2, 300), (0, 2, 700)])
+    return aligned_case("twoslips", "rx slots lost at samples 300 and 700, misaligned", 216, config, valid, model.FLAG_MISALIGN)
+
+
+def four_captures():
+    config = eco_config(captures=3)
+    valid = holed(config, [(1, 2, 512)])
+    return aligned_case("capture4", "four captures, rx slot lost at sample 512 of capture 1", 217, config, valid, model.FLAG_SLIP)
+
+
+def stall():
+    config = eco_config(timeout=40)
+    valid = holed(config, [(0, 2, 1)], stall=(0, 600))
+    return aligned_case("stall", "rx slot lost at sample 1, both streams stop at sample 600, timeout 40",
+                        218, config, valid, model.FLAG_TIMEOUT)
+
+
+def quiet():
+    config = eco_config()
+    valid = holed(config, [(0, 2, 1)])
+    silent = [0j] * ((1 << 16) + HISTORY)
+    return aligned_case("quiet", "tx all zero, rx slot lost at sample 1", 219, config, valid, model.FLAG_NO_SIGNAL,
+                        taps=[], tx=silent)
+
+
+def build_eco():
+    return [
+        rx_hole(512, 201, model.FLAG_SLIP, "rx slot lost at sample 512, the DR-4 case"),
+        rx_hole(0, 202, 0),
+        rx_hole(1, 203, model.FLAG_SLIP),
+        rx_hole(1023, 204, model.FLAG_SLIP),
+        late_capture(),
+        tx_hole(),
+        lag1(),
+        lag3(),
+        even_odd(),
+        two_slips(),
+        four_captures(),
+        stall(),
+        quiet(),
+    ]
+
+
+def write_cases(root, cases):
     os.makedirs(root, exist_ok=True)
-    cases = build()
     for case in cases:
         case.write(root)
         print(case.summary())
@@ -325,5 +502,19 @@
         handle.write("".join("%s %s\n" % (case.name, case.description) for case in cases))
 
 
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("root", nargs="?", default=CASES_DIR)
+    parser.add_argument("--eco", metavar="DIR", help="write only the stream alignment cases, into DIR")
+    arguments = parser.parse_args()
+    if arguments.eco:
+        root = os.path.normpath(arguments.eco)
+        write_cases(root, build_eco())
+        with open(os.path.join(root, "README.rst"), "w") as handle:
+            handle.write(ECO_README)
+    else:
+        write_cases(os.path.normpath(arguments.root), build())
+
+
 if __name__ == "__main__":
     main()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 import math
 import random
 import unittest
+from unittest import mock
 
 import ede_model as model
 from ede_model import FRAME
@@ -312,13 +313,15 @@
         signal = white_beats(random.Random(31), 1100)
         echo = delayed(signal, 37)
         config = model.Config(ncyc=1100)
-        expectations = [({6: 1}, 36, 1030), ({6: 2}, 37, 1030), ({6 + 512: 1}, None, 1030), ({6 + 1023: 1}, 37, 1030)]
-        for gaps, delay, last in expectations:
+        # rx gaps after sample 0 change the stream alignment, so they give SLIP
+        expectations = [({6: 1}, 36, 1030, 0), ({6: 2}, 37, 1030, 0), ({6 + 512: 1}, None, 1030, model.FLAG_SLIP),
+                        ({6 + 1023: 1}, 37, 1030, model.FLAG_SLIP)]
+        for gaps, delay, last, flags in expectations:
             valid = valid_with_gaps(1100, gaps)
             tx = [signal[c] for c in range(1100) if valid[c] & 1]
             rx = [echo[c] for c in range(1100) if valid[c] & 2]
             result = model.estimate(config, tx, rx, valid)
-            self.assertEqual(result.flags, 0, gaps)
+            self.assertEqual(result.flags, flags, gaps)
             self.assertEqual(result.last_cycles, [last], gaps)
             if delay is not None:
                 self.assertEqual(result.fields["delay"], delay, gaps)
@@ -372,5 +375,139 @@
             self.assertEqual(model.estimate(single, beats, delayed(beats, 25), valid).fields["delay"], 25)
 
 
+def by_cycle(valid, seed, delay=37):
+    signal = white_beats(random.Random(seed), len(valid))
+    echo = delayed(signal, delay)
+    tx = [signal[c] for c in range(len(valid)) if valid[c] & 1]
+    rx = [echo[c] for c in range(len(valid)) if valid[c] & 2]
+    return tx, rx
+
+
+def from_cycles(tx_cycles, rx_cycles, ncyc):
+    valid = [0] * ncyc
+    for cycle in tx_cycles:
+        valid[cycle] |= 1
+    for cycle in rx_cycles:
+        valid[cycle] |= 2
+    return valid
+
+
+class StreamAlignment(unittest.TestCase):
+    def estimate(self, valid, captures=0, timeout=0, seed=41):
+        config = model.Config(captures=captures, timeout=timeout, ncyc=len(valid))
+        tx, rx = by_cycle(valid, seed)
+        return model.estimate(config, tx, rx, valid)
+
+    def one_capture(self, tx_cycles, rx_cycles):
+        valid = from_cycles(tx_cycles, rx_cycles, rx_cycles[-1] + 8)
+        captures, flags = model.capture_timing(model.Config(ncyc=len(valid)), valid)
+        self.assertEqual(flags, 0)
+        return captures[0]
+
+    def test_alignment_counts_cycles_up_to_two(self):
+        tx_cycles = [6 + 4 * n for n in range(FRAME)]
+        for lag, expected in ((0, 0), (1, 1), (2, 2), (3, 2)):
+            capture = self.one_capture(tx_cycles, [cycle + lag for cycle in tx_cycles])
+            self.assertEqual(set(model.alignments(capture)), {expected}, lag)
+
+    def test_result_bit(self):
+        word = model.pack_result(delay=5, flags=model.FLAG_SLIP)
+        self.assertEqual(word, 1 << 60 | 5)
+        self.assertEqual((word >> 32) >> 28 & 1, 1)
+        self.assertEqual(model.unpack_result(word)["flags"], model.FLAG_SLIP)
+
+    def test_lost_rx_slot_gives_slip(self):
+        for sample in (1, 512, 1023):
+            result = self.estimate(valid_with_gaps(1100, {6 + sample: 1}))
+            self.assertEqual(result.flags, model.FLAG_SLIP, sample)
+            self.assertEqual(result.word >> 56, model.FLAG_SLIP, sample)
+
+    def test_slip_keeps_other_fields(self):
+        valid = valid_with_gaps(1100, {6 + 512: 1})
+        result = self.estimate(valid)
+        with mock.patch.object(model, "slipped", return_value=False):
+            plain = self.estimate(valid)
+        self.assertEqual(plain.flags, 0)
+        self.assertEqual(result.word, plain.word | 1 << 60)
+        self.assertEqual(result.rx_frame, plain.rx_frame)
+
+    def test_lost_tx_slot_while_rx_lags(self):
+        valid = valid_with_gaps(1100, {6: 1, 6 + 512: 2})
+        self.assertEqual(self.estimate(valid).flags, model.FLAG_SLIP)
+
+    def test_rx_lag_alone(self):
+        valid = valid_with_gaps(1100, {6: 1})
+        self.assertEqual(self.estimate(valid).flags, 0)
+
+    def test_lost_rx_sample_zero_of_later_capture(self):
+        config = model.Config(captures=2, ncyc=9400)
+        starts = [capture.first for capture in model.capture_timing(config)[0]]
+        for number in (1, 2):
+            result = self.estimate(valid_with_gaps(9400, {starts[number]: 1}), captures=2)
+            self.assertEqual(result.flags, model.FLAG_SLIP, number)
+
+    def test_one_capture_lost_rx_sample_zero(self):
+        # a lost rx sample 0 and an rx stream one cycle behind take the same cycles
+        lost = valid_with_gaps(1100, {6: 1})
+        behind = [1] * 7 + [3] * 1093
+        captures = [model.capture_timing(model.Config(ncyc=1100), valid)[0][0] for valid in (lost, behind)]
+        self.assertEqual(captures[0].rx_cycles, captures[1].rx_cycles)
+        self.assertEqual(self.estimate(lost).flags, 0)
+
+    def test_reference_from_capture_zero(self):
+        # rx one cycle behind in capture 0 only, so capture 1 at alignment 0 slips
+        config = model.Config(captures=1, ncyc=5300)
+        first = model.capture_timing(config)[0][0].first
+        self.assertEqual(self.estimate(valid_with_gaps(5300, {first: 1}), captures=1).flags, model.FLAG_SLIP)
+
+    def test_constant_alignment(self):
+        tx_cycles = [6 + n + n // 7 for n in range(FRAME)]
+        valid = from_cycles(tx_cycles, [cycle + 1 for cycle in tx_cycles], 1200)
+        self.assertEqual(self.estimate(valid).flags, 0)
+
+        ncyc = 4 * 6300
+        even_odd = [1 if cycle % 2 == 0 else 2 for cycle in range(ncyc)]
+        config = model.Config(start_time=0x100, interval=2051, captures=3, timeout=3, ts0=0x100, ncyc=ncyc)
+        tx, rx = by_cycle(even_odd, 42)
+        result = model.estimate(config, tx, rx, even_odd)
+        self.assertEqual(result.flags, 0)
+        self.assertEqual(len({start % 2 for start in result.start_cycles}), 2)
+
+    def test_two_and_more_cycles_alike(self):
+        tx_cycles = [6 + 4 * n for n in range(FRAME)]
+        for lags, flags in (((2, 3), 0), ((3, 2), 0), ((1, 2), model.FLAG_SLIP), ((2, 1), model.FLAG_SLIP)):
+            rx_cycles = [cycle + lags[n >= 512] for n, cycle in enumerate(tx_cycles)]
+            valid = from_cycles(tx_cycles, rx_cycles, rx_cycles[-1] + 8)
+            self.assertEqual(self.estimate(valid).flags, flags, lags)
+
+    def test_samples_outside_the_frames(self):
+        # rx before tx sample 0 and after rx sample 1023 is discarded, so its gaps do not count
+        valid = [3] * 6 + [2, 0, 2, 2, 0, 2] + [3] * 1024 + [2, 0, 2, 2] + [0] * 20
+        result = self.estimate(valid)
+        self.assertEqual((result.flags, result.last_cycles), (0, [12 + 1023]))
+        self.assertEqual(self.estimate(valid_with_gaps(1100, {6 + 1024: 1})).flags, 0)
+
+    def test_last_sample_of_last_capture(self):
+        config = model.Config(captures=1, ncyc=5300)
+        last = model.capture_timing(config)[0][1].last
+        self.assertEqual(self.estimate(valid_with_gaps(5300, {last: 1}), captures=1).flags, model.FLAG_SLIP)
+
+    def test_no_slip_beside_error_flags(self):
+        result = self.estimate(valid_with_gaps(1100, {300: 1, 700: 1}))
+        self.assertEqual(result.word, model.FLAG_MISALIGN << 56)
+
+        valid = valid_with_gaps(1100, {7: 1})
+        valid[600:] = [0] * 500
+        result = self.estimate(valid, timeout=40)
+        self.assertEqual(result.word, model.FLAG_TIMEOUT << 56)
+
+        valid = valid_with_gaps(1100, {7: 1})
+        zeros = [0] * 1100
+        config = model.Config(ncyc=1100)
+        _, rx = by_cycle(valid, 43)
+        result = model.estimate(config, zeros, rx, valid)
+        self.assertEqual(result.word, model.FLAG_NO_SIGNAL << 56)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/rtl/capture.sv b/rtl/capture.sv
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -14,11 +14,13 @@
   input  logic                  tx_valid,
   input  logic [31:0]           rx_sample,
   input  logic                  rx_valid,
+  input  logic                  estimating,
   output logic                  busy,
   output logic                  last_sample,
   output logic                  done,
   output logic                  err_misalign,
   output logic                  err_timeout,
+  output logic                  slip,
   output logic [1:0][3:0]       wr_en,
   output logic [1:0][3:0][7:0]  wr_addr,
   output logic [1:0][3:0][31:0] wr_sample
@@ -57,6 +59,10 @@
   logic              tx_expired;
   logic              rx_expired;
   logic              failed;
+  logic              tx_took;
+  logic [1:0]        alignment;
+  logic [1:0]        reference;
+  logic              have_reference;
 
   // timestamp port register
   always_ff @(posedge clk) begin
@@ -157,6 +163,33 @@
     end
   end
 
+  // stream alignment
+  // The alignment of a receive sample is the number of cycles since its
+  // transmit sample was taken, coded 00, 01 and 11 for 0, 1, and 2 or more.
+  // The first receive sample of the estimate sets the reference, and a later
+  // one with another alignment sets slip until the core is idle again.
+  always_ff @(posedge clk) begin
+    tx_took <= tx_take;
+  end
+
+  assign alignment = {tx_ahead & ~tx_took, tx_ahead};
+
+  always_ff @(posedge clk) begin
+    if (!estimating) begin
+      have_reference <= 1'b0;
+      slip <= 1'b0;
+    end else if (rx_take) begin
+      have_reference <= 1'b1;
+      slip <= slip | (have_reference & (alignment != reference));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rx_take && !have_reference) begin
+      reference <= alignment;
+    end
+  end
+
   // frame write requests, one bank a frame
   always_ff @(posedge clk) begin
     if (rst || abort) begin
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -21,6 +21,7 @@
   input  logic        capture_done,
   input  logic        capture_misalign,
   input  logic        capture_timed_out,
+  input  logic        capture_slip,
 
   output logic        fft_start,
   output logic        fft_inverse,
@@ -141,6 +142,7 @@
       finish_data[24:16] = fraction;
       finish_data[47:32] = phase;
       finish_data[53:48] = exponent;
+      finish_data[60]    = capture_slip;
     end
   end
 
diff -ruN a/rtl/valongo_ede.sv b/rtl/valongo_ede.sv
--- a/rtl/valongo_ede.sv
+++ b/rtl/valongo_ede.sv
@@ -127,6 +127,7 @@
   logic        capture_done;
   logic        capture_misalign;
   logic        capture_timed_out;
+  logic        capture_slip;
   logic        fft_start;
   logic        fft_inverse;
   logic        fft_busy;
@@ -173,6 +174,7 @@
     .capture_done        (capture_done),
     .capture_misalign    (capture_misalign),
     .capture_timed_out   (capture_timed_out),
+    .capture_slip        (capture_slip),
     .fft_start           (fft_start),
     .fft_inverse         (fft_inverse),
     .fft_done            (fft_done),
@@ -265,11 +267,13 @@
     .tx_valid     (tx_valid),
     .rx_sample    (rx_sample),
     .rx_valid     (rx_valid),
+    .estimating   (core_busy),
     .busy         (capture_busy),
     .last_sample  (capture_last_sample),
     .done         (capture_done),
     .err_misalign (capture_misalign),
     .err_timeout  (capture_timed_out),
+    .slip         (capture_slip),
     .wr_en        (capture_wr_en),
     .wr_addr      (capture_wr_addr),
     .wr_sample    (capture_wr_sample)
diff -ruN a/tb/valongo_ede_tb.sv b/tb/valongo_ede_tb.sv
--- a/tb/valongo_ede_tb.sv
+++ b/tb/valongo_ede_tb.sv
@@ -144,6 +144,7 @@
   logic [31:0] case_valid_mode;
   logic [31:0] case_expect_kind;
   bit case_loaded;
+  string case_root;
 
   // stream driver
   bit stream_armed;
@@ -625,7 +626,7 @@
   task automatic load_case(input string name);
     string folder;
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
     for (int i = 0; i < 8; i++)
       config_words[i] = 'x;
     for (int i = 0; i < MAX_BEATS; i++) begin
@@ -1628,6 +1629,201 @@
     run_case(SPARE_CASE, 0, 64, estimate_cycles);
   endtask
 
+  // slipped estimates against abort, resets and starts
+  task automatic slip_abort();
+    load_case("rx1");
+    if (!case_loaded)
+      return;
+    program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
+    abort_once(700, "after a slip, mid-capture");
+    abort_once(2500, "after a slip, mid-transform");
+  endtask
+
+  task automatic slip_cfg_reset();
+    int results_before;
+    load_case("rx1");
+    if (!case_loaded)
+      return;
+    program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
+    results_before = results_seen;
+    start_estimate(IRQ_EN);
+    wait_until(cycle_zero + 2500);
+    reset_pulse(0, 1);
+    ticks(40);
+    if (results_seen != results_before + 1)
+      fail($sformatf("configuration reset after a slip: %0d est_valid pulses", results_seen - results_before));
+    else if (result_data !== FLAG_ABORT)
+      fail($sformatf("configuration reset after a slip: est_data %016h", result_data));
+    expect_register(RESULT_LO, 32'h0, 32'hffff_ffff, "RESULT_LO after a configuration reset");
+    expect_register(RESULT_HI, 32'h0, 32'hffff_ffff, "RESULT_HI after a configuration reset");
+    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after a configuration reset");
+  endtask
+
+  task automatic slip_core_reset(input int unsigned reset_offset, input string next_case);
+    int unsigned estimate_cycles;
+    int results_before;
+    load_case("rx512");
+    if (!case_loaded)
+      return;
+    program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
+    results_before = results_seen;
+    start_estimate(IRQ_EN);
+    wait_until(cycle_zero + reset_offset);
+    reset_pulse(1, 0);
+    recover();
+    if (results_seen != results_before)
+      fail($sformatf("est_valid after a core reset %0d cycles into a slipped estimate", reset_offset));
+    expect_register(IRQ_STATUS, LOST, 32'h3, "IRQ_STATUS after a core reset cut a slipped estimate");
+    expect_register(STATUS, 32'h0, 32'h3, "STATUS after a core reset cut a slipped estimate");
+    write_register(IRQ_STATUS, LOST);
+    wait_irq(1'b0, 8, "after clearing LOST");
+    run_case(next_case, 0, 64, estimate_cycles);
+  endtask
+
+  task automatic drop_start(input string what);
+    write_register(CTRL, START | IRQ_EN);
+    wait_irq(1'b1, 16, {"after a START ", what});
+    expect_register(IRQ_STATUS, LOST, 32'h3, {"IRQ_STATUS after a START ", what});
+    expect_register(STATUS, BUSY, 32'h3, {"STATUS after a START ", what});
+    write_register(IRQ_STATUS, LOST);
+    wait_irq(1'b0, 8, "after clearing LOST");
+  endtask
+
+  task automatic slip_dropped_start();
+    int results_before;
+    bit arrived;
+    logic [63:0] expected;
+    load_case("rx512");
+    if (!case_loaded)
+      return;
+    expected = {expect_words[0], expect_words[1]};
+    program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
+    results_before = results_seen;
+    start_estimate(IRQ_EN);
+    wait_until(cycle_zero + 300);
+    drop_start("before the slip");
+    wait_until(cycle_zero + 800);
+    drop_start("after the slip");
+    wait_until(cycle_zero + 2000);
+    drop_start("in the transform");
+    wait_result(results_before, RESULT_LIMIT, arrived);
+    if (!arrived) begin
+      fail("dropped starts: no est_valid");
+      return;
+    end
+    if (result_data[63:32] !== expected[63:32])
+      mismatch("est_data[63:32]", 0, result_data[63:32], expected[63:32]);
+    if (result_data[31:0] !== expected[31:0])
+      mismatch("est_data[31:0]", 0, result_data[31:0], expected[31:0]);
+    acknowledge_result(expected);
+    if (results_seen != results_before + 1)
+      fail($sformatf("dropped starts: %0d est_valid pulses", results_seen - results_before));
+  endtask
+
+  // the second START is moved a cfg_clk cycle at a time past the first est_valid, and
+  // the first one taken must start an estimate that is judged on its own samples
+  task automatic slip_back_to_back();
+    int unsigned estimate_cycles;
+    int unsigned latency;
+    int unsigned write_cycles;
+    int unsigned first_zero;
+    int results_before;
+    bit arrived;
+    bit taken;
+    int dropped;
+    logic [31:0] status;
+    logic [63:0] first_expected;
+    logic [63:0] second_expected;
+    run_case("rx1", 0, 0, estimate_cycles);
+    latency = result_cycle - cycle_zero;
+    write_cycles = write_accept_cycle - write_present_cycle;
+    taken = 0;
+    dropped = 0;
+    for (int step = -4; step <= 8 && !taken; step += 2) begin
+      load_case("rx1");
+      first_expected = {expect_words[0], expect_words[1]};
+      program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
+      results_before = results_seen;
+      start_estimate(IRQ_EN);
+      first_zero = cycle_zero;
+
+      // the next case's samples and registers, once the capture is over
+      wait_until(first_zero + 1200);
+      load_case("rx0");
+      second_expected = {expect_words[0], expect_words[1]};
+      program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
+      case_name = "rx1";
+
+      wait_until(first_zero + latency + step - write_cycles);
+      start_estimate(IRQ_EN);
+      wait_result(results_before, 64, arrived);
+      if (!arrived || result_cycle - first_zero != latency) begin
+        fail($sformatf("back to back: first result not in cycle %0d", latency));
+        return;
+      end
+      if (result_data[63:32] !== first_expected[63:32])
+        mismatch("est_data[63:32]", 0, result_data[63:32], first_expected[63:32]);
+      if (result_data[31:0] !== first_expected[31:0])
+        mismatch("est_data[31:0]", 0, result_data[31:0], first_expected[31:0]);
+      read_register(IRQ_STATUS, status);
+      check_result_registers(first_expected);
+      if (status[1]) begin
+        $display("case rx0: START in cycle %0d from the est_valid of rx1 dropped", $signed(write_accept_cycle - result_cycle));
+        dropped++;
+        write_register(IRQ_STATUS, DONE | LOST);
+        wait_irq(1'b0, 8, "after clearing DONE and LOST");
+        continue;
+      end
+
+      taken = 1;
+      case_name = "rx0";
+      $display("case rx0: START in cycle %0d from the est_valid of rx1 taken", write_accept_cycle - result_cycle);
+      if (write_accept_cycle <= result_cycle || dropped == 0)
+        fail("back to back: START taken while the estimate was pending");
+      expect_register(STATUS, BUSY, 32'h3, "STATUS after the second START");
+      write_register(IRQ_STATUS, DONE);
+      results_before = results_seen;
+      wait_result(results_before, RESULT_LIMIT, arrived);
+      if (!arrived) begin
+        fail("back to back: no second est_valid");
+        return;
+      end
+      if (result_data[63:32] !== second_expected[63:32])
+        mismatch("est_data[63:32]", 0, result_data[63:32], second_expected[63:32]);
+      if (result_data[31:0] !== second_expected[31:0])
+        mismatch("est_data[31:0]", 0, result_data[31:0], second_expected[31:0]);
+      acknowledge_result(second_expected);
+    end
+    if (!taken)
+      fail("back to back: no START taken after the first est_valid");
+  endtask
+
+  task automatic slip_test();
+    int unsigned estimate_cycles;
+    case_root = "eco/cases/";
+    run_case("rx512", 0, FRAME, estimate_cycles);
+    run_case("rx0", 0, 64, estimate_cycles);
+    run_case("rx1", 0, 64, estimate_cycles);
+    run_case("lag1", 0, 64, estimate_cycles);
+    run_case("rx1023", 0, 64, estimate_cycles);
+    run_case("evenodd", 0, 64, estimate_cycles);
+    run_case("capture2", 0, 64, estimate_cycles);
+    run_case("lag3", 0, 64, estimate_cycles);
+    run_case("txhole", 0, 64, estimate_cycles);
+    run_case("twoslips", 0, 0, estimate_cycles);
+    run_case("capture4", 0, 64, estimate_cycles);
+    run_case("stall", 0, 0, estimate_cycles);
+    run_case("quiet", 0, 0, estimate_cycles);
+    slip_abort();
+    run_case("rx0", 0, 64, estimate_cycles);
+    slip_cfg_reset();
+    run_case("lag1", 0, 64, estimate_cycles);
+    slip_core_reset(800, "rx0");
+    slip_core_reset(1500, "lag1");
+    slip_dropped_start();
+    slip_back_to_back();
+  endtask
+
   initial begin
     // a random start fills the bench's variables too, so each is set here
     if (!$value$plusargs("test=%s", test_name))
@@ -1654,6 +1850,7 @@
     errors = 0;
     printed = 0;
     case_name = "";
+    case_root = "tests/cases/";
     case_loaded = 0;
     stream_armed = 0;
     stream_on = 0;
@@ -1754,6 +1951,7 @@
       "cfg_reset": cfg_reset_test();
       "reset_sweep": reset_sweep_test();
       "random_start": random_start_test();
+      "slip": slip_test();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
