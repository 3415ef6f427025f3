#!/usr/bin/env python3
"""Cases of the floorplan's capacity table (flow/regions.py): regions that fit, one over its fill
limit, one without a block RAM site, and the rules that map every unit to a named region."""
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import regions  # noqa: E402

SITES = {
    "left": {"TRELLIS_COMB": 1000, "TRELLIS_FF": 1000, "DP16KD": 4},
    "right": {"TRELLIS_COMB": 1000, "TRELLIS_FF": 1000},
}


class Capacity(unittest.TestCase):
    def test_fits(self):
        cells = {"left": {"TRELLIS_COMB": 800, "TRELLIS_FF": 700, "DP16KD": 4}, "right": {"TRELLIS_FF": 10}}
        lines, errors = regions.capacity(cells, SITES, ["left", "right"])
        self.assertEqual(errors, [])
        self.assertEqual(len(lines), 3)
        self.assertIn("800/1000 80%", lines[1])

    def test_over_fill_limit(self):
        cells = {"left": {"TRELLIS_COMB": 801}, "right": {}}
        _, errors = regions.capacity(cells, SITES, ["left", "right"])
        self.assertEqual(len(errors), 1)
        self.assertIn("region left", errors[0])
        self.assertIn("TRELLIS_COMB", errors[0])

    def test_block_ram_must_fit(self):
        cells = {"left": {}, "right": {"DP16KD": 1}}
        _, errors = regions.capacity(cells, SITES, ["left", "right"])
        self.assertEqual(len(errors), 1)
        self.assertIn("region right", errors[0])

    def test_unlisted_region_is_reported(self):
        cells = {"stray": {"TRELLIS_FF": 1}}
        lines, errors = regions.capacity(cells, SITES, ["left", "right"])
        self.assertTrue(any(line.startswith("stray") for line in lines))
        self.assertTrue(any("region stray" in error for error in errors))


class Rules(unittest.TestCase):
    def test_targets_exist(self):
        names = {name for name, _, _ in regions.REGIONS}
        self.assertEqual(len(names), len(regions.REGIONS))
        for example, region in [("g_engine[2].u_engine.layer1.x", "engine2"),
                                ("$techmap123\\g_engine[1].u_engine.sum", "engine1"),
                                ("g_link[3].u_link_rx.state", "link3"), ("u_timing.g_read_bunch[2].copy", "link2"),
                                ("u_timing.bunch", "timing"), ("u_spy.g_link[0].memory", "spy"),
                                ("u_host_registers.x", "host"), ("u_sys_registers.x", "registers"),
                                ("match_frame_TRELLIS_FF_Q", "match"), ("out_bunch_TRELLIS_FF_Q", "sort"),
                                ("power_sys_readout", "readout"), ("u_timing.phase_trace_TRELLIS_FF_Q", "trace"),
                                ("u_timing.timing_valid_host_TRELLIS_FF_Q_1", "host"),
                                ("u_weight_bank.g_engine_bank[3].copy", "engine3"),
                                ("g_link[1].u_link_rx.mask_force_TRELLIS_FF_Q", "registers"),
                                ("g_engine[2].u_engine.in_valid_TRELLIS_FF_Q", "match")]:
            self.assertEqual(regions.region_of(example), region, example)
            self.assertIn(region, names)
        self.assertIsNone(regions.region_of("nothing_known"))


if __name__ == "__main__":
    unittest.main()
