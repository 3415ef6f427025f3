#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
HOOK = "flow/crossings/pairs.py"
SOURCES = ["rtl/common/sync_level.sv", "rtl/clock/ofu_reset_sync.sv", "tests/cases/pairs/pairs_top.sv"]
SYNCHRONIZERS = ("sync_level.sv", "ofu_reset_sync.sv")
PAIR_BOUND_NS = 2.0
PAIRS = 4     # two level bits and two steps of the reset chain
FILL = 4000   # filler flops, more than the free sites within 16 tiles of one second flop


def require(tool):
    if shutil.which(tool) is None:
        raise AssertionError("%s is not installed" % tool)


def synthesize(directory, name, fill=1, strip=False):
    require("yosys")
    netlist = os.path.join(directory, name + ".json")
    script = "read_verilog -sv %s; chparam -set FILL %d pairs_top; synth_ecp5 -top pairs_top" \
        % (" ".join(SOURCES), fill)
    if strip:
        script += "; setattr -unset src"
    script += "; write_json %s" % netlist
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=ROOT, timeout=120)
    if result.returncode != 0:
        raise AssertionError("synthesis failed\n" + result.stdout + result.stderr)
    return netlist


def place_and_route(directory, netlist, name, pre_route=HOOK, lpf="tests/cases/pairs/pairs_top.lpf"):
    require("nextpnr-ecp5")
    crossings = os.path.join(directory, name + ".crossings.json")
    routed = os.path.join(directory, name + ".routed.json")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
               "--lpf", lpf, "--json", netlist,
               "--placer", "static", "--seed", "1",
               "--pre-place", "tests/cases/pairs/regions.py",
               "--post-route", "flow/crossings/dump.py",
               "--write", routed, "--log", os.path.join(directory, name + ".log")]
    if pre_route:
        command += ["--pre-route", pre_route]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300,
                            env=dict(os.environ, OFU_CROSSINGS_JSON=crossings))
    return result.returncode, result.stdout + result.stderr, crossings, routed


def source_file(attributes):
    match = re.match(r"(?:.*/)?([^/:]+):\d+", str(attributes.get("src", "")).split("|")[0])
    return match.group(1) if match else ""


def pairs_of(crossings, routed):
    with open(crossings) as handle:
        dump = json.load(handle)
    with open(routed) as handle:
        cells = next(iter(json.load(handle)["modules"].values()))["cells"]

    def tile(name):
        match = re.match(r"X(\d+)/Y(\d+)/", cells[name]["attributes"]["NEXTPNR_BEL"])
        return int(match.group(1)), int(match.group(2))

    result = {}
    for arc in dump["arcs"]:
        first = arc["capture"]["cell"]
        if source_file(cells[first]["attributes"]) not in SYNCHRONIZERS:
            continue
        for pair in arc["onward"]:
            if pair["source"].split(":")[0] in SYNCHRONIZERS:
                result[(first, pair["cell"])] = (pair["delay_ns"], tile(first), tile(pair["cell"]))
    return result


class Pairs(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.TemporaryDirectory()
        cls.netlist = synthesize(cls.directory.name, "pairs_top")

    @classmethod
    def tearDownClass(cls):
        cls.directory.cleanup()

    def test_every_pair_ends_beside_its_second_flop(self):
        code, output, crossings, routed = place_and_route(self.directory.name, self.netlist, "hook")
        self.assertEqual(code, 0, output)
        self.assertIn("synchronizer pairs: 7 synchronizer flops", output)
        pairs = pairs_of(crossings, routed)
        self.assertEqual(len(pairs), PAIRS, pairs)
        for (first, second), (delay, first_tile, second_tile) in sorted(pairs.items()):
            with self.subTest(first=first):
                self.assertLessEqual(max(abs(first_tile[0] - second_tile[0]), abs(first_tile[1] - second_tile[1])), 1,
                                     "%s at %s, %s at %s" % (first, first_tile, second, second_tile))
                self.assertLess(delay, PAIR_BOUND_NS, "%s to %s" % (first, second))

    def test_full_area_is_an_error(self):
        netlist = synthesize(self.directory.name, "crowded", fill=FILL)
        code, output, crossings, routed = place_and_route(self.directory.name, netlist, "crowded",
                                                          "tests/cases/pairs/crowd.py")
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r"crowd: \d+ flop sites filled")
        self.assertIn("synchronizer pairs: no legal flop site for u_level_sync.meta_TRELLIS_FF_Q within", output)
        self.assertFalse(os.path.exists(crossings))

    def test_stripped_source_is_an_error(self):
        netlist = synthesize(self.directory.name, "stripped", strip=True)
        code, output, crossings, routed = place_and_route(self.directory.name, netlist, "stripped")
        self.assertNotEqual(code, 0, output)
        self.assertIn("synchronizer pairs: no flop from sync_level.sv or ofu_reset_sync.sv", output)
        self.assertFalse(os.path.exists(crossings))


if __name__ == "__main__":
    unittest.main()
