# ==========================================================================
# handoff_timing.py
# Worst slacks of the sign-off runs, as a table
# ==========================================================================

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="LEVEL=SIGNOFF_FOLDER")
parser.add_argument("--out", required=True)
options = parser.parse_args()

modes = ("func", "scan")
corners = ("SS", "TT", "FF")

lines = [
    "Worst slacks of the sign-off runs, in ps",
    "",
    "%-9s %-5s %-7s %10s %10s" % ("Level", "Mode", "Corner", "Setup", "Hold"),
    "%-9s %-5s %-7s %10s %10s" % ("-" * 9, "-" * 5, "-" * 7, "-" * 10, "-" * 10),
]
sources = []
for entry in options.runs:
    level, folder = entry.split("=", 1)
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as report_file:
        report = json.load(report_file)
    if report.get("name") != level:
        sys.exit("handoff_timing: %s is a run of %s, not %s" % (report_path, report.get("name"), level))
    figures = report["figures"]
    for mode in modes:
        for corner in corners:
            slacks = []
            for check in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (check, mode, corner)
                if key not in figures:
                    sys.exit("handoff_timing: %s has no figure %s" % (report_path, key))
                slacks.append("%10.1f" % (figures[key] * 1000.0))
            lines.append("%-9s %-5s %-7s %s" % (level, mode, corner, " ".join(slacks)))
    not_run = ", ".join(report.get("not_run") or []) or "none"
    sources.append("%s: %s, SIGNOFF %s, checks not run: %s" % (level, report_path, report["verdict"], not_run))

lines += ["", "Setup is judged at SS and hold at SS and FF; TT is listed for reference.", ""]
lines += sources
with open(options.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
