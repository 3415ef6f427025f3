#!/usr/bin/env python3
"""Cases of the replica check (flow/replicas.py) on a small netlist: copies that each serve one
region besides their own, a copy that serves two, two copies merged into one flop, a load that no
region claims, and a listed miss."""
import contextlib
import io
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import replicas  # noqa: E402

GROUPS = {"tick phase": [("phase", 0), ("phase_trace", 0)]}


def flop(output):
    return {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output"},
            "connections": {"DI": [2], "Q": [output]}}


def load(kind, bit):
    return {"type": kind, "port_directions": {"A": "input", "Z": "output"}, "connections": {"A": [bit], "Z": [3]}}


def netlist(extra_loads=(), merged=False):
    cells = {
        "u_timing.phase_TRELLIS_FF_Q": flop(10),
        "u_timing.next_phase_LUT4_Z": load("LUT4", 10),
        "u_sys_registers.phase_seen_TRELLIS_FF_Q": load("TRELLIS_FF", 10),
        "u_trace.tap_LUT4_Z": load("LUT4", 10 if merged else 11),
        "u_trace.u_pins.IFS1P3DX": load("IFS1P3DX", 11),
    }
    if not merged:
        cells["u_timing.phase_trace_TRELLIS_FF_Q"] = flop(11)
    for name, bit in extra_loads:
        cells[name] = load("LUT4", bit)
    names = {"phase": {"bits": [10, 12]}, "phase_trace": {"bits": [10 if merged else 11, 13]}}
    return {"modules": {"ofu_top": {"cells": cells, "netnames": names}}}


def check(*arguments):
    with contextlib.redirect_stdout(io.StringIO()):
        return replicas.check(*arguments)


class Regions(unittest.TestCase):
    def test_one_region_besides_own(self):
        self.assertEqual(check(netlist(), GROUPS, {}), [])

    def test_copy_serving_two_regions(self):
        errors = check(netlist([("u_spy.match_LUT4_Z", 10)]), GROUPS, {})
        self.assertEqual(len(errors), 1)
        self.assertIn("phase[0]", errors[0])
        self.assertIn("serves registers, spy", errors[0])

    def test_merged_copies(self):
        errors = check(netlist(merged=True), GROUPS, {})
        self.assertTrue(any("share the flop u_timing.phase_TRELLIS_FF_Q" in error for error in errors))

    def test_unclaimed_load(self):
        errors = check(netlist([("mystery_LUT4_Z", 11)]), GROUPS, {})
        self.assertEqual(len(errors), 1)
        self.assertIn("mystery_LUT4_Z", errors[0])

    def test_listed_miss(self):
        misses = {"phase[0]": "the reason"}
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            self.assertEqual(replicas.check(netlist([("u_spy.match_LUT4_Z", 10)]), GROUPS, misses), [])
            self.assertEqual(replicas.check(netlist(), GROUPS, misses), [])
        self.assertIn("listed miss: phase[0] from u_timing.phase_TRELLIS_FF_Q (timing) serves registers, spy",
                      output.getvalue())
        self.assertIn("listed miss passes: phase[0]", output.getvalue())


if __name__ == "__main__":
    unittest.main()
