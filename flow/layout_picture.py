# ==========================================================================
# layout_picture.py
# Top floorplan picture: partitions, SRAMs, clock trunk
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--trunk", default=r"^(core_clk|trunk_(root|spine|left|right|column|port)\S*)$")
options = parser.parse_args()

# --------------------------------------------------------------------------
# Macro sizes from LEF
# --------------------------------------------------------------------------

sizes = {}
for path in options.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# --------------------------------------------------------------------------
# Die, macros and trunk wires from DEF
# --------------------------------------------------------------------------

point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:TAPER\s+)?(\([^)]*\))\s+(\([^)]*\))")
trunk_name = re.compile(options.trunk)

units = 1000.0
die = None
blocks = []
wires = []
section = None
net = None

with open(options.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            corners = [(float(x), float(y)) for x, y in point.findall(line)]
            die = (corners[0], corners[1])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            at = words.index("(")
            blocks.append((words[1], words[2], float(words[at + 1]), float(words[at + 2]), words[at + 4]))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1] if trunk_name.match(words[1]) else None
            if net is None:
                continue
            found = segment.search(line)
            if found:
                (x1, y1), = point.findall(found.group(2))
                (x2, y2), = point.findall(found.group(3))
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((float(x1), float(y1), float(x2), float(y2)))

if die is None or not blocks:
    sys.exit("layout_picture: no die area or no macros in %s" % options.def_file)

# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layer_die = layout.layer(1, 0)
layer_partition = layout.layer(2, 0)
layer_sram = layout.layer(3, 0)
layer_trunk = layout.layer(4, 0)
layer_label = layout.layer(5, 0)

top.shapes(layer_die).insert(db.Box(*die[0], *die[1]))

for name, master, x, y, orient in blocks:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width * units, y + height * units)
    if master.startswith("fakeregfile"):
        top.shapes(layer_sram).insert(box)
    else:
        top.shapes(layer_partition).insert(box)
        text = db.Text(name, db.Trans(box.center()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer_label).insert(text)

# Trunk wires are drawn wider than routed, so that they show at this scale
trunk_width = 1.6 * units
for x1, y1, x2, y2 in wires:
    if (x1, y1) != (x2, y2):
        top.shapes(layer_trunk).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], trunk_width))

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "12")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)

styles = [
    ("1/0", "#606060", "#f4f4f4"),
    ("2/0", "#3a6ea5", "#c9dcf0"),
    ("3/0", "#b8641c", "#f2b880"),
    ("4/0", "#c0142a", "#c0142a"),
    ("5/0", "#1d3a5c", "#1d3a5c"),
]
for source, frame, fill in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
height = int(options.width * (die[1][1] - die[0][1]) / (die[1][0] - die[0][0])) + 20
view.save_image(options.out, options.width, height)
print("layout_picture: %d partitions and macros, %d trunk segments, %s" % (len(blocks), len(wires), options.out))
