# ==========================================================================
# handoff_gds.py
# Hand-off GDS contents: cells, black boxes, block copies
# ==========================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--block", action="append", default=[], help="NAME=COPIES")
parser.add_argument("--out", required=True)
options = parser.parse_args()

layout = db.Layout()
layout.read(options.gds)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [options.top]:
    faults.append("top cells %s, expected %s alone" % (tops, options.top))
top = layout.cell(options.top)

# Every cell but the black boxes must carry geometry
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
for name in empty:
    if name not in options.black_box:
        faults.append("cell %s is empty" % name)

lines = ["GDS %s" % options.gds, ""]
if options.black_box or options.block:
    lines.append("%-22s %6s  %s" % ("Cell", "Copies", "Content"))
for name in options.black_box:
    cell = layout.cell(name)
    copies = 0 if cell is None or top is None else sum(1 for inst in top.each_inst() if inst.cell.name == name)
    if cell is None or copies == 0:
        faults.append("black box %s is not placed" % name)
    elif not cell.bbox().empty():
        faults.append("black box %s has geometry" % name)
    lines.append("%-22s %6d  %s" % (name, copies, "none (black box, LEF only)"))

for entry in options.block:
    name, expected = entry.split("=")
    cell = layout.cell(name)
    copies = 0 if cell is None or top is None else sum(1 for inst in top.each_inst() if inst.cell.name == name)
    if cell is None or copies != int(expected):
        faults.append("block %s placed %d times, expected %s" % (name, copies, expected))
        continue
    box = cell.dbbox()
    lines.append("%-22s %6d  merged layout, %.3f x %.3f um" % (name, copies, box.width(), box.height()))

standard = sum(1 for cell in layout.each_cell() if cell.name.endswith("_ASAP7_75t_R")
               or cell.name.endswith("_ASAP7_75t_L") or cell.name.endswith("_ASAP7_75t_SL"))
lines += ["", "%d cells in all, %d of them standard cells with geometry" % (layout.cells(), standard)]
lines += ["%s" % fault for fault in faults] or ["every cell but the black boxes carries geometry"]

with open(options.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
