#!/usr/bin/env python3
"""Clock estimates of a placement-only nextpnr run, from its log.

usage: flow/placement_estimate.py PLACE.log

nextpnr 0.11.1 leaves the fmax and critical-path sections of --report empty when it does not
route, so the placer's estimate of every clock is read from the log's "Max frequency" lines. The
log holds no critical path after placement alone, so no endpoint is given. A log without these
lines, or with a line that does not parse, fails.
"""
import re
import sys

LINE = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'(.+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow/placement_estimate.py PLACE.log")
    clocks = {}
    with open(sys.argv[1]) as handle:
        for text in handle:
            if "Max frequency for clock" not in text:
                continue
            match = LINE.match(text.strip())
            if not match:
                sys.exit("placement_estimate: unparsed line in %s: %s" % (sys.argv[1], text.strip()))
            clock, achieved, _, constraint = match.groups()
            clocks[clock.replace("$glbnet$", "")] = (float(achieved), float(constraint))
    if not clocks:
        sys.exit("placement_estimate: no clock estimate in %s" % sys.argv[1])
    for clock, (achieved, constraint) in sorted(clocks.items()):
        state = "met" if achieved >= constraint else "FAIL"
        print("%-40s %7.1f MHz against %6.1f  %s" % (clock, achieved, constraint, state))


if __name__ == "__main__":
    main()
