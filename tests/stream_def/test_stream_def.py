#!/usr/bin/env python3
"""Path ends of the stream DEF (flow/stream_def.py) on hand-made routing

Each case is one net's routing, written as the router writes it, with the points that flow/stream_def.py must write
for KLayout to draw the database's metal. A case whose end KLayout would join in another way must make the script
fail. Run from the project's root: python3 -m unittest tests/stream_def/test_stream_def.py
"""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7_tech_1x_201209.lef")

HEAD = "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\nNETS 1 ;\n"
TAIL = "END NETS\nEND DESIGN\n"


def run(routing):
    with tempfile.TemporaryDirectory() as folder:
        router = os.path.join(folder, "router.def")
        stream = os.path.join(folder, "stream.def")
        with open(router, "w") as handle:
            handle.write(HEAD + "    - n ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED " + routing + " ;\n" + TAIL)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow/stream_def.py"), TECH_LEF, router, stream],
                                capture_output=True, text=True)
        text = None
        if os.path.exists(stream):
            with open(stream) as handle:
                text = handle.read()
    if text is not None:
        body = text.split("NETS 1 ;\n", 1)[1].split("END NETS", 1)[0]
        text = re.sub(r"^.*?\+ ROUTED ", "", " ".join(body.split())).rstrip(" ;")
    return result, text


class StreamDef(unittest.TestCase):
    def test_short_last_segment(self):
        # M2 is 18 nm wide: the database's metal reaches 1105 + 9 = 1114, so the end at 1108 gets 6 nm
        result, text = run("M2 ( 1000 500 ) ( 1105 * ) ( 1108 * 0 )")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(text, "M2 ( 1000 500 ) ( 1108 500 6 )")
        self.assertIn("1 path ends rewritten", result.stdout)

    def test_short_last_segment_before_a_via(self):
        # the via keeps its point, the point before it goes
        result, text = run("M2 ( 1000 500 ) ( 1105 * ) ( 1108 * 0 ) VIA23")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(text, "M2 ( 1000 500 ) ( 1108 500 6 ) VIA23")

    def test_short_first_segment_after_a_via(self):
        # '( * * 0 )' after the via, then 3 nm on: the database's metal begins 6 nm behind the via's point
        result, text = run("M1 ( 900 500 ) VIA12 ( * * 0 ) ( 903 * ) ( 1200 * )")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(text, "M1 ( 900 500 ) VIA12 ( 900 500 6 ) ( 1200 500 )")

    def test_short_first_segment(self):
        # the database's metal begins 9 - 4 nm behind the first point
        result, text = run("M2 ( 1000 500 0 ) ( 1004 * ) ( 1200 * )")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(text, "M2 ( 1000 500 5 ) ( 1200 500 )")

    def test_long_ends_unchanged(self):
        result, text = run("M2 ( 1000 500 ) ( 1105 * ) ( 1130 * 0 )")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(text, "M2 ( 1000 500 ) ( 1105 * ) ( 1130 * 0 )")
        self.assertIn("0 path ends rewritten", result.stdout)

    def test_corner_unchanged(self):
        # at a corner the joined path's bend covers what the extensions cover
        result, text = run("M2 ( 1000 500 ) ( 1105 * ) ( * 503 0 )")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(text, "M2 ( 1000 500 ) ( 1105 * ) ( * 503 0 )")

    def test_turn_back_fails(self):
        # a short segment back along the same line has no rewrite: the script must stop
        result, text = run("M2 ( 1000 500 ) ( 1105 * ) ( 1102 * 0 )")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("not rewritten", result.stdout)
        self.assertIsNone(text)


if __name__ == "__main__":
    unittest.main()
