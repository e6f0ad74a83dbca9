# ============================================================================
# test_cfr_model.py - unit tests of the reference model
# ============================================================================

import math
import os
import random
import re
import shutil
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model as model
import gen_cases


def window_with(peaks, level=40):
    samples = [(level, 0)] * model.WINDOW
    for position, value in peaks.items():
        samples[position] = value
    return samples


def identity_kernel():
    return [(16384, 0)] + [(0, 0)] * (model.KERNEL_SIZE - 1)


def float_solution(result):
    """Solve G d = r in floating point from the Gram entries of a pursuit."""
    count = result["count"]
    matrix = np.zeros((count, count), complex)
    for k, j, rq_i, rq_q in result["gram"]:
        if j == k:
            matrix[k][k] = rq_i / 16384
        else:
            matrix[k][j] = complex(rq_i, -rq_q) / 16384
            matrix[j][k] = complex(rq_i, rq_q) / 16384
    residual = np.zeros(count, complex)
    for j, r_i, r_q in result["residuals"]:
        residual[j] = complex(r_i, r_q)
    return np.linalg.solve(matrix, residual)


def solution_error(result, exact):
    fixed = np.array([complex(*d) for d in result["d"]])
    return np.max(np.abs(fixed - exact)), np.max(np.abs(exact))


def within_tolerance(error, scale):
    return error <= 0.02 * scale + 16


class Stream:
    """Small stimulus builder for stream-level tests."""

    def __init__(self):
        self.stimulus = gen_cases.Stimulus()
        self.stimulus.start()

    def configure(self, threshold=7000, budget=8, kernel=None, taps=None):
        gen_cases.configure(self.stimulus, threshold, budget,
                            kernel or gen_cases.STANDARD_KERNEL,
                            taps or gen_cases.STANDARD_TAPS)

    def run(self, padding=3):
        self.stimulus.stream(gen_cases.flat(padding * model.WINDOW, 20))
        self.stimulus.finish(idle=500)
        return model.run_stream(self.stimulus.cycles)


def drained(windows, epoch=0):
    return {w["number"]: w for w in windows if w["epoch"] == epoch and w["drain_start"] is not None}


# ============================================================================
# Number formats
# ============================================================================

class RoundingTest(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), -1)
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -2)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -2)
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(7, 2), 2)
        self.assertEqual(model.rnd(-7, 2), -2)

    def test_against_formula(self):
        for k in (1, 2, 8, 13, 14, 15, 16, 17):
            for v in list(range(-300, 301)) + [(2 * n + 1) << (k - 1) for n in range(-5, 5)]:
                exact = math.copysign(math.floor((abs(v) + 2 ** (k - 1)) / 2 ** k), v)
                self.assertEqual(model.rnd(v, k), int(exact), (v, k))

    def test_shift_of_zero_is_refused(self):
        with self.assertRaises(ValueError):
            model.rnd(5, 0)

    def test_saturation(self):
        self.assertEqual(model.sat(131072, 18), 131071)
        self.assertEqual(model.sat(-131073, 18), -131072)
        self.assertEqual(model.sat(-131072, 18), -131072)
        self.assertEqual(model.sat16(40000), 32767)
        self.assertEqual(model.sat16(-40000), -32768)
        self.assertEqual(model.csat((200000, -200000), 18), (131071, -131072))

    def test_complex_product_rounded_once(self):
        a = (3, 5)
        b = (7, -2)
        self.assertEqual(model.cmul(a, b), (3 * 7 + 5 * 2, 3 * -2 + 5 * 7))
        self.assertEqual(model.crnd(model.cmul((1, 1), (1, 1)), 1), (0, 1))

    def test_stream_words(self):
        self.assertEqual(model.word_sample(model.sample_word((-1, 32767))), (-1, 32767))
        self.assertEqual(model.word_pulse(model.pulse_word((-8192, 8191))), (-8192, 8191))
        self.assertEqual(model.word_kernel(model.kernel_word((-32768, 5))), (-32768, 5))


# ============================================================================
# Inverse square root
# ============================================================================

class RsqrtTest(unittest.TestCase):

    def test_table(self):
        self.assertEqual(len(model.RSQRT_TABLE), 48)
        for i in range(16, 64):
            expected = math.floor(2 ** 15 * math.sqrt(64 / (i + 0.5)) + 0.5)
            self.assertEqual(model.RSQRT_TABLE[i - 16], expected)

    def test_against_floating_point(self):
        rng = random.Random(3)
        values = list(range(1, 20000)) + [rng.randrange(1, 1 << 32) for _ in range(100000)]
        values += [(1 << n) + delta for n in range(1, 32) for delta in (-1, 0, 1)]
        values += [(1 << 32) - 1]
        worst = 0.0
        worst_value = None
        for v in values:
            y, e = model.rsqrt(v)
            self.assertEqual(e % 2, 0)
            self.assertTrue(0 <= e <= 30)
            self.assertTrue(0 < y < 1 << 17)
            error = abs(y * 2.0 ** (e / 2 - 31) * math.sqrt(v) - 1)
            if error > worst:
                worst, worst_value = error, v
        print("\nrsqrt worst relative error %.3e (2^%.2f) at v = %d"
              % (worst, math.log2(worst), worst_value))
        self.assertLess(worst, 2 ** -11)

    def test_range(self):
        with self.assertRaises(ValueError):
            model.rsqrt(0)
        with self.assertRaises(ValueError):
            model.rsqrt(1 << 32)


# ============================================================================
# Candidates
# ============================================================================

