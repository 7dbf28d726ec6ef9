#!/usr/bin/env python3
"""signoff's routing markers written as a router report (flow/signoff_markers.py)

A marker line becomes one report entry with both nets and a 10 nm box on the marker's layer, which is what
flow/eco_incremental.tcl reads. A line that does not parse, or a list with no marker, must stop the script.
Run from the project's root: python3 -m unittest tests/signoff_markers/test_signoff_markers.py
"""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        markers = os.path.join(folder, "violations.txt")
        report = os.path.join(folder, "markers.rpt")
        with open(markers, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow/signoff_markers.py"), markers, report],
                                capture_output=True, text=True)
        written = open(report).read() if os.path.exists(report) else None
    return result.returncode, written


class SignoffMarkers(unittest.TestCase):
    def test_marker_becomes_entry(self):
        code, written = run("# a comment\nCorner Spacing/M3: ahbs_hwdata[3] and u_a/_01248_ at 43.119 95.370 um\n")
        self.assertEqual(code, 0)
        self.assertEqual(written,
                         "violation type: Corner Spacing\n"
                         "\tsrcs: net:ahbs_hwdata[3] net:u_a/_01248_\n"
                         "\tbbox = (43.1140, 95.3650) - (43.1240, 95.3750) on Layer M3\n")

    def test_two_markers(self):
        code, written = run("Short/M6: a and b at 1 2 um\nMetal Spacing/M2: c and d at 3.5 4.25 um\n")
        self.assertEqual(code, 0)
        self.assertEqual(written.count("violation type:"), 2)
        self.assertIn("on Layer M2\n", written)

    def test_line_that_does_not_parse_fails(self):
        code, written = run("Short/M6: a and b at 1 2 um\nCorner Spacing/M3: ahbs_hwdata[3] at 43.119 95.370 um\n")
        self.assertNotEqual(code, 0)
        self.assertIsNone(written)

    def test_empty_list_fails(self):
        code, written = run("# nothing\n")
        self.assertNotEqual(code, 0)
        self.assertIsNone(written)


if __name__ == "__main__":
    unittest.main()
