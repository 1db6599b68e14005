# ============================================================================
# test_frame.py : frame schedule and budget at every lane count
# ============================================================================

import re
import sys
import unittest
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import frame  # noqa: E402

PLAN_RTL = ROOT / "rtl" / "ceq_pkg.sv"


def rtl_batch_table():
    """Batch size and period per lane count as the RTL package states them."""
    text = PLAN_RTL.read_text()
    rows = re.findall(r"(\d+)\s*:\s*batch_plan\s*=\s*\{\s*32'd(\d+)\s*,"
                      r"\s*32'd(\d+)\s*\}", text)
    return {int(lanes): (int(chips), int(period))
            for lanes, chips, period in rows}


class FrameTable(unittest.TestCase):

    def test_every_lane_count(self):
        for lanes in frame.LANE_COUNTS:
            with self.subTest(lanes=lanes):
                self.assertEqual(frame.check(lanes), [])

    def test_planned_frame(self):
        table = frame.frame_table(14)
        sample = [row[0] for row in table["sample"]]
        self.assertEqual(sample[0:2], ["W0", "W1"])
        self.assertEqual(sample[2:7], ["F0"] * 5)
        self.assertEqual(sample[7:12], ["F1"] * 5)
        self.assertEqual(sample[20:22], ["E0", "E1"])
        for pair in (4, 5, 6):
            self.assertEqual(table["sample"][6][pair], ".")
            self.assertEqual(table["sample"][11][pair], ".")
        self.assertEqual(frame.lane_free(table, 0), 30)
        self.assertEqual(frame.lane_free(table, 6), 32)
        self.assertEqual(frame.coef_gap(table, 0), 10)

    def test_planned_latency(self):
        self.assertEqual(frame.latency(14), (15, 20))
        self.assertLessEqual(frame.latency(14)[1], 21)


class CovarianceWork(unittest.TestCase):

    def test_entries(self):
        kept = set()
        for lag in range(frame.COV_LAGS):
            for u in range(4):
                for v in range(4):
                    if lag == 0 and u > v:
                        continue
                    kept.add(frame.entry_index(lag, u, v))
        self.assertEqual(kept, set(range(250)))

    def test_chip_cost(self):
        self.assertEqual(frame.chip_cost(), 126)
        self.assertEqual(sum(frame.job_sums(job) for job in range(16)), 250)
        halves = sum(frame.job_sums(job, half)
                     for job in range(16) for half in (0, 1))
        self.assertEqual(halves, 250)

    def test_planned_batch(self):
        self.assertEqual(frame.batch_plan(14), (16, 20))
        capacity = frame.pair_capacity(14, 20)
        self.assertEqual(sum(capacity), 4050)
        self.assertEqual(2 * 16 * frame.chip_cost(), 4032)
        self.assertEqual(frame.slot_share(16, 20), Fraction(4, 5))

    def test_smallest_batch(self):
        chips, period = frame.batch_plan(6)
        self.assertEqual(Fraction(chips, period), Fraction(1, 6))

    def test_rtl_table(self):
        table = rtl_batch_table()
        for lanes in frame.LANE_COUNTS:
            with self.subTest(lanes=lanes):
                self.assertEqual(table.get(lanes), frame.batch_plan(lanes))


if __name__ == "__main__":
    unittest.main()
