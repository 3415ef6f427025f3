#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
CHECKER = os.path.join(ROOT, "flow", "crossings", "check.py")
RULES = os.path.join(ROOT, "flow", "crossings", "rules.json")


def run_checker(path, extra=()):
    result = subprocess.run([sys.executable, CHECKER, path, *extra],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def load(name):
    with open(os.path.join(HERE, name)) as handle:
        return json.load(handle)


def find_arc(dump, capture):
    arcs = [arc for arc in dump["arcs"] if capture in arc["capture"]["cell"]]
    if not arcs:
        raise AssertionError(f"no arc into {capture} in the case")
    return arcs[0]


class Cases(unittest.TestCase):

    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.directory.cleanup()

    def write(self, dump, name="case.json"):
        path = os.path.join(self.directory.name, name)
        with open(path, "w") as handle:
            json.dump(dump, handle)
        return path

    def assertPasses(self, path, extra=()):
        code, output = run_checker(path, extra)
        self.assertEqual(code, 0, output)
        self.assertIn("crossing check: pass", output)
        return output

    def assertRejected(self, path, message, code=1, extra=()):
        result, output = run_checker(path, extra)
        self.assertEqual(result, code, output)
        self.assertIn(message, output)

    # COMMITTED CASES
    def test_good_case_passes(self):
        output = self.assertPasses(os.path.join(HERE, "good.json"))
        self.assertRegex(output, r"rgmii_rx_ctl\S* +rgmii_rxc\S* +59  pass")

    def test_router_figures_of_the_probe_are_not_judged(self):
        output = self.assertPasses(os.path.join(HERE, "rgmii_router_figures.json"))
        self.assertIn("window judged by its budget", output)
        self.assertNotIn("-1.275", output)

    def test_trace_run_request_into_clk_rx_is_row_22(self):
        output = self.assertPasses(os.path.join(HERE, "trace_run_into_clk_rx.json"))
        self.assertRegex(output, r"\n22 +trace run request into clk_rx +1 ")

    def test_phase_settings_are_row_c2(self):
        output = self.assertPasses(os.path.join(HERE, "phase_settings_into_clk_sys.json"))
        self.assertRegex(output, r"\nC2 +phase settings \(clock and reset logic\) +2 +0 +0\.746 +8\.3 +0\.575 +2\.0  pass")

    def test_synchronizer_outside_every_rule_is_not_covered(self):
        dump = load("trace_run_into_clk_rx.json")
        for arc in dump["arcs"]:
            if arc["capture"]["cell"] == "u_run_rx.meta_TRELLIS_FF_Q":
                arc["capture"]["cell"] = "u_unlisted.meta_TRELLIS_FF_Q"
        self.assertRejected(self.write(dump), "u_unlisted.meta_TRELLIS_FF_Q.M (clk_rx)")

    # BOUNDS
    def test_held_bus_over_one_clk_sys_period(self):
        dump = load("good.json")
        find_arc(dump, "reg_write_data")["delay_ns"] = 8.31
        self.assertRejected(self.write(dump), "row 2: FAIL, 8.310 ns")

    def test_phase_setting_bit_within_one_clk_sys_period(self):
        dump = load("phase_settings_into_clk_sys.json")
        find_arc(dump, "u_setting_sync.u_sync.meta")["delay_ns"] = 8.29
        self.assertPasses(self.write(dump))

    def test_phase_setting_bit_over_one_clk_sys_period(self):
        dump = load("phase_settings_into_clk_sys.json")
        find_arc(dump, "u_setting_sync.u_sync.meta")["delay_ns"] = 8.31
        self.assertRejected(self.write(dump), "row C2: FAIL, 8.310 ns from host_count_TRELLIS_FF_Q "
                                              "to u_setting_sync.u_sync.meta_TRELLIS_FF_Q.M, bound 8.3 ns")

    def test_read_data_over_one_clk_host_period(self):
        dump = load("good.json")
        find_arc(dump, "reg_read_data")["delay_ns"] = 8.0
        self.assertRejected(self.write(dump), "row 4: FAIL, 8.000 ns")

    def test_synchronizer_pair_over_2_ns(self):
        dump = load("good.json")
        find_arc(dump, "u_request_sync.meta")["onward"][0]["delay_ns"] = 2.05
        self.assertRejected(self.write(dump), "row 1: FAIL, 2.050 ns")

    def test_synchronizer_without_second_flop(self):
        dump = load("good.json")
        find_arc(dump, "u_request_sync.meta")["onward"] = []
        self.assertRejected(self.write(dump), "no second synchronizer flop")

    def test_reset_chain_without_any_pair(self):
        dump = load("good.json")
        for arc in dump["arcs"]:
            if arc["capture"]["port"] == "LSR":
                arc["onward"] = []
        self.assertRejected(self.write(dump), "row 20: FAIL, no synchronizer pair was found")

    # COVERAGE
    def test_unknown_dual_clock_memory(self):
        dump = load("good.json")
        dump["memories"].append({"cell": "u_readout.ring.0.0", "type": "DP16KD",
                                 "clocks": {"CLKA": "clk_sys", "CLKB": "clk_host"}})
        self.assertRejected(self.write(dump), "memory u_readout.ring.0.0")

    def test_arc_in_the_wrong_direction(self):
        dump = load("good.json")
        arc = find_arc(dump, "reg_write_data")
        arc["launch"]["clock"], arc["capture"]["clock"] = "clk_sys", "clk_host"
        self.assertRejected(self.write(dump), "not covered by the table")

    def test_unknown_clock(self):
        dump = load("good.json")
        find_arc(dump, "reg_write_data")["capture"]["clock"] = "clk_edge_left_other"
        self.assertRejected(self.write(dump), "not covered by the table")

    # RGMII RECEIVE
    def test_missing_rgmii_input(self):
        dump = load("good.json")
        dump["rgmii_receive"].pop()
        self.assertRejected(self.write(dump), "4 IDDRX1F inputs found, 5 expected")

    def test_rgmii_input_without_its_delay(self):
        dump = load("good.json")
        dump["rgmii_receive"][2]["delay_taps"] = 0
        self.assertRejected(self.write(dump), "rgmii_rxd[1]$tr_io$IOL     rgmii_rxc$TRELLIS_IO_IN          0  FAIL")

    def test_rgmii_input_with_other_taps(self):
        dump = load("good.json")
        dump["rgmii_receive"][4]["delay_taps"] = 60
        self.assertRejected(self.write(dump), "60  FAIL")

    def test_rgmii_input_on_another_clock(self):
        dump = load("good.json")
        dump["rgmii_receive"][0]["clock"] = "clk_host"
        self.assertRejected(self.write(dump), "clk_host                        59  FAIL")

    def test_skip_rgmii_for_units(self):
        dump = load("good.json")
        dump["rgmii_receive"] = []
        output = self.assertPasses(self.write(dump), ["--skip-rgmii"])
        self.assertIn("not checked", output)

    # INPUTS
    def test_missing_dump(self):
        self.assertRejected(os.path.join(self.directory.name, "absent.json"), "cannot read", code=2)

    def test_dump_that_is_not_json(self):
        path = os.path.join(self.directory.name, "broken.json")
        with open(path, "w") as handle:
            handle.write("{\"arcs\": [")
        self.assertRejected(path, "is not JSON", code=2)

    def test_empty_dump(self):
        dump = load("good.json")
        dump["arcs"] = []
        dump["memories"] = []
        self.assertRejected(self.write(dump), "lists no crossing at all", code=2)

    def test_dump_without_arcs(self):
        dump = load("good.json")
        del dump["arcs"]
        self.assertRejected(self.write(dump), "has no list of arcs", code=2)

    def test_arc_without_delay(self):
        dump = load("good.json")
        del dump["arcs"][0]["delay_ns"]
        self.assertRejected(self.write(dump), "has an entry without 'delay_ns'", code=2)

    def test_rules_without_rgmii_taps(self):
        with open(RULES) as handle:
            rules = json.load(handle)
        del rules["rgmii_receive"]["delay_taps"]
        path = self.write(rules, "rules.json")
        self.assertRejected(os.path.join(HERE, "good.json"), "rgmii_receive has no whole number delay_taps",
                            code=2, extra=["--rules", path])

    def test_rules_with_unknown_row(self):
        with open(RULES) as handle:
            rules = json.load(handle)
        rules = copy.deepcopy(rules)
        rules["arcs"][0]["row"] = "99"
        path = self.write(rules, "rules.json")
        self.assertRejected(os.path.join(HERE, "good.json"), "row 99 is not in the table",
                            code=2, extra=["--rules", path])


if __name__ == "__main__":
    unittest.main()
