#!/usr/bin/env python3
"""Per-seed clock and hold table from nextpnr reports and logs; fails unless seed 1 and one other seed meet every clock and hold."""
import json
import os
import re
import sys


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"pnr_summary: cannot read {path}: {error}")
    if not report.get("fmax"):
        sys.exit(f"pnr_summary: {path} has no fmax section")
    return report


def hold_violations(report_path):
    # The log of a seed sits beside its report. nextpnr prints the hold line only when the count is
    # above zero, so a log that lacks its post-route timing sections fails instead of reading as zero.
    directory, name = os.path.split(report_path)
    log_path = os.path.join(directory, name.replace("report_", "pnr_", 1).rsplit(".", 1)[0] + ".log")
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pnr_summary: cannot read {log_path}: {error}")
    routed = text.rfind("Info: Routing complete.")
    if routed < 0:
        sys.exit(f"pnr_summary: {log_path} has no routing result")
    final = text[routed:]
    if "Max frequency for clock" not in final or "Program finished normally" not in final:
        sys.exit(f"pnr_summary: {log_path} has no post-route timing section")
    found = re.findall(r"^Info: (\d+) Hold/min time violations", final, re.MULTILINE)
    return int(found[-1]) if found else 0


def main(paths):
    if len(paths) < 2:
        sys.exit("usage: pnr_summary.py REPORT_SEED1 REPORT_SEEDn...")
    reports = [load(path) for path in paths]
    clocks = sorted({clock for report in reports for clock in report["fmax"]})

    print("| Report | " + " | ".join(clocks) + " | Hold violations | All met |")
    print("|---" * (len(clocks) + 3) + "|")
    met = []
    for path, report in zip(paths, reports):
        cells = []
        all_met = True
        for clock in clocks:
            entry = report["fmax"].get(clock)
            if entry is None:
                sys.exit(f"pnr_summary: {path} has no figure for {clock}")
            achieved, constraint = entry["achieved"], entry["constraint"]
            ok = achieved >= constraint
            all_met = all_met and ok
            cells.append(f"{achieved:.1f} / {constraint:.1f}{'' if ok else ' FAIL'}")
        hold = hold_violations(path)
        all_met = all_met and hold == 0
        met.append(all_met)
        print(f"| {path} | " + " | ".join(cells) + f" | {hold} | {'yes' if all_met else 'no'} |")

    utilization = reports[0].get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"):
        if cell in utilization:
            used, available = utilization[cell]["used"], utilization[cell]["available"]
            print(f"{cell}: {used} of {available} ({100.0 * used / available:.0f}%)")

    if not met[0] or not any(met[1:]):
        sys.exit("pnr_summary: seed 1 and at least one other seed must meet every clock and hold")


if __name__ == "__main__":
    main(sys.argv[1:])
