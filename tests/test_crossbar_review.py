# ============================================================================
# test_crossbar_review.py : directed crossbar runs on the RTL
# ============================================================================

import os
import re
import shutil
import subprocess
import unittest
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

# A copy of the RTL can be run in place of rtl/, for fault injection
RTL  = Path(os.environ.get("CROSSBAR_REVIEW_RTL", ROOT / "rtl"))
WORK = Path(os.environ.get("CROSSBAR_REVIEW_WORK", ROOT / "build" / "crossbar_review"))

RTL_FILES = [
    "compactor_pkg.sv", "sram_256x32.sv", "buffer_select.sv", "offset_table.sv",
    "digit_histogram.sv", "scatter_queue.sv", "receive_queue.sv", "through_stage.sv",
    "bank_control.sv", "bank.sv", "lane_buffer.sv", "crossbar_allocator.sv", "crossbar.sv",
]

# Edges from the request lane register (stage 3) to the SRAM write (stage 8)
REQUEST_TO_WRITE = 8 - 3

# A saturated queue is open at least every other cycle, and each port's round
# robin reaches every lane of its plane within eight grants.
LANE_WAIT_LIMIT = 2 * 8

BUILD_SECONDS = 900
RUN_SECONDS   = 300


def build():
    if shutil.which("verilator") is None:
        raise AssertionError("verilator not found")
    sources = [str(RTL / name) for name in RTL_FILES]
    sources += [str(CASES / "crossbar_review_sram.sv"), str(CASES / "crossbar_review_tb.sv")]
    for source in sources:
        if not Path(source).is_file():
            raise AssertionError(f"missing source {source}")
    WORK.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "-j", "2", "--assert", "--timing",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-INITIALDLY",
        "--top-module", "crossbar_review_tb", "-Mdir", str(WORK / "obj"),
    ] + sources
    result = subprocess.run(command, cwd=WORK, capture_output=True, text=True,
                            timeout=BUILD_SECONDS, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise AssertionError("verilator build failed:\n" + result.stderr[-3000:])
    return WORK / "obj" / "Vcrossbar_review_tb"


class CrossbarReviewTests(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.binary = build()

    def run_scenario(self, scenario, seed=1):
        result = subprocess.run([str(self.binary), f"+scenario={scenario}", f"+seed={seed}"],
                                cwd=WORK, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        failures = [line for line in output.splitlines()
                    if line.startswith("FAIL") or "Assertion failed" in line or "%Error" in line]
        self.assertEqual(result.returncode, 0, f"{scenario}: exit {result.returncode}\n" + output[-2000:])
        self.assertEqual(failures, [], f"{scenario}: " + "\n".join(failures[:10]))
        self.assertRegex(output, r"RESULT PASS errors 0", f"{scenario}: no passing result")
        figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", output, re.M)}
        self.assertEqual(figures.get("pairs_written"), figures.get("pairs_planned"), scenario)
        return figures

    # A lone pair from a corner bank to the farthest bank and back
    def test_lone_pair_latency(self):
        figures = self.run_scenario("latency")
        self.assertEqual(figures["pairs_written"], 3)
        self.assertEqual(figures["request_to_write_min"], REQUEST_TO_WRITE)
        self.assertEqual(figures["request_to_write_max"], REQUEST_TO_WRITE)

    # Four delivery lanes on one bank in one cycle: no overflow, the crossbar's
    # count two cycles ahead of the queue, and every pair of an equal-bin run
    # on its own word, so the run keeps its order
    def test_four_lanes_on_one_bank(self):
        figures = self.run_scenario("four_lanes")
        self.assertEqual(figures["pairs_written"], 512)
        self.assertGreater(figures["four_lane_cycles"], 0)
        self.assertLessEqual(figures["receive_occupancy_max"], figures["receive_depth"])

    def test_one_queue_without_starvation(self):
        figures = self.run_scenario("one_queue")
        self.assertEqual(figures["pairs_written"], 256)
        self.assertLessEqual(figures["lane_wait_max"], LANE_WAIT_LIMIT)

    def test_random_positions(self):
        for seed in (1, 2, 3):
            with self.subTest(seed=seed):
                figures = self.run_scenario("random", seed)
                self.assertEqual(figures["pairs_written"], 4096)

    # A saturated queue must reach its last entry, or the entries above the
    # open limit are cells that never hold a pair
    def test_receive_queue_fully_used(self):
        figures = self.run_scenario("one_queue")
        self.assertEqual(figures["receive_occupancy_max"], figures["receive_depth"])


if __name__ == "__main__":
    unittest.main()
