#!/usr/bin/env python3
# ============================================================================
# check_slvt.py
# SLVT share of the standard cells per level
# ============================================================================

import argparse
import re
import sys

NAME = "check_slvt"

# ASAP7 names end in the threshold flavour: _SL, _L, _R (and _SRAM)
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_([A-Z]+)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Physical cells are no logic, so they stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "assign",
    "reg", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


def cannot_run(message):
    print(f"{NAME}: FAIL (cannot run) {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def masters_of_def(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        cannot_run("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        cannot_run(f"COMPONENTS declares {match.group(1)} and holds {len(masters)}")
    return masters


def masters_of_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in KEYWORDS:
            continue
        if words[0] == "endmodule" and len(words) > 1:
            words = words[1:]
        if words[0] in KEYWORDS:
            continue
        if not re.match(r"^[A-Za-z_][\w$]*$", words[0]):
            cannot_run(f"unparsed statement: {' '.join(words)[:80]}")
        if "(" not in statement:
            cannot_run(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(words[0])
    return masters


def count(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")
    masters = masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text)
    tally = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0, "other": 0}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if not match:
            tally["other"] += 1
            continue
        if match.group(1) not in FLAVOURS:
            cannot_run(f"{path}: cell {master} has an unknown flavour")
        tally[FLAVOURS[match.group(1)]] += 1
    return tally


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share, percent")
    parser.add_argument("levels", nargs="+", help="LEVEL=NETLIST_OR_DEF")
    options = parser.parse_args()

    failures = 0
    figures = []
    print(f"{'level':<12} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'other':>6} {'SLVT %':>7}")
    for entry in options.levels:
        if "=" not in entry:
            cannot_run(f"argument {entry} is not LEVEL=FILE")
        level, path = entry.split("=", 1)
        tally = count(path)
        cells = tally["SLVT"] + tally["LVT"] + tally["RVT"] + tally["SRAM"]
        if cells == 0:
            cannot_run(f"{path}: no ASAP7 standard cell")
        share = 100.0 * tally["SLVT"] / cells
        flag = "  <-- over" if share > options.limit else ""
        print(f"{level:<12} {cells:>8} {tally['SLVT']:>8} {tally['LVT']:>8} {tally['RVT']:>8} "
              f"{tally['other']:>6} {share:>7.1f}{flag}")
        if share > options.limit:
            failures += 1
        figures.append(f"{level} {share:.1f}%")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{NAME}: {verdict} SLVT share {', '.join(figures)} (limit {options.limit:g}%)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
