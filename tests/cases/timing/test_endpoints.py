#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "timing", "endpoints.py")
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
CLOCK = "clk$TRELLIS_IO_IN"


def run(command, environment=None):
    variables = dict(os.environ)
    variables.pop("OFU_CLOCK_PERIODS", None)
    variables.update(environment or {})
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=variables, timeout=100)
    return result.returncode, result.stdout + result.stderr


def build(top, folder, extra=()):
    netlist = os.path.join(folder, top + ".json")
    routed = os.path.join(folder, top + "_routed.json")
    log = os.path.join(folder, top + "_pnr.log")
    code, output = run(["yosys", "-q", "-p", "read_verilog -sv %s; synth_ecp5 -top %s -json %s"
                        % (os.path.join(HERE, top + ".sv"), top, netlist)])
    if code != 0:
        raise AssertionError("synthesis of %s failed:\n%s" % (top, output))
    code, output = run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--freq", "100", *extra,
                        "--write", routed, "--log", log])
    if code != 0:
        raise AssertionError("place and route of %s failed:\n%s" % (top, output))
    return netlist, routed, log


# The sink and total of nextpnr's own critical path for the clock
def critical_path(log):
    with open(log) as handle:
        text = handle.read()
    block = text.split("Critical path report for clock")[-1]
    match = re.search(r"setup\s+[\d.]+\s+([\d.]+) Source (\S+)", block)
    if match is None:
        raise AssertionError("no critical path in " + log)
    return float(match.group(1)), match.group(2)


class Endpoints(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
            if shutil.which(tool) is None:
                raise AssertionError(tool + " is not installed")
        cls.directory = tempfile.TemporaryDirectory()
        cls.netlist, cls.routed, cls.log = build("long_path", cls.directory.name)
        _, cls.unknown_routed, _ = build("unknown_cell", cls.directory.name)
        # nextpnr refuses to time a loop unless told to ignore it
        _, cls.loop_routed, _ = build("loop", cls.directory.name, ["--ignore-loops"])

    @classmethod
    def tearDownClass(cls):
        cls.directory.cleanup()

    def report(self, design, extra=(), environment=None):
        path = os.path.join(self.directory.name, "report.txt")
        if os.path.exists(path):
            os.remove(path)
        variables = {"OFU_ENDPOINTS_TXT": path}
        variables.update(environment or {})
        code, output = run(["nextpnr-ecp5", *DEVICE, "--json", design, *extra, "--run", SCRIPT], variables)
        text = ""
        if os.path.exists(path):
            with open(path) as handle:
                text = handle.read()
        return code, output, text

    def assertRejected(self, design, message, extra=(), environment=None):
        code, output, _ = self.report(design, extra, environment)
        self.assertNotEqual(code, 0, output)
        self.assertIn(message, output)

    def worst_path(self, text):
        section = text.split("WORST PATHS OF " + CLOCK)[1]
        match = re.search(r"^\s+1\s+([\d.]+) ns\s+slack\s+(-?[\d.]+).* > (\S+)$", section, re.M)
        self.assertIsNotNone(match, text)
        return float(match.group(1)), float(match.group(2)), match.group(3)

    def clock_line(self, text):
        match = re.search(r"^%s\s+([\d.]+)\s+(.+?)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+(-?[\d.]+)$" % re.escape(CLOCK),
                          text, re.M)
        self.assertIsNotNone(match, text)
        return match

    # LONGEST PATH
    def test_worst_path_is_nextpnr_critical_path(self):
        code, output, text = self.report(self.routed, ["--lpf", os.path.join(HERE, "long_path.lpf")])
        self.assertEqual(code, 0, output)
        total, sink = critical_path(self.log)
        worst, slack, endpoint = self.worst_path(text)
        self.assertEqual(endpoint, sink)
        self.assertTrue(endpoint.startswith("result_TRELLIS_FF_Q"), endpoint)
        self.assertAlmostEqual(worst, total, delta=0.01)
        clock = self.clock_line(text)
        self.assertEqual(float(clock.group(1)), 10.0)
        self.assertEqual(clock.group(2), "LPF long_path.lpf")
        self.assertEqual(clock.group(4), "0")
        self.assertAlmostEqual(slack, 10.0 - worst, delta=0.002)

    def test_carry_chain_is_timed_per_arc(self):
        _, _, text = self.report(self.routed, environment={"OFU_CLOCK_PERIODS": "clk=10"})
        self.assertRegex(text, r"cell    0\.056 .* FCI>FCO")
        self.assertRegex(text, r"cell    0\.000 .* FCI>FCO")
        self.assertRegex(text, r"cell    0\.355 .* [AB]>FCO")

    def test_short_period_fails_the_longest_path(self):
        total, sink = critical_path(self.log)
        period = round(total - 0.05, 3)
        code, output, text = self.report(self.routed, environment={"OFU_CLOCK_PERIODS": "clk=%.3f" % period})
        self.assertEqual(code, 0, output)
        clock = self.clock_line(text)
        self.assertEqual(clock.group(2), "OFU_CLOCK_PERIODS")
        self.assertGreaterEqual(int(clock.group(4)), 1)
        self.assertLess(float(clock.group(6)), 0)
        self.assertRegex(text, r"\(top level\)\s+\d+\s+[1-9]\d*\s")
        self.assertEqual(self.worst_path(text)[2], sink)

    def test_combinational_loop_is_reported(self):
        code, output, text = self.report(self.loop_routed, environment={"OFU_CLOCK_PERIODS": "clk=10"})
        self.assertEqual(code, 0, output)
        self.assertIn("1 loops", output)
        self.assertIn("COMBINATIONAL LOOPS", text)
        self.assertRegex(text, r"\n  (\S+) > \1\n")

    # INPUTS THAT CANNOT BE TIMED
    def test_unknown_cell_kind(self):
        self.assertRejected(self.unknown_routed, "cell types not timed: DTR",
                            environment={"OFU_CLOCK_PERIODS": "clk=10"})

    def test_missing_timing_database(self):
        absent = os.path.join(self.directory.name, "absent")
        self.assertRejected(self.routed, "no timing database at " + absent,
                            environment={"TRELLIS_DB": absent, "OFU_CLOCK_PERIODS": "clk=10"})

    def test_clock_without_period(self):
        self.assertRejected(self.routed, "no period for clock " + CLOCK)

    def test_unplaced_netlist(self):
        self.assertRejected(self.netlist, "is not placed", environment={"OFU_CLOCK_PERIODS": "clk=10"})


if __name__ == "__main__":
    unittest.main()
