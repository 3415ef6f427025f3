"""Run a Yosys script in which a line "#small_resets TOP" stands for flow/small_resets.py.

usage: OFU_YOSYS_SCRIPT=FILE yosys -q [-l LOG] -y flow/yosys_run.py

The commands before the line run first, then the small-reset rewrite of module TOP with its
proof, then the commands after it, on one design. The script is split into FILE.before.ys and
FILE.after.ys beside it. A script without the line, or with it twice, is an error.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pyosys import libyosys as ys  # noqa: E402
import small_resets  # noqa: E402

path = os.environ["OFU_YOSYS_SCRIPT"]
lines = open(path).read().splitlines()
marks = [index for index, line in enumerate(lines) if line.split()[:1] == ["#small_resets"]]
if len(marks) != 1 or len(lines[marks[0]].split()) != 2:
    raise RuntimeError("yosys_run: %s needs exactly one line '#small_resets TOP'" % path)
mark = marks[0]
top = lines[mark].split()[1]
for suffix, part in ((".before.ys", lines[:mark]), (".after.ys", lines[mark + 1:])):
    with open(path + suffix, "w") as handle:
        handle.write("\n".join(part) + "\n")

design = ys.Design()
ys.run_pass("script %s.before.ys" % path, design)
moved, small, kept = small_resets.run(design, top)
message = ("small resets: %d flip-flops in %d groups of fewer than %d take their reset in the D logic, "
           "%d groups kept" % (moved, small, small_resets.LIMIT, kept))
ys.log(message + "\n")
print(message, flush=True)
ys.run_pass("script %s.after.ys" % path, design)