class CandidateTest(unittest.TestCase):

    def test_local_maximum_rules(self):
        samples = window_with({0: (9000, 0), 10: (9000, 0), 11: (9000, 0),
                               20: (0, 9000), 21: (8000, 0), 255: (0, -9000)})
        found, kept = model.find_candidates(samples, 8000)
        # a plateau gives its right-hand end, the window edges count as zero
        self.assertEqual([p for p, _ in kept], [0, 11, 20, 255])
        self.assertEqual(found, 4)

    def test_threshold_is_strict(self):
        samples = window_with({50: (8000, 0), 150: (8000, 1)})
        found, kept = model.find_candidates(samples, 8000)
        self.assertEqual([p for p, _ in kept], [150])

    def test_never_adjacent(self):
        rng = np.random.default_rng(4)
        for _ in range(50):
            samples = gen_cases.noise(rng, model.WINDOW, 8000)
            _, kept = model.find_candidates(samples, 0)
            positions = [p for p, _ in kept]
            self.assertTrue(all(b - a >= 2 for a, b in zip(positions, positions[1:])))

    def test_kept_set_is_top_24(self):
        rng = np.random.default_rng(5)
        for _ in range(100):
            samples = gen_cases.noise(rng, model.WINDOW, 5000)
            # coarse levels make equal magnitudes common
            samples = [(int(i) // 2000 * 2000, 0) for i, _ in samples]
            found, kept = model.find_candidates(samples, 1000)
            magnitudes = [model.squared_magnitude(x) for x in samples]
            every = [n for n in range(model.WINDOW) if model.is_candidate(magnitudes, n, 1000)]
            best = sorted(every, key=lambda n: (-magnitudes[n], n))[:24]
            self.assertEqual(found, len(every))
            self.assertEqual([p for p, _ in kept], sorted(best))

    def test_strict_replacement(self):
        kept = [(2 * n, 100 + n) for n in range(24)]
        model.keep_candidate(kept, 60, 100)
        self.assertNotIn((60, 100), kept)
        model.keep_candidate(kept, 62, 101)
        self.assertIn((62, 101), kept)
        self.assertNotIn((0, 100), kept)

    def test_equal_smallest_highest_position_replaced(self):
        kept = [(2 * n, 500) for n in range(22)] + [(50, 100), (54, 100)]
        model.keep_candidate(kept, 60, 200)
        self.assertIn((50, 100), kept)
        self.assertNotIn((54, 100), kept)
        self.assertEqual(kept[23], (60, 200))

    def test_largest_last_is_kept(self):
        peaks = {position: (7000 + 10 * position, 0) for position in range(2, 240, 6)}
        peaks[250] = (30000, 0)
        found, kept = model.find_candidates(window_with(peaks), 6000)
        self.assertEqual(found, len(peaks))
        self.assertIn(250, [p for p, _ in kept])
        self.assertEqual(len(kept), 24)


# ============================================================================
# Pursuit
# ============================================================================

class ExcessTest(unittest.TestCase):

    def test_zero_threshold_doubles(self):
        for x in [(1, 0), (-32768, 32767), (1234, -4321), (0, -5)]:
            self.assertEqual(model.excess_correlation(x, 0), (2 * x[0], 2 * x[1]))

    def test_against_floating_point(self):
        rng = random.Random(6)
        for _ in range(5000):
            x = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
            magnitude = math.hypot(*x)
            threshold = rng.randrange(0, int(magnitude)) if magnitude >= 1 else 0
            if model.squared_magnitude(x) <= threshold * threshold:
                continue
            c = model.excess_correlation(x, threshold)
            scale = 2 * (1 - threshold / magnitude)
            for part in range(2):
                # ratio error is below 2^-11 of the ratio, times 2|x| at most
                self.assertLessEqual(abs(c[part] - x[part] * scale),
                                     2 * abs(x[part]) * 2 ** -11 + 2)

    def test_far_below_threshold_still_nonzero(self):
        c = model.excess_correlation((12600, 0), 10000)
        self.assertGreater(c[0], 4000)
        self.assertLess(c[0], 10000)


class PursuitTest(unittest.TestCase):

    def test_pick_tie_lower_position(self):
        entries = [(60, 15000, 8000), (120, -8000, 15000), (200, 100, 0)]
        result = model.pursue(entries, 1, identity_kernel())
        self.assertEqual(result["picks"], [(60, 15000, 8000)])
        result = model.pursue(list(reversed(entries)), 1, identity_kernel())
        self.assertEqual(result["picks"], [(60, 15000, 8000)])

    def test_stop_on_budget(self):
        entries = [(10 * n, 1000 + n, 0) for n in range(1, 12)]
        for budget in range(1, 9):
            self.assertEqual(model.pursue(entries, budget, identity_kernel())["count"], budget)

    def test_stop_when_none_pending(self):
        entries = [(10, 500, 0), (30, 0, 700)]
        self.assertEqual(model.pursue(entries, 8, identity_kernel())["count"], 2)

    def test_stop_on_zero_correlation(self):
        entries = [(10, 500, 0), (30, 0, 0), (50, 0, 0)]
        result = model.pursue(entries, 8, identity_kernel())
        self.assertEqual(result["count"], 1)
        self.assertEqual(model.pursue([(5, 0, 0)], 8, identity_kernel())["count"], 0)

    def test_update_and_gram(self):
        kernel = identity_kernel()
        kernel[3] = (4000, 3000)
        entries = [(10, 20000, 0), (13, 10000, 0), (7, 8000, 0)]

        # after pick 0, entry 13 sees R[3] and entry 7 sees conj(R[3])
        first = model.pursue(entries, 1, kernel)
        self.assertEqual(first["correlations"][0], (0, 0))
        self.assertEqual(first["correlations"][1],
                         (10000 - model.rnd(20000 * 4000, 14), -model.rnd(20000 * 3000, 14)))
        self.assertEqual(first["correlations"][2],
                         (8000 - model.rnd(20000 * 4000, 14), model.rnd(20000 * 3000, 14)))

        result = model.pursue(entries, 3, kernel)
        gram = {(k, j): (i, q) for k, j, i, q in result["gram"]}
        self.assertEqual(len(gram), 6)
        positions = [pick[0] for pick in result["picks"]]
        for k in range(3):
            for j in range(k + 1):
                expected = model.kernel_value(kernel, positions[j] - positions[k])
                self.assertEqual(gram[(k, j)], expected)
        self.assertEqual([r[0] for r in result["residuals"]], [0, 1, 2])

        # the solver stores the conjugate below the diagonal
        matrix = model.gram_matrix(3, result["gram"])
        self.assertEqual(matrix[0][0], (16384 << 2, 0))
        self.assertEqual(matrix[1][0], model.cscale(model.conj(gram[(1, 0)]), 4))

    def test_winner_correlation_cleared(self):
        rng = np.random.default_rng(7)
        samples = gen_cases.quantize(gen_cases.multicarrier(rng, 256, [(0.0, 0.5)], 6000), 16, 1)
        result = model.process_window(samples, 7000, 8, gen_cases.STANDARD_KERNEL,
                                      gen_cases.STANDARD_TAPS)
        self.assertEqual(len(result["entries"]), 24)
        positions = [entry[0] for entry in result["entries"]]
        for budget in range(1, 9):
            pursuit = model.pursue(result["entries"], budget, gen_cases.STANDARD_KERNEL)
            last = positions.index(pursuit["picks"][-1][0])
            self.assertEqual(pursuit["correlations"][last], (0, 0))


# ============================================================================
# Least-squares re-fit
# ============================================================================

class SolverTest(unittest.TestCase):

    def test_against_floating_point(self):
        rng = np.random.default_rng(8)
        worst = 0.0
        tested = 0
        for _ in range(150):
            samples = gen_cases.quantize(
                gen_cases.multicarrier(rng, 256, [(0.0, float(rng.uniform(0.2, 0.9)))], 6000),
                16, 1)
            result = model.process_window(samples, 7000, 8, gen_cases.STANDARD_KERNEL,
                                          gen_cases.STANDARD_TAPS)
            if result["count"] < 2 or any(result["excluded"]):
                continue
            error, scale = solution_error(result, float_solution(result))
            worst = max(worst, error / max(scale, 1))
            self.assertTrue(within_tolerance(error, scale), (error, scale))
            tested += 1
        print("\nleast squares: %d windows, worst error %.4f of the largest d" % (tested, worst))
        self.assertGreater(tested, 100)

    def test_wrong_solution_is_caught(self):
        rng = np.random.default_rng(9)
        samples = gen_cases.quantize(gen_cases.multicarrier(rng, 256, [(0.0, 0.5)], 6000), 16, 1)
        result = model.process_window(samples, 7000, 8, gen_cases.STANDARD_KERNEL,
                                      gen_cases.STANDARD_TAPS)
        exact = float_solution(result)
        error, scale = solution_error(result, exact)
        self.assertTrue(within_tolerance(error, scale))

        # one amplitude off by a tenth must fail the comparison
        bad = dict(result)
        bad["d"] = list(result["d"])
        bad["d"][3] = (result["d"][3][0] + int(0.1 * scale) + 20, result["d"][3][1])
        error, scale = solution_error(bad, exact)
        self.assertFalse(within_tolerance(error, scale))

    def test_single_pick_identity(self):
        result = model.solve([(40, 1000, -2000)], [(0, 0, 16384, 0)], [(0, 0, 0)])
        self.assertEqual(result["amplitudes"], [(1000, -2000)])
        self.assertEqual(result["excluded"], [False])
        # the inverse root of a unit pivot carries the rsqrt error
        y, e = model.rsqrt(1 << 16)
        self.assertEqual(result["inv"], [model.rnd(y << (e // 2), 8)])
        self.assertAlmostEqual(result["inv"][0] / 32768, 1.0, delta=2 ** -11)

    def test_degenerate_kernel_excludes(self):
        kernel = identity_kernel()
        kernel[2] = (0, 16384)
        samples = window_with({60: (15000, 0), 62: (15000, 0), 200: (9000, 9000)})
        result = model.process_window(samples, 6000, 8, kernel, gen_cases.STANDARD_TAPS)
        self.assertEqual(result["count"], 3)
        self.assertEqual(result["excluded"], [False, True, False])
        self.assertEqual(result["d"][1], (0, 0))
        self.assertEqual(result["amplitudes"][1], result["picks"][1][1:])

    def test_pivot_floor(self):
        # |R[2]|^2 just above 15/16 puts the second pivot under 4096
        for value, excluded in ((16000, True), (15700, False)):
            kernel = identity_kernel()
            kernel[2] = (value, 0)
            samples = window_with({40: (16000, 0), 42: (-15800, 200)})
            result = model.process_window(samples, 6000, 8, kernel, gen_cases.STANDARD_TAPS)
            self.assertEqual(result["count"], 2)
            self.assertEqual(result["excluded"][1], excluded, result["pivots"])
            self.assertEqual(result["pivots"][1] < model.PIVOT_FLOOR, excluded)

    def test_excluded_row_left_out_of_later_rows(self):
        kernel = gen_cases.smooth_kernel(0.9925)
        samples = window_with({100: (0, 14000), 102: (0, -14000), 104: (0, 13900),
                               106: (200, -13800)})
        result = model.process_window(samples, 6000, 8, kernel, gen_cases.STANDARD_TAPS)
        for k, is_excluded in enumerate(result["excluded"]):
            if is_excluded:
                self.assertEqual(result["inv"][k], 0)
                self.assertTrue(all(v == (0, 0) for v in result["L"][k]))
                for row in result["L"][k + 1:]:
                    self.assertEqual(row[k], (0, 0))
        self.assertTrue(any(result["excluded"]))


# ============================================================================
# Correction
# ============================================================================

class CorrectionTest(unittest.TestCase):

    def test_pulse_cut_at_edges(self):
        taps = [(t + 1, -t) for t in range(model.TAPS)]
        samples = [(0, 0)] * model.WINDOW
        amplitude = (1 << 16, 0)
        for position in (0, 1, 254, 255):
            out = model.correct(samples, [position], [amplitude], taps)
            for n in range(model.WINDOW):
                t = n - position + 24
                expected = (0, 0)
                if 0 <= t < model.TAPS:
                    expected = model.csat(model.csub((0, 0), model.crnd(
                        model.cmul(amplitude, taps[t]), 13)), 16)
                self.assertEqual(out[n], expected, (position, n))

    def test_saturates_after_each_pulse(self):
        taps = [(0, 0)] * model.TAPS
        taps[24] = (8191, 0)
        samples = [(0, 0)] * model.WINDOW
        samples[100] = (-30000, 0)
        amplitude = (131071, 0)
        out = model.correct(samples, [100, 100], [amplitude, (-131072, 0)], taps)
        # the first pulse clips at -32768, the second then adds back
        first = model.sat16(-30000 - model.rnd(131071 * 8191, 13))
        self.assertEqual(first, -32768)
        self.assertEqual(out[100], (model.sat16(first + model.rnd(131072 * 8191, 13)), 0))

    def test_peak_brought_to_threshold(self):
        samples = window_with({128: (20000, 0)}, level=0)
        result = model.process_window(samples, 10000, 8, identity_kernel(),
                                      [(4096 if t == 24 else 0, 0) for t in range(model.TAPS)])
        self.assertAlmostEqual(result["samples"][128][0], 10000, delta=8)


# ============================================================================
# Output range
# ============================================================================

def differing_parts(full, symmetric):
    """(index, part, before, after) of every output part that differs."""
    changes = []
    for index, (before, after) in enumerate(zip(full, symmetric)):
        for key in ("epoch", "in_cycle", "user", "last", "mask", "out_cycle", "window"):
            if before[key] != after[key]:
                raise AssertionError("beat %d: %s differs" % (index, key))
        old = model.word_sample(before["data"])
        new = model.word_sample(after["data"])
        for part in range(2):
            if old[part] != new[part]:
                changes.append((index, part, old[part], new[part]))
    return changes


class OutputRangeTest(unittest.TestCase):

    def test_releases(self):
        for release in ("1.0", "1.1", "1.2", "1.3"):
            self.assertFalse(model.symmetric_output(release), release)
        self.assertTrue(model.symmetric_output("1.4"))
        self.assertFalse(model.symmetric_output(model.DEFAULT_RELEASE))
        for release in ("1.5", "14", None, 1.4):
            with self.assertRaises(ValueError):
                model.symmetric_output(release)
        with self.assertRaises(ValueError):
            model.StreamModel("2.0")

    def test_only_minimum_changes(self):
        changed = [v for v in range(-32768, 32768) if model.symmetric_part(v) != v]
        self.assertEqual(changed, [-32768])
        self.assertEqual(model.symmetric_part(-32768), -32767)
        for value in (-32767, -32766, -1, 0, 1, 32767):
            self.assertEqual(model.symmetric_part(value), value)

    def test_each_part(self):
        cases = [((-32768, 5), (-32767, 5)), ((5, -32768), (5, -32767)),
                 ((-32768, -32768), (-32767, -32767)), ((32767, -32767), (32767, -32767))]
        for sample, symmetric in cases:
            self.assertEqual(model.output_sample(sample, "1.4"), symmetric)
            for release in ("1.0", "1.1", "1.2", "1.3"):
                self.assertEqual(model.output_sample(sample, release), sample)
        self.assertEqual(model.sample_word(model.output_sample((-32768, -32768), "1.4")),
                         0x80018001)

    def test_stream_changes_samples_alone(self):
        # an unconfigured window passes uncorrected, a configured one is corrected
        samples = gen_cases.flat(2 * model.WINDOW, 30)
        for n, value in ((0, (-32768, 0)), (7, (0, -32768)), (100, (-32768, -32768)),
                         (101, (32767, -32767))):
            samples[n] = value
            samples[model.WINDOW + 2 * n + 20] = value
        stimulus = gen_cases.Stimulus()
        stimulus.start()
        stimulus.stream(samples[:model.WINDOW])
        gen_cases.configure(stimulus, 7000, 8)
        stimulus.stream(samples[model.WINDOW:] + gen_cases.flat(3 * model.WINDOW, 20))
        stimulus.finish(idle=500)
        full, windows = model.run_stream(stimulus.cycles)
        symmetric, symmetric_windows = model.run_stream(stimulus.cycles, "1.4")
        self.assertEqual(len(full), len(symmetric))
        changes = differing_parts(full, symmetric)
        self.assertTrue(changes)
        for index, part, before, after in changes:
            self.assertEqual((full[index]["user"], before, after), (0, -32768, -32767))
        # every -32768 of the full range is changed, and nothing else
        minimum = [(i, part) for i, beat in enumerate(full) if not beat["user"]
                   for part in range(2) if model.word_sample(beat["data"])[part] == -32768]
        self.assertEqual(minimum, [(index, part) for index, part, _, _ in changes])
        self.assertEqual({w["number"]: bool(w["flags"] & model.FLAG_UNCORRECTED)
                          for w in windows if w["number"] < 2}, {0: True, 1: False})
        # inside the block the samples keep -32768
        self.assertEqual([w["samples"] for w in windows],
                         [w["samples"] for w in symmetric_windows])

    def test_status_word_half_unchanged(self):
        # window number 32768 puts 0x8000 in word 0 bits 15:0, the only status
        # half that can hold it; it needs 32,768 windows, so only the model shows it
        for release in ("1.3", "1.4"):
            stream = model.StreamModel(release)
            stream.start_epoch()
            window = stream.new_window(32768)
            window.update({"in_cycles": list(range(model.WINDOW)),
                           "samples": [(-32768, -32768)] * model.WINDOW,
                           "flags": model.FLAG_UNCORRECTED | model.FLAG_UNCONFIGURED})
            stream.drain(window, 1000)
            words = [beat["data"] for beat in stream.outputs if beat["user"]]
            self.assertEqual(words[0] & 0xFFFF, 0x8000)
            self.assertEqual(words, model.status_words(window))
            expected = 0x80018001 if release == "1.4" else 0x80008000
            self.assertTrue(all(beat["data"] == expected for beat in stream.outputs
                                if not beat["user"]))

    def test_adder_still_saturates(self):
        # the pulse adder saturates at -32768 inside the block in every release
        taps = [(0, 0)] * model.TAPS
        taps[24] = (8191, 0)
        samples = [(0, 0)] * model.WINDOW
        samples[100] = (-30000, 0)
        out = model.correct(samples, [100], [(131071, 0)], taps)
        self.assertEqual(out[100], (-32768, 0))
        self.assertEqual(model.output_sample(out[100], "1.4"), (-32767, 0))
        self.assertEqual(model.output_sample(out[100], "1.3"), (-32768, 0))


class DirectedCaseTest(unittest.TestCase):

    def claimed(self, claims):
        kinds = set()
        for line in claims:
            match = re.match(r"window (\d+) sample +(\d+) \((even|odd)\) beat +\d+ ([IQ]): +"
                             r"(-?\d+) -> +(-?\d+), (.*)", line)
            self.assertIsNotNone(match, line)
            kinds.add((match.group(7).split(",")[0] + ("" if "saturates" not in line else
                                                      " saturated"),
                       match.group(4), match.group(3), int(match.group(5)), int(match.group(6))))
        return kinds

    def test_symmetric_case_holds_its_beats(self):
        stimulus, outputs, windows = gen_cases.build("symmetric", "1.4")
        kinds = self.claimed(stimulus.claims)
        for part in "IQ":
            for parity in ("even", "odd"):
                self.assertIn(("uncorrected", part, parity, -32768, -32767), kinds)
                self.assertIn(("corrected saturated", part, parity, -32768, -32767), kinds)
                self.assertIn(("corrected with no pick", part, parity, -32768, -32767), kinds)
            for value in (32767, -32767):
                self.assertTrue(any(k[1] == part and k[3] == value == k[4] for k in kinds))

        # in full range the same beats leave as -32768
        full, _ = model.run_stream(stimulus.cycles, "1.3")
        changes = differing_parts(full, outputs)
        self.assertEqual(len(changes), sum(1 for k in stimulus.claims if "-32768 -> -32767" in k))

    def test_generator_refuses_a_case_without_its_beats(self):
        stimulus, outputs, windows = gen_cases.build("symmetric", "1.4")
        full, full_windows = model.run_stream(stimulus.cycles, "1.3")
        with self.assertRaises(ValueError):
            gen_cases.check_symmetric("symmetric", stimulus, full, full_windows, "1.4")

        saved = (gen_cases.SATURATING_PEAKS, gen_cases.EDGE_SAMPLES)
        try:
            # neighbours too small to saturate
            gen_cases.SATURATING_PEAKS = [(p, value, -2000, part)
                                          for p, value, _, part in saved[0]]
            with self.assertRaisesRegex(ValueError, "does not saturate"):
                gen_cases.build("symmetric", "1.4")
            gen_cases.SATURATING_PEAKS = saved[0]
            # an input sample that the uncorrected window does not hold
            gen_cases.EDGE_SAMPLES = dict(saved[1])
            gen_cases.EDGE_SAMPLES[10] = (-32767, 300)
            stimulus = gen_cases.run_symmetric()
            gen_cases.EDGE_SAMPLES = dict(saved[1])
            gen_cases.EDGE_SAMPLES[12] = (-32768, 0)
            with self.assertRaises(ValueError):
                gen_cases.expect("symmetric", stimulus, "1.4")
        finally:
            gen_cases.SATURATING_PEAKS, gen_cases.EDGE_SAMPLES = saved


class ScheduleCaseTest(unittest.TestCase):

    def build(self, name):
        stimulus, outputs, windows = gen_cases.build(name, gen_cases.SCHEDULE_RELEASES["1.5"])
        return stimulus, windows

    def planned(self, stimulus, windows):
        drained_windows = {w["number"]: w for w in windows if w["drain_start"] is not None}
        for number in sorted(stimulus.plan.windows):
            window = drained_windows[number]
            result = gen_cases.pursuit_of(window)
            entries = gen_cases.file_order(result["kept"])
            yield number, window, result, [entries.index(pick[0]) for pick in result["picks"]]

    def test_file_order(self):
        kept = [(10, 500), (20, 900), (30, 500), (40, 700)]
        self.assertEqual(gen_cases.file_order(kept), [20, 40, 10, 30])

    def test_lane_tails(self):
        entries = list(range(24))
        self.assertEqual(gen_cases.lane_tails(entries, [0, 22, 23, 1, 2, 3, 4, 5]),
                         ["lane 0 G[7][1]", "lane 1 G[7][2]"])
        self.assertEqual(gen_cases.lane_tails(entries, [0, 1, 2, 3, 4, 5, 6, 23]),
                         ["lane 0 no Gram", "lane 1 G[7][7]"])
        self.assertEqual(gen_cases.lane_tails(entries[:5], [0, 3, 1, 4, 2]),
                         ["lane 0 G[4][3]", "lane 1 idle"])

    def test_zero_excess_window(self):
        window = gen_cases.zero_excess_window()
        result = model.process_window(window, gen_cases.SCHEDULE_THRESHOLD, 8,
                                      gen_cases.STANDARD_KERNEL, gen_cases.STANDARD_TAPS)
        self.assertEqual(result["found"], model.FILE_SIZE)
        self.assertEqual(result["count"], 0)
        self.assertTrue(all(entry[1:] == (0, 0) for entry in result["entries"]))

    def test_worst_tail(self):
        stimulus, windows = self.build("worst_tail")
        both = set()
        single = set()
        for number, window, result, picks in self.planned(stimulus, windows):
            self.assertEqual((result["count"], len(result["kept"]), result["excluded_mask"]),
                             (8, 24, 0))
            early = [picks.index(entry) for entry in (22, 23) if entry in picks[:7]]
            if len(early) == 2:
                both.add(tuple(early))
            elif early:
                single.add((picks.index(22) if 22 in picks[:7] else None, early[0]))
        # both last entries before pick 7, each lane first, at early and late picks
        self.assertGreaterEqual(len(both), 6)
        self.assertTrue({(1, 2), (2, 1), (5, 6), (6, 5)} <= both)
        self.assertEqual(len(single), 4)

    def test_k_zero(self):
        stimulus, windows = self.build("k_zero")
        counts = [result["count"] for _, _, result, _ in self.planned(stimulus, windows)]
        self.assertIn((0, 0), zip(counts, counts[1:]))
        loaded = [len(result["kept"]) for _, _, result, _ in self.planned(stimulus, windows)
                  if result["count"] == 0]
        self.assertIn(0, loaded)
        self.assertIn(model.FILE_SIZE, loaded)
        flagged = [window for _, window, _, _ in self.planned(stimulus, windows)
                   if window["flags"] & model.FLAG_PACKET_ERROR]
        self.assertEqual([window["budget"] for window in flagged], [8])

    def test_excluded(self):
        stimulus, windows = self.build("excluded")
        masks = {result["count"]: set() for _, _, result, _ in self.planned(stimulus, windows)}
        pivots = set()
        for _, _, result, _ in self.planned(stimulus, windows):
            masks[result["count"]].add(result["excluded_mask"])
            pivots.update(result["pivots"])
        self.assertIn(0x24, masks[8])
        self.assertIn(0x02, masks[3])
        self.assertIn(0x0A, masks[5])
        self.assertTrue({model.PIVOT_FLOOR - 1, model.PIVOT_FLOOR} <= pivots)

    def test_kernel_mid_solve(self):
        stimulus, windows = self.build("kernel_mid_solve")
        slots = []
        for number, window, result, _ in self.planned(stimulus, windows):
            if number in stimulus.plan.kernel_starts:
                self.assertEqual(window["flags"], model.FLAG_KERNEL_WRITE | model.FLAG_UNCORRECTED)
                slots.append(stimulus.plan.kernel_starts[number] - window["boundary"])
            else:
                self.assertEqual(window["flags"], 0)
            self.assertEqual(result["count"], 8)
        self.assertTrue(any(300 <= slot <= 330 for slot in slots))
        self.assertTrue(any(400 <= slot <= 440 for slot in slots))

    def test_reset_mid_solve(self):
        stimulus, windows = self.build("reset_mid_solve")
        resets = stimulus.resets
        self.assertEqual(len({window["epoch"] for window in windows}), len(resets) + 1)
        slots = [reset["slot"] for reset in resets]
        for low, high in ((120, 200), (289, 330), (331, 381), (382, 388)):
            self.assertTrue(any(low <= slot <= high for slot in slots), (low, high))
        self.assertIn(388, slots)
        lengths = {reset["length"] for reset in resets}
        self.assertIn(model.RESET_MINIMUM, lengths)
        self.assertGreater(max(lengths), model.RESET_MINIMUM)

        for reset in resets:
            own = {w["number"]: w for w in windows if w["epoch"] == reset["epoch"]}
            window = own[reset["window"]]
            self.assertEqual(reset["first_low"] - window["boundary"]
                             - gen_cases.RESET_SLOT_OFFSET, reset["slot"])
            self.assertEqual(stimulus.cycles[reset["first_low"] - 1][0], 1)
            lows = [cycle[0] for cycle in
                    stimulus.cycles[reset["first_low"]:reset["first_low"] + reset["length"] + 1]]
            self.assertEqual(lows, [0] * reset["length"] + [1])
            self.assertEqual(window["in_samples"],
                             gen_cases.tail_window(gen_cases.LONGEST_TAIL))
            self.assertIsNone(window["drain_start"])
            self.assertTrue(own[reset["window"] - 2]["cut"])

            # windows before the reset and after it drain in full, corrected
            for epoch in (reset["epoch"], reset["epoch"] + 1):
                first = [w for w in windows if w["epoch"] == epoch and w["number"] < 2]
                self.assertEqual([(w["flags"], w["count"], w["cut"]) for w in first],
                                 [(0, 8, False), (0, 8, False)])

    def test_reset_check_fails_on_a_wrong_plan(self):
        for change in (lambda s: s.resets[0].update({"slot": 151}),
                       lambda s: s.resets[2].update({"part": "rows"}),
                       lambda s: s.resets[1].update({"window": 3}),
                       lambda s: s.plans[3].windows[1].update({"flags": model.FLAG_UNCORRECTED}),
                       lambda s: s.plans.pop()):
            stimulus = gen_cases.stimulus_of("reset_mid_solve")
            gen_cases.expect("reset_mid_solve", stimulus, "1.4")
            change(stimulus)
            with self.assertRaises(ValueError):
                gen_cases.expect("reset_mid_solve", stimulus, "1.4")

        # a reset one slot later lets window 4 of that epoch reach its correction
        saved = gen_cases.MID_SOLVE_RESETS
        try:
            gen_cases.MID_SOLVE_RESETS = [(slot + (448 if number == 0 else 0), length, part)
                                          for number, (slot, length, part) in enumerate(saved)]
            with self.assertRaisesRegex(ValueError, "not in the pursuit slot"):
                gen_cases.build("reset_mid_solve", "1.4")
        finally:
            gen_cases.MID_SOLVE_RESETS = saved

    def test_plan_check_fails_on_a_wrong_plan(self):
        for name, change in (
                ("worst_tail", lambda plan: plan.windows[0]["tails"].update({22: 2})),
                ("k_zero", lambda plan: plan.windows[6].update({"flags": 0})),
                ("excluded", lambda plan: plan.windows[3]["pivots"].update({2: 4095})),
                ("kernel_mid_solve", lambda plan: plan.windows[1].update(
                    {"kernel_slot": (400, 440)}))):
            stimulus = gen_cases.stimulus_of(name)
            gen_cases.expect(name, stimulus, "1.4")
            change(stimulus.plan)
            with self.assertRaises(ValueError, msg=name):
                gen_cases.expect(name, stimulus, "1.4")

    def test_release_15_files(self):
        self.assertEqual(gen_cases.case_set("1.5"), "r15")
        header = "// generated by model/gen_cases.py --release 1.5, do not edit"
        for name in gen_cases.CASE_SETS["r15"]["runs"]:
            for suffix in (".stim", ".exp"):
                lines = gen_cases.read_text(
                    os.path.join(gen_cases.CASES, "r15", name + suffix)).splitlines()
                self.assertEqual(lines[0], header)
                self.assertEqual(int(lines[1], 16), len(lines) - 2)


class LanesCaseTest(unittest.TestCase):

    def test_train_positions(self):
        self.assertEqual(gen_cases.train_positions((2, 3), 250), [250, 252, 255])
        positions = gen_cases.train_positions((2, 4, 3, 3), 1)
        self.assertEqual({b - a for a, b in zip(positions, positions[1:])}, {2, 3, 4})
        self.assertLess(model.WINDOW - 1 - positions[-1], 4)

    def test_stream_crowding(self):
        self.assertEqual(gen_cases.stream_crowding([0, 2, 1, 3, 4, 5, 6, 7], 3), 7)
        self.assertEqual(gen_cases.stream_crowding([0, 2, 1, 3, 4, 5, 6, 7], 2), 6)
        self.assertEqual(gen_cases.stream_crowding([0, 3, 6, 9, 12, 15, 18, 21], 3), 3)
        self.assertEqual(gen_cases.stream_crowding([0, 1, 2, 3, 4, 5, 6, 7], 3, lanes=2), 6)

    def test_train_window_candidates(self):
        rng = np.random.default_rng(3)
        for found, block in ((13, None), (15, 30), (21, 80)):
            window = gen_cases.train_window(rng, (2, 3, 4), 1, "shuffled", "random", found, block)
            result = model.process_window(window, gen_cases.LANES_THRESHOLD, 8,
                                          gen_cases.STANDARD_KERNEL, gen_cases.STANDARD_TAPS)
            self.assertEqual((result["found"], result["count"]), (found, 8))
        with self.assertRaises(ValueError):
            gen_cases.train_window(rng, (4,), 0, "rising", "zero", 70)

    def test_trains_keep_their_files(self):
        for name in gen_cases.CASE_SETS["lanes"]["runs"]:
            stimulus, outputs, windows = gen_cases.build(name, gen_cases.POWER_RELEASES["1.6"])
            self.assertLessEqual(len(stimulus.cycles), gen_cases.MAX_CYCLES)
            self.assertEqual(len(stimulus.files), len(stimulus.resets) + 1)
            for reset in stimulus.resets:
                low, high = gen_cases.LANES_PICK_SLOTS
                self.assertTrue(low <= reset["slot"] <= high)
                self.assertEqual(stimulus.cycles[reset["first_low"] - 1][0], 1)
                lows = [cycle[0] for cycle in stimulus.cycles[reset["first_low"]:
                                                              reset["first_low"] + 5]]
                self.assertEqual(lows, [0, 0, 0, 0, 1])
            counted = [line for line in stimulus.claims if "bring pick 7" in line]
            self.assertEqual(len(counted), 1)
            crowded, five_cycle = [int(n) for n in re.findall(r"\d+", counted[0])[:2]]
            self.assertGreaterEqual(crowded, stimulus.crowded[0])
            self.assertGreaterEqual(five_cycle, stimulus.crowded[1])
            self.assertEqual(sum(1 for line in stimulus.claims if line.startswith("epoch")),
                             sum(len(files) for files in stimulus.files))

    def test_train_check_fails_on_a_wrong_file(self):
        release = gen_cases.POWER_RELEASES["1.6"]
        for name, change in (
                ("short_files", lambda s: s.files[0].__setitem__(0, 14)),
                ("short_files", lambda s: s.files[0].append(13)),
                ("short_files", lambda s: setattr(s, "crowded", (20, 40))),
                ("full_files", lambda s: s.files[1].__setitem__(5, 24)),
                ("full_files", lambda s: s.resets[0].update({"slot": 121})),
                ("full_files", lambda s: s.resets[0].update({"window": 40}))):
            stimulus = gen_cases.stimulus_of(name)
            gen_cases.expect(name, stimulus, release)
            change(stimulus)
            with self.assertRaises(ValueError, msg=name):
                gen_cases.expect(name, stimulus, release)

        # peaks under the threshold leave the trains without a full file
        saved = gen_cases.LANES_MAGNITUDES
        try:
            gen_cases.LANES_MAGNITUDES = (1000, 2990)
            with self.assertRaisesRegex(ValueError, "picks, not at least"):
                gen_cases.build("full_files", release)
        finally:
            gen_cases.LANES_MAGNITUDES = saved

    def test_lanes_files(self):
        header = "// generated by model/gen_cases.py --set lanes, do not edit"
        for name in gen_cases.CASE_SETS["lanes"]["runs"]:
            for suffix in (".stim", ".exp"):
                lines = gen_cases.read_text(
                    os.path.join(gen_cases.CASES, "lanes", name + suffix)).splitlines()
                self.assertEqual(lines[0], header)
                self.assertEqual(int(lines[1], 16), len(lines) - 2)


# ============================================================================
# Stream model
# ============================================================================

class StreamTest(unittest.TestCase):

    def test_output_layout(self):
        rng = np.random.default_rng(10)
        stream = Stream()
        stream.configure()
        signal = gen_cases.quantize(gen_cases.multicarrier(rng, 3 * 256, [(0.0, 0.4)], 6000), 16, 1)
        stream.stimulus.stream(signal)
        outputs, windows = stream.run()
        self.assertEqual(len(outputs) % 259, 0)
        first = windows[0]
        beats = [beat for beat in outputs if beat["window"] == 0]
        self.assertEqual(len(beats), 259)
        self.assertEqual(beats[255]["last"], 1)
        self.assertEqual([beat["user"] for beat in beats[256:]], [1, 1, 1])
        self.assertEqual([beat["last"] for beat in beats[256:]], [0, 0, 1])
        self.assertEqual(beats[256]["data"] & 0xFFFF, 0)
        self.assertEqual(beats[257]["mask"], model.CYCLE_FIELDS_MASK)
        self.assertEqual(beats[257]["data"] & 0xF, first["count"])
        self.assertEqual(beats[0]["out_cycle"], windows[2]["boundary"] + model.DRAIN_OFFSET)
        self.assertEqual(beats[258]["out_cycle"], beats[0]["out_cycle"] + 447)
        self.assertEqual(beats[0]["in_cycle"], first["in_cycles"][0])

    def test_unconfigured_after_reset(self):
        stream = Stream()
        stream.stimulus.stream(gen_cases.flat(256, 9000))
        outputs, windows = stream.run()
        window = drained(windows)[0]
        self.assertEqual(window["flags"] & 0x3, 0x3)
        words = [beat for beat in outputs if beat["window"] == 0 and beat["user"]]
        self.assertEqual(words[1]["data"], 0)
        self.assertEqual(words[1]["mask"], model.FULL_MASK)

    def test_overrun_rule(self):
        stream = Stream()
        stream.configure()
        # samples in cycles 0-3 and 6 of a frame: the one in cycle 6 sees four
        # in cycles 0-5 and is dropped, the next frame starts clean
        stream.stimulus.stream(gen_cases.flat(256 * 5 // 4, 30),
                               pattern=(1, 1, 1, 1, 0, 0, 1), overrun=True)
        outputs, windows = stream.run()
        # the drop after the boundary belongs to window 1
        self.assertEqual(windows[0]["overrun"], 63)
        self.assertEqual(windows[1]["overrun"], 1)
        self.assertEqual(windows[0]["flags"] & model.FLAG_OVERRUN, model.FLAG_OVERRUN)
        self.assertEqual(windows[0]["flags"] & model.FLAG_UNCORRECTED, 0)

        stream = Stream()
        stream.configure()
        # a sample seven cycles after four accepted ones is within the rate
        stream.stimulus.stream(gen_cases.flat(256, 30), pattern=(1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 0, 0, 0),
                               overrun=True)
        _, windows = stream.run()
        self.assertEqual(windows[0]["overrun"], 0)

        stream = Stream()
        stream.configure()
        stream.stimulus.stream(gen_cases.flat(700, 30), pattern=(1,), overrun=True)
        _, windows = stream.run()
        self.assertEqual(windows[0]["overrun"], 189)
        self.assertEqual(windows[0]["boundary"] - windows[0]["in_cycles"][0], 444)

    def test_packet_errors(self):
        cases = [
            (gen_cases.packet(model.ITEM_THRESHOLD, []), True),
            (gen_cases.packet(model.ITEM_THRESHOLD, [1, 2]), True),
            (gen_cases.budget_packet(0), True),
            (gen_cases.budget_packet(9), True),
            (gen_cases.budget_packet(8), False),
            (gen_cases.packet(0x07, [1, 2]), True),
            (gen_cases.packet(0x00, []), True),
            (gen_cases.packet(0x301, [5000]), False),
        ]
        for beats, error in cases:
            stream = Stream()
            stream.configure(threshold=7000, budget=5)
            stream.stimulus.stream(gen_cases.flat(100, 20))
            stream.stimulus.send(beats)
            stream.stimulus.stream(gen_cases.flat(156 + 256, 20))
            _, windows = stream.run()
            self.assertEqual(bool(windows[0]["flags"] & model.FLAG_PACKET_ERROR), error, beats)
            self.assertEqual(windows[0]["flags"] & model.FLAG_UNCORRECTED, 0)
            expected_budget = 8 if beats == gen_cases.budget_packet(8) else 5
            expected_threshold = 5000 if beats[0][1] == 0x301 else 7000
            self.assertEqual(windows[1]["budget"], expected_budget)
            self.assertEqual(windows[1]["threshold"], expected_threshold)

    def test_settings_taken_at_first_sample(self):
        stream = Stream()
        stream.configure(threshold=7000, budget=5)
        stream.stimulus.stream(gen_cases.flat(10, 20))
        stream.stimulus.send(gen_cases.threshold_packet(3000))
        stream.stimulus.stream(gen_cases.flat(246 + 256, 20))
        _, windows = stream.run()
        self.assertEqual(windows[0]["threshold"], 7000)
        self.assertEqual(windows[1]["threshold"], 3000)

    def test_kernel_table_rules(self):
        stream = Stream()
        stream.configure()
        kernel = gen_cases.kernel_packet(gen_cases.STANDARD_KERNEL)
        inserts = {256 * 2 + 10: [kernel[:100]], 256 * 4 + 10: [kernel[100:]]}
        stream.stimulus.stream(gen_cases.flat(256 * 6, 20), inserts=inserts)
        _, windows = stream.run()
        flags = [w["flags"] & 0x7 for w in windows[:6]]
        # 1: beats in its pursuit slot, 2: open at the start of a silent slot,
        # 3: open at the start and beats, 4: configured again
        self.assertEqual(flags, [0, 0x5, 0x3, 0x7, 0, 0])

    def test_kernel_wrong_length(self):
        for length in (255, 257, 0):
            stream = Stream()
            stream.configure()
            stream.stimulus.stream(gen_cases.flat(20, 20))
            stream.stimulus.send(gen_cases.kernel_packet(gen_cases.STANDARD_KERNEL, length))
            stream.stimulus.flush()
            stream.stimulus.stream(gen_cases.flat(236 + 256 * 3, 20))
            _, windows = stream.run()
            self.assertTrue(windows[0]["flags"] & model.FLAG_PACKET_ERROR)
            for window in windows[:3]:
                self.assertTrue(window["flags"] & model.FLAG_UNCONFIGURED, length)

    def test_pulse_table_rules(self):
        narrow = gen_cases.pulse_taps(gen_cases.asymmetric_pulse(width=1.6))
        stream = Stream()
        stream.configure()
        inserts = {
            256 * 2 + 10: [gen_cases.pulse_packet(narrow)],
            # a header cancels the armed commit, the short packet unconfigures
            256 * 4 + 10: [gen_cases.pulse_packet(narrow)],
            256 * 4 + 100: [gen_cases.pulse_packet(narrow, 47)],
            256 * 6 + 10: [gen_cases.pulse_packet(gen_cases.STANDARD_TAPS),
                           gen_cases.pulse_packet(narrow)],
        }
        stream.stimulus.stream(gen_cases.flat(256 * 9, 20), inserts=inserts)
        _, windows = stream.run()
        flags = [w["flags"] & 0xF for w in windows[:9]]
        self.assertEqual(flags, [0, 0x9, 0, 0x3, 0x3, 0xB, 0, 0, 0])
        self.assertEqual(windows[2]["taps"], narrow)
        self.assertEqual(windows[6]["taps"], narrow)

    def test_reset_rules(self):
        stream = Stream()
        stream.configure()
        stream.stimulus.stream(gen_cases.flat(256 * 3 + 100, 20))
        with self.assertRaises(ValueError):
            cycles = stream.stimulus.cycles + [(0, 0, 0, 0, 0)] * 3 + [(1, 0, 0, 0, 0)]
            model.run_stream(cycles)

        # beats during reset are ignored, the first one after it is accepted
        stream.stimulus.reset(4, junk=[(0, 0, 0x7FFF), (1, 1, 1)])
        stream.stimulus.sample((1234, 0))
        stream.stimulus.config(0, model.ITEM_THRESHOLD)
        stream.stimulus.config(1, 100)
        stream.configure(threshold=5000, budget=3)
        stream.stimulus.stream(gen_cases.flat(255 + 256 * 2, 20))
        outputs, windows = stream.run()
        second = [w for w in windows if w["epoch"] == 1]
        self.assertEqual(second[0]["number"], 0)
        self.assertEqual(second[0]["in_samples"][0], (1234, 0))
        self.assertTrue(second[0]["flags"] & model.FLAG_UNCONFIGURED)
        self.assertEqual(second[1]["threshold"], 5000)
        self.assertFalse(second[0]["flags"] & model.FLAG_PACKET_ERROR)
        epoch_windows = {(b["epoch"], b["window"]) for b in outputs}
        self.assertIn((1, 0), epoch_windows)
        self.assertIn((0, 0), epoch_windows)
        self.assertNotIn((0, 1), epoch_windows)

    def test_reset_cuts_output(self):
        # Status word 1 of window 0 is due in the third cycle after rst_n is
        # first sampled low, so it is sent and word 2 is not.
        stream = Stream()
        stream.configure()
        stream.stimulus.stream(gen_cases.flat(3 * model.WINDOW, 20))
        drain = len(stream.stimulus.cycles) - 1 + model.DRAIN_OFFSET
        first_low = drain + 443
        stream.stimulus.idle(first_low - len(stream.stimulus.cycles))
        stream.stimulus.reset()
        outputs, windows = stream.run()

        cut = [beat for beat in outputs if beat["epoch"] == 0]
        self.assertEqual(len(cut), 258)
        self.assertEqual(cut[-1]["out_cycle"], first_low + 3)
        self.assertEqual([beat["user"] for beat in cut[-3:]], [0, 1, 1])
        self.assertEqual(cut[-1]["last"], 0)
        self.assertTrue(windows[0]["cut"])
        self.assertEqual(windows[0]["drain_start"], drain)


# ============================================================================
# Cases
# ============================================================================

class CaseTest(unittest.TestCase):

    def test_workload_is_full(self):
        stimulus, outputs, windows = gen_cases.build("workload")
        drained_windows = [w for w in windows if w["drain_start"] is not None]
        self.assertGreaterEqual(len(drained_windows), 16)
        for window in drained_windows:
            self.assertGreaterEqual(window["found"], 24)
            self.assertEqual(window["count"], 8)
            self.assertEqual(window["flags"], 0)
        samples = [c for c in stimulus.cycles if c[1] and not c[2]]
        first = next(i for i, c in enumerate(stimulus.cycles) if c[1] and not c[2] and c[0])
        span = stimulus.cycles[first:first + 7 * (len(samples) // 4)]
        for frame in range(0, len(span), 7):
            flags = [c[1] and not c[2] for c in span[frame:frame + 7]]
            self.assertEqual(flags, [True] * 4 + [False] * 3)

    def test_tie_rule_is_observable(self):
        # with the lower of two equal smallest replaced, crowded window 1 changes
        stimulus, outputs, windows = gen_cases.build("crowded")
        original = model.keep_candidate

        def lower_replaced(kept, position, m):
            if len(kept) < model.FILE_SIZE:
                kept.append((position, m))
                return
            smallest = min(entry[1] for entry in kept)
            if m > smallest:
                ties = [slot for slot, entry in enumerate(kept) if entry[1] == smallest]
                victim = min(ties, key=lambda slot: kept[slot][0])
                kept[victim] = (position, m)

        model.keep_candidate = lower_replaced
        try:
            wrong, _ = model.run_stream(stimulus.cycles)
        finally:
            model.keep_candidate = original
        self.assertEqual(len(wrong), len(outputs))
        window_one = [i for i, beat in enumerate(outputs) if beat["window"] == 1]
        self.assertTrue(any(outputs[i]["data"] != wrong[i]["data"] for i in window_one))

    def test_reset_points(self):
        stimulus, outputs, windows = gen_cases.build("reset_sweep")
        kernel, _, _ = gen_cases.build("reset_kernel")
        labels = [label for label, _ in kernel.points + stimulus.points]
        for index in range(model.KERNEL_SIZE + 2):
            self.assertIn("kernel beat %d" % index, labels)
        for index in range(model.TAPS + 2):
            self.assertIn("pulse beat %d" % index, labels)

        # First cycle of the reset from sample 252 of window 0 to sample 3 of
        # window 1, counted from the drain start of window 0. The epoch number
        # is the index of the reset that ends it.
        offsets = set()
        for epoch, (label, first_low) in enumerate(stimulus.points):
            if label.startswith("boundary"):
                drain = next(w["drain_start"] for w in windows
                             if w["epoch"] == epoch and w["number"] == 0)
                offsets.add(first_low - drain)
                last = max(beat["out_cycle"] for beat in outputs if beat["epoch"] == epoch)
                self.assertLess(last, first_low + 4)
        self.assertTrue(set(range(437, 452)) <= offsets)

    def test_cases_are_current(self):
        folder = tempfile.mkdtemp(dir="/tmp")
        try:
            # the locked cases, and release 1.4's in the subfolder r14
            for config in gen_cases.CASE_SETS.values():
                os.makedirs(os.path.join(folder, config["folder"]), exist_ok=True)
                for name in config["runs"]:
                    for suffix in (".stim", ".exp"):
                        shutil.copy(os.path.join(gen_cases.CASES, config["folder"], name + suffix),
                                    os.path.join(folder, config["folder"]))
            argv = sys.argv
            sys.argv = ["gen_cases.py", "--check", "--out", folder]
            try:
                self.assertEqual(gen_cases.main(), 0)

                # a corrupted expected file must be reported, in either set
                for release, name in (("1.3", "edges"), ("1.4", "edges"), ("1.4", "symmetric")):
                    subfolder = gen_cases.CASE_SETS[gen_cases.case_set(release)]["folder"]
                    path = os.path.join(folder, subfolder, name + ".exp")
                    original = gen_cases.read_text(path)
                    lines = original.splitlines()
                    lines[10] = "%024x" % (int(lines[10], 16) ^ 1)
                    with open(path, "w") as handle:
                        handle.write("\n".join(lines) + "\n")
                    sys.argv = ["gen_cases.py", "--check", "--out", folder, name]
                    self.assertEqual(gen_cases.main(), 1, (release, name))
                    sys.argv = ["gen_cases.py", "--check", "--out", folder, "--release", release,
                                name]
                    self.assertEqual(gen_cases.main(), 1, (release, name))
                    with open(path, "w") as handle:
                        handle.write(original)
                sys.argv = ["gen_cases.py", "--check", "--out", folder, "edges", "symmetric"]
                self.assertEqual(gen_cases.main(), 0)
            finally:
                sys.argv = argv
        finally:
            shutil.rmtree(folder)

    def test_release_files(self):
        # release 1.4's stimuli are the locked ones, and say how they are made
        header = "// generated by model/gen_cases.py --release 1.4, do not edit"
        for name in gen_cases.CASE_SETS["r14"]["runs"]:
            for suffix in (".stim", ".exp"):
                lines = gen_cases.read_text(
                    os.path.join(gen_cases.CASES, "r14", name + suffix)).splitlines()
                self.assertEqual(lines[0], header)
                self.assertEqual(int(lines[1], 16), len(lines) - 2)
                if suffix == ".stim" and name in gen_cases.RUNS:
                    locked = gen_cases.read_text(
                        os.path.join(gen_cases.CASES, name + suffix)).splitlines()
                    self.assertEqual(lines[1:], locked[1:], name)

    def test_file_format(self):
        lines = gen_cases.read_text(os.path.join(gen_cases.CASES, "edges.stim")).splitlines()
        self.assertTrue(lines[0].startswith("//"))
        self.assertEqual(int(lines[1], 16), len(lines) - 2)
        self.assertTrue(all(len(line) == 9 for line in lines[1:]))
        first = [int(line, 16) for line in lines[2:7]]
        self.assertEqual([word >> 35 for word in first], [0, 0, 0, 0, 1])
        self.assertEqual((first[4] >> 32) & 0x7, 0x7)
        lines = gen_cases.read_text(os.path.join(gen_cases.CASES, "edges.exp")).splitlines()
        self.assertEqual(int(lines[1], 16), len(lines) - 2)
        self.assertTrue(all(len(line) == 24 for line in lines[1:]))


if __name__ == "__main__":
    unittest.main()
