# ============================================================================
# test_drain_latency.py : drain read latency of the corner banks on the RTL
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import unittest
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
WORK  = Path(os.environ.get("DRAIN_LATENCY_WORK", ROOT / "build" / "drain_latency"))
JOBS  = os.environ.get("DRAIN_LATENCY_JOBS", "1")

DRAIN_LIMIT   = 6
CORNER_BANKS  = (0, 3, 4, 7)
BUILD_SECONDS = 3600
RUN_SECONDS   = 300

# The sign-off bench may not look inside the design, so the top's bench runs
# here with a probe bound to the banks, on the same plusargs as its latency run
PLUSARGS = ["+verilator+seed+1", "+test=latency", "+period_ns=1"]


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    files += [ROOT / "tb" / "fakeram7_256x32.sv", ROOT / "tb" / "four_state" / "kit_cells.v"]
    files += [ROOT / name for name in design["bench"]["files"]]
    files += [CASES / "drain_latency_probe.sv"]
    for path in files:
        if not path.is_file():
            raise AssertionError(f"missing source {path}")
    return design["bench"]["top"], [str(path) for path in files]


def build():
    if shutil.which("verilator") is None:
        raise AssertionError("verilator not found")
    top, files = sources()
    WORK.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "-j", JOBS, "--assert", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
        "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--output-split-cfuncs", "1000",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
        "--top-module", top, "-Mdir", str(WORK / "obj"), "-o", "bench",
    ] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            timeout=BUILD_SECONDS, env=dict(os.environ, TMPDIR="/tmp"))
    (WORK / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise AssertionError("verilator build failed:\n" + result.stderr[-3000:])
    return WORK / "obj" / "bench"


class DrainLatencyTests(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.binary = build()

    def test_corner_banks(self):
        result = subprocess.run([str(self.binary)] + PLUSARGS, cwd=ROOT, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        (WORK / "run.log").write_text(output)
        failures = [line for line in output.splitlines()
                    if "BENCH FAIL" in line or "%Error" in line]
        self.assertEqual(result.returncode, 0, f"exit {result.returncode}\n" + output[-2000:])
        self.assertEqual(failures, [], "\n".join(failures[:10]))
        self.assertIn("BENCH PASS", output)

        figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", output, re.M)}
        for bank in CORNER_BANKS:
            with self.subTest(bank=bank):
                name = f"drain_bank{bank}_cycles"
                self.assertIn(name, figures)
                self.assertGreater(figures[name], 0)
                self.assertLessEqual(figures[name], DRAIN_LIMIT)


if __name__ == "__main__":
    unittest.main()
