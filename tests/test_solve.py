# ============================================================================
# test_solve.py : properties of the solver model
# ============================================================================

import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import solve  # noqa: E402

LAG0_DIAGONAL = {0, 4, 7, 9}


def synthetic_slot(seed):
    """Covariance entries of filtered noise and a random channel, bank formats."""
    rng = np.random.default_rng(seed)
    chips = 2600
    raw = (rng.standard_normal((4, chips)) + 1j * rng.standard_normal((4, chips))) * 300
    mixed = [np.convolve(raw[u], [1.0, 0.5j, 0.2], mode="same") + 0.3 * raw[(u + 1) % 4] for u in range(4)]
    s = [np.round(m.real) + 1j * np.round(m.imag) for m in mixed]
    entries = []
    for lag in range(16):
        for u in range(4):
            for v in range(4):
                if lag == 0 and u > v:
                    continue
                total = 0j
                for n in range(20, 2068):
                    prod = s[u][n] * np.conj(s[v][n - lag])
                    total += complex((int(prod.real) + 1024) >> 11, (int(prod.imag) + 1024) >> 11)
                entries.append(total)
    h = list(np.round(rng.standard_normal(64) * 1e5) + 1j * np.round(rng.standard_normal(64) * 1e5))
    return entries, h


def full_matrix(entries):
    mat = np.zeros((64, 64), dtype=complex)
    for i in range(64):
        for j in range(64):
            e, conj = solve.entry_of(i, j)
            mat[i, j] = np.conj(entries[e]) if conj else entries[e]
    return mat


def float_cg(mat, rhs, iterations):
    x = np.zeros_like(rhs)
    r = rhs.copy()
    p = rhs.copy()
    rho = np.vdot(r, r).real
    for _ in range(iterations):
        q = mat @ p
        alpha = rho / np.vdot(p, q).real
        x = x + alpha * p
        r = r - alpha * q
        rho_next = np.vdot(r, r).real
        p = r + rho_next / rho * p
        rho = rho_next
    return x


class RequestOrder(unittest.TestCase):

    def test_every_product_once(self):
        seen = set()
        for row0, col0, row1, col1, _, _ in solve.matvec_order():
            seen.add((row0, col0))
            seen.add((row1, col1))
        self.assertEqual(len(solve.matvec_order()), 2048)
        self.assertEqual(len(seen), 64 * 64)

    def test_lane1_takes_conjugate(self):
        for row0, col0, row1, col1, entry, conj in solve.matvec_order():
            entry1, conj1 = solve.entry_of(row1, col1)
            self.assertEqual(entry, entry1)
            if entry not in LAG0_DIAGONAL:
                self.assertNotEqual(conj, conj1)

    def test_four_rows_per_lane_and_group(self):
        order = solve.matvec_order()
        for group in range(8):
            block = order[256 * group:256 * (group + 1)]
            self.assertEqual({r[0] for r in block}, set(range(4 * group, 4 * group + 4)))
            self.assertEqual({r[2] for r in block}, set(range(4 * (15 - group), 4 * (15 - group) + 4)))


class Arithmetic(unittest.TestCase):

    def test_divide_mantissa_range(self):
        rng = np.random.default_rng(7)
        for _ in range(200):
            num = int(rng.integers(1, 1 << 47))
            den = int(rng.integers(1, 1 << 47))
            mant, exp = solve.divide(num, 3, den, -2)
            self.assertTrue((1 << 14) <= mant < (1 << 15))
            self.assertAlmostEqual(mant * 2.0 ** exp / (num * 2.0 ** 3 / (den * 2.0 ** -2)), 1.0, delta=2e-4)

    def test_divide_invalid(self):
        self.assertEqual(solve.divide(0, 0, 5, 0)[0], 0)
        self.assertEqual(solve.divide(5, 0, -5, 0)[0], 0)

    def test_packed_product(self):
        for raw in (solve.Cint(0, 0), solve.Cint(8191, -8192), solve.Cint(123456, -7), solve.Cint(-(1 << 24), 1 << 24)):
            mant, e, _ = solve.pack_q(raw)
            for part, value in ((mant.real, raw.real), (mant.imag, raw.imag)):
                self.assertTrue(-8192 <= part <= 8191)
                self.assertLessEqual(abs(part * (1 << e) - value), 1 << e)


class Solve(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.entries, cls.h = synthetic_slot(5)
        cls.trace = solve.solve_trace(cls.entries, cls.h)

    def test_matches_floating_cg(self):
        mat = full_matrix(self.entries)
        rhs = np.array([self.h[solve.channel_index(i)] for i in range(64)])
        expected = float_cg(mat, rhs, solve.ITERATIONS)
        last = self.trace["iterations"][-1]
        got = np.array([complex(z.real, z.imag) for z in last["x"]]) * 2.0 ** last["x_exp"]
        self.assertLess(np.abs(got - expected).max() / np.abs(expected).max(), 5e-3)

    def test_pilot_gain(self):
        rhs = np.array([self.h[solve.channel_index(i)] for i in range(64)]) / solve.SLOT_CHIPS
        w = np.array([complex(z.real, z.imag) for pair in self.trace["weights"] for z in pair])
        gain = np.real(np.dot(w, rhs)) / 2.0 ** self.trace["shift"]
        self.assertAlmostEqual(gain / solve.PILOT_GAIN, 1.0, delta=1e-3)

    def test_weight_format(self):
        peak = max(max(abs(z.real), abs(z.imag)) for pair in self.trace["weights"] for z in pair)
        self.assertLess(peak, 1 << 15)
        self.assertGreaterEqual(peak, 1 << 13)
        self.assertTrue(0 <= self.trace["shift"] <= 31)

    def test_zero_channel(self):
        weights, shift = solve.solve_slot(self.entries, [0j] * 64)
        self.assertEqual(shift, 0)
        self.assertTrue(all(w == 0 for pair in weights for w in pair))


if __name__ == "__main__":
    unittest.main()
