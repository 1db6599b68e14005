# ============================================================================
# test_est.py : identities of the estimator model
# ============================================================================

import re
import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import est  # noqa: E402

CHECK_CHIPS = 4000
HISTORY = est.COV_LAGS - 1


def random_streams(seed, count, low=-2048, high=2047):
    rng = np.random.default_rng(seed)
    values = rng.integers(low, high + 1, size=(est.STREAMS, count, 2))
    return [[complex(int(z[0]), int(z[1])) for z in row] for row in values]


def constant_streams(value, count):
    return [[value] * count for _ in range(est.STREAMS)]


class ScramblingCode(unittest.TestCase):

    def test_q_taps_equal_shifted_sequence(self):
        for x0 in (1, 0x2A5C3, 0x3FFFF):
            taps = [z_q for _, z_q in est.code_bits(x0, CHECK_CHIPS)]
            shifted = est.shifted_q_bits(x0, CHECK_CHIPS)
            self.assertEqual(taps, shifted, f"x0 = {x0:#x}")

    def test_wrong_tap_is_caught(self):
        shifted = est.shifted_q_bits(1, CHECK_CHIPS)
        wrong_sets = [
            ((4, 6, 14), est.Y_Q_TAPS),
            ((4, 7, 15), est.Y_Q_TAPS),
            (est.X_Q_TAPS, (5, 6, 8, 9, 10, 11, 12, 13, 14)),
            (est.X_Q_TAPS, (4, 6, 8, 9, 10, 11, 12, 13, 14, 15)),
        ]
        for x_taps, y_taps in wrong_sets:
            taps = [z_q for _, z_q in est.code_bits(1, CHECK_CHIPS, x_taps, y_taps)]
            self.assertNotEqual(taps, shifted, f"taps {x_taps} {y_taps}")

    def test_i_branch_is_plain_sum(self):
        x = est.x_sequence(0x1234, CHECK_CHIPS)
        y = est.y_sequence(CHECK_CHIPS)
        bits = est.code_bits(0x1234, CHECK_CHIPS)
        self.assertEqual([z_i for z_i, _ in bits], [a ^ b for a, b in zip(x, y)])

    def test_code_restarts_every_radio_frame(self):
        code = est.scrambling_code(0x155, est.RADIO_CHIPS + 64)
        self.assertEqual(code[est.RADIO_CHIPS:], code[:64])
        self.assertTrue(all(abs(c.real) == 1 and abs(c.imag) == 1 for c in code))

    def test_despread_factor_is_unit(self):
        for c in (1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j):
            g = est.despread_factor(c)
            self.assertIn(g, (1, -1, 1j, -1j))
            self.assertEqual((1 + 1j) * c * g, 2)

    def test_jump_state_matches_sequence(self):
        steps = est.RADIO_CHIPS - est.DECISION_DELAY
        for x0 in (1, 0x2A5C3):
            state = est.x_jump_state(x0, steps)
            x = est.x_sequence(x0, steps + est.LFSR_BITS)[steps:]
            self.assertEqual([(state >> k) & 1 for k in range(est.LFSR_BITS)], x)

    def test_rtl_jump_constants(self):
        source = (ROOT / "rtl" / "ceq_est.sv").read_text()
        steps = est.RADIO_CHIPS - est.DECISION_DELAY
        x_match = re.search(r"X_JUMP\s*\[\s*18\s*\]\s*=\s*'\{([^}]*)\}", source)
        y_match = re.search(r"Y_JUMP\s*=\s*18'h([0-9a-fA-F_]+)", source)
        self.assertIsNotNone(x_match)
        self.assertIsNotNone(y_match)
        rtl_masks = [int(text.split("'h")[1].replace("_", ""), 16)
                     for text in x_match.group(1).split(",")]
        self.assertEqual(rtl_masks, est.x_jump_masks(steps))
        self.assertEqual(int(y_match.group(1).replace("_", ""), 16), est.y_jump_state(steps))


