# ============================================================================
# test_check_density.py : scripts/check_density.py on small drawn layouts
# ============================================================================
"""An L of 2,000 x 1,600 um with its northeast quarter empty, striped at 40%
on Activ and Metal1 to Metal5, passes; the same L with Metal2 left out of a
900 um square fails, and so does a layout without a boundary."""

import os
import subprocess
import sys
import tempfile
import unittest

try:
    import klayout.db as db
except ImportError:  # the test fails below, with the reason
    db = None

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "check_density.py")
LAYERS = [(1, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]


def draw(path, boundary=True, hole=None):
    """Stripes 4 um wide at a 10 um pitch over the L; hole = (layer, box in um) left empty."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    width, height, notch_x, notch_y = 2000.0, 1600.0, 1000.0, 800.0
    outline = db.Region(db.Box(0, 0, round(width * 1000), round(notch_y * 1000)))
    outline += db.Region(db.Box(0, 0, round(notch_x * 1000), round(height * 1000)))
    outline.merge()
    if boundary:
        top.shapes(layout.layer(189, 0)).insert(outline)
    stripes = db.Region()
    x = 0.0
    while x < width:
        stripes.insert(db.Box(round(x * 1000), 0, round((x + 4.0) * 1000), round(height * 1000)))
        x += 10.0
    stripes &= outline
    for pair in LAYERS:
        shapes = stripes
        if hole and hole[0] == pair:
            shapes = stripes - db.Region(db.Box(*[round(v * 1000) for v in hole[1]]))
        top.shapes(layout.layer(*pair)).insert(shapes)
    layout.write(path)


def run(path):
    return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)


class CheckDensity(unittest.TestCase):
    def setUp(self):
        if db is None:
            self.fail("KLayout's Python module (klayout.db) is not installed")
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_striped_l_passes(self):
        path = os.path.join(self.folder.name, "good.gds")
        draw(path)
        result = run(path)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("DENSITY PASS", result.stdout)
        # Windows over the notch read low only when the notch counts as empty
        self.assertIn("when the part outside the L counts empty", result.stdout)

    def test_missing_metal2_fails(self):
        path = os.path.join(self.folder.name, "hole.gds")
        draw(path, hole=((10, 0), (0.0, 0.0, 900.0, 900.0)))
        result = run(path)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("Metal2: lowest", result.stdout)
        self.assertIn("DENSITY FAIL", result.stdout)

    def test_missing_boundary_fails(self):
        path = os.path.join(self.folder.name, "open.gds")
        draw(path, boundary=False)
        result = run(path)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("boundary", result.stderr + result.stdout)


if __name__ == "__main__":
    unittest.main()
