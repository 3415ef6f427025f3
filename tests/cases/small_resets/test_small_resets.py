#!/usr/bin/env python3
"""Cases of the small-reset rewrite (flow/small_resets.py through flow/yosys_run.py) on a small
design: which groups are moved, that a reset from a flip-flop with an asynchronous set is left
with its name, that the proof fails when the rewritten copy resets to the wrong value, and that a
script without its marker line is refused."""
import json
import os
import subprocess
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
FLOW = os.path.abspath(os.path.join(ROOT, "flow"))

DESIGN = """
module copies(input clk, input rin, input a, output [1:0] o);
  for (genvar k = 0; k < 2; k++) begin : g
    logic stage = 1'b1;
    (* keep *) always_ff @(posedge clk or posedge rin) if (rin) stage <= 1'b1; else stage <= a;
    assign o[k] = stage;
  end
endmodule

module t(input clk, rin, a, b, c, d, g, input [7:0] w, output reg q, output reg s,
         output reg [7:0] v, output reg p);
  wire [1:0] copy;
  copies u_copies(.clk(clk), .rin(rin), .a(a), .o(copy));
  // one flip-flop with a reset of its own, reset over enable
  always @(posedge clk) begin if (a & b) q <= 0; else if (c) q <= d; end
  // one with enable over reset, set to 1
  always @(posedge clk) begin if (c) begin if (a) s <= 1; else s <= d; end end
  // eight on one reset: a full tile, kept
  always @(posedge clk) if (g) v <= 0; else v <= w;
  // one on a reset straight from an asynchronously set copy: kept
  always @(posedge clk) if (copy[0]) p <= 0; else p <= d ^ copy[1];
endmodule
"""

SCRIPT = """read_verilog -sv design.sv
synth_ecp5 -top t -run :map_ffs
#small_resets t
synth_ecp5 -top t -run map_ffs:
write_json out.json
"""

FAULT = """import sys
sys.path.insert(0, %r)
from pyosys import libyosys as ys
import small_resets
design = ys.Design()
ys.run_pass("read_verilog -sv design.sv", design)
ys.run_pass("synth_ecp5 -top t -run :map_ffs", design)
small_resets.run(design, "t", fault=True)
""" % FLOW


def yosys(folder, script=None, python=None):
    environment = dict(os.environ, OFU_YOSYS_SCRIPT=os.path.join(folder, "synth.ys"))
    target = python or os.path.join(FLOW, "yosys_run.py")
    return subprocess.run(["yosys", "-q", "-y", target], cwd=folder, env=environment,
                          capture_output=True, text=True, timeout=300)


class SmallResets(unittest.TestCase):
    def setUp(self):
        self.holder = tempfile.TemporaryDirectory(prefix="small_resets_")
        self.folder = self.holder.name
        with open(os.path.join(self.folder, "design.sv"), "w") as handle:
            handle.write(DESIGN)

    def tearDown(self):
        self.holder.cleanup()

    def write(self, name, text):
        with open(os.path.join(self.folder, name), "w") as handle:
            handle.write(text)

    def test_small_groups_move_and_the_rest_stay(self):
        self.write("synth.ys", SCRIPT)
        result = yosys(self.folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("small resets: 2 flip-flops in 2 groups of fewer than 8", result.stdout)
        self.assertIn("2 groups kept", result.stdout)
        with open(os.path.join(self.folder, "out.json")) as handle:
            module = json.load(handle)["modules"]["t"]
        flops = {name: cell for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF"}
        lsr = {}
        for cell in flops.values():
            bits = cell["connections"].get("LSR", ["0"])
            lsr.setdefault(str(bits[0]), 0)
            lsr[str(bits[0])] += 1
        names = module["netnames"]
        # the copy keeps its name and its load on LSR; the full group keeps its LSR
        self.assertIn("u_copies.g[0].stage", names)
        copy_bit = names["u_copies.g[0].stage"]["bits"][0]
        self.assertEqual(lsr.get(str(copy_bit)), 1)
        self.assertIn(8, lsr.values())
        # q and s have no LSR net of their own any more
        for output in ("q", "s"):
            driver = [cell for cell in flops.values() if cell["connections"]["Q"] == names[output]["bits"]]
            self.assertEqual(len(driver), 1, output)
            self.assertIn(str(driver[0]["connections"].get("LSR", ["0"])[0]), ("0",), output)

    def test_the_proof_fails_on_a_wrong_rewrite(self):
        self.write("fault.py", FAULT)
        result = yosys(self.folder, python=os.path.join(self.folder, "fault.py"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unproven $equiv", result.stdout + result.stderr)

    def test_a_script_without_its_marker_is_refused(self):
        self.write("synth.ys", SCRIPT.replace("#small_resets t\n", ""))
        result = yosys(self.folder)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("needs exactly one line", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