class Covariance(unittest.TestCase):

    def test_entry_order(self):
        entries = est.covariance_entries()
        self.assertEqual(len(entries), est.COV_ENTRIES)
        self.assertEqual(entries[:10], [(0, 0, 0), (0, 0, 1), (0, 0, 2), (0, 0, 3), (0, 1, 1),
                                        (0, 1, 2), (0, 1, 3), (0, 2, 2), (0, 2, 3), (0, 3, 3)])
        for e in range(10, est.COV_ENTRIES):
            lag, u, v = entries[e]
            self.assertEqual(e, 10 + 16 * (lag - 1) + 4 * u + v)

    def test_lag0_hermitian(self):
        s = random_streams(7, est.SLOT_CHIPS + HISTORY)
        R = est.slot_covariance(s, HISTORY)
        entries = est.covariance_entries()
        for e in range(10):
            _, u, v = entries[e]
            if u == v:
                self.assertEqual(R[e].imag, 0)
                self.assertGreaterEqual(R[e].real, 0)
                continue
            chips = [HISTORY + est.BATCH_PERIOD * j + i
                     for j in range(est.BATCHES) for i in range(est.BATCH_CHIPS)]
            mirror_re = 0
            mirror_im = 0
            for n in chips:
                z = s[v][n] * s[u][n].conjugate()
                mirror_re += est.rnd11(int(z.real))
                mirror_im += est.rnd11(int(z.imag))
            self.assertEqual(mirror_re, R[e].real)
            self.assertLessEqual(abs(mirror_im + R[e].imag), len(chips))

        matrix = est.full_covariance(R)
        self.assertTrue(np.array_equal(matrix, matrix.conj().T))

    def test_product_bounds(self):
        corners = (-2048, -2047, 0, 2047)
        products = []
        for a_re in corners:
            for a_im in corners:
                for b_re in corners:
                    for b_im in corners:
                        products.append(est.rnd11(a_re * b_re + a_im * b_im))
                        products.append(est.rnd11(a_im * b_re - a_re * b_im))
        self.assertEqual(max(products), 4096)
        self.assertEqual(min(products), -4095)

    def test_full_scale_no_overflow(self):
        count = est.SLOT_CHIPS + HISTORY
        top = 1 << (est.BANK_W - 1)
        cases = {
            "negative": constant_streams(-2048 - 2048j, count),
            "positive": constant_streams(2047 + 2047j, count),
            "extremes": random_streams(11, count, -2048, -2048 + 1),
        }
        mixed = random_streams(12, count)
        for u in range(est.STREAMS):
            mixed[u] = [complex(-2048 if z.real < 0 else 2047, -2048 if z.imag < 0 else 2047)
                        for z in mixed[u]]
        cases["mixed"] = mixed
        code = est.scrambling_code(0x2A5C3, est.RADIO_CHIPS)
        for name, s in cases.items():
            batches = est.batch_covariance(s, HISTORY)
            for batch in batches:
                for z in batch:
                    self.assertLessEqual(max(abs(z.real), abs(z.imag)), est.BATCH_CHIPS * 4096)
            for e in range(est.COV_ENTRIES):
                total = sum(batch[e] for batch in batches)
                self.assertLessEqual(total.real, top, name)
                self.assertGreater(total.real, -top, name)
                self.assertLess(total.imag, top, name)
                self.assertGreater(total.imag, -top, name)
                if total.real == top:
                    self.assertEqual(name, "negative")
            h = est.slot_channel(s, code, HISTORY)
            for z in h:
                self.assertLessEqual(max(abs(z.real), abs(z.imag)), est.SLOT_CHIPS * 2048)
            self.assertLess(est.SLOT_CHIPS * 2048, top)

        R = est.slot_covariance(cases["negative"], HISTORY)
        self.assertTrue(all(z == complex(top - 1, 0) for z in R))


class Channel(unittest.TestCase):

    def test_single_tap_channel(self):
        code = est.scrambling_code(0x3, est.RADIO_CHIPS)
        first = 5 * est.SLOT_CHIPS
        delay = 3
        chips = [code[(n - est.DECISION_DELAY + delay) % est.RADIO_CHIPS] * (1 + 1j)
                 for n in range(first + est.SLOT_CHIPS + 32)]
        s = [chips, [0j] * len(chips), [0j] * len(chips), [0j] * len(chips)]
        h = est.slot_channel(s, code, first)
        self.assertEqual(h[4 * delay], complex(2 * est.SLOT_CHIPS, 0))
        for k in range(est.CHANNEL_TAPS):
            if k != delay:
                self.assertLess(abs(h[4 * k]), 0.2 * est.SLOT_CHIPS)

    def test_slot_at_frame_wrap(self):
        code = est.scrambling_code(0x3, est.RADIO_CHIPS)
        first = 14 * est.SLOT_CHIPS
        s = random_streams(5, first + est.SLOT_CHIPS)
        h = est.slot_channel(s, code, first)
        m = first + est.SLOT_CHIPS - 1
        k = 15
        g = est.despread_factor(code[(m + k - est.DECISION_DELAY) % est.RADIO_CHIPS])
        self.assertEqual(m + k - est.DECISION_DELAY, est.RADIO_CHIPS + 6)
        partial = est.slot_channel([row[:m] + [0j] + row[m + 1:] for row in s], code, first)
        self.assertEqual(h[4 * k] - partial[4 * k], s[0][m] * g)


if __name__ == "__main__":
    unittest.main()
