import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from klayout_view import save_view  # noqa: E402

# the west-most register file and its supply pins, from the DEF and the LEF
text = open(layout_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = re.findall(r"^\s*- \S+ fakeregfile_128x64 .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", text, re.M)
if not places:
    raise RuntimeError(f"{layout_def} places no register file at R0")
origin = min((int(x) / units, int(y) / units) for x, y in places)
macro = open(macro_lef).read()
pins = []
for supply in ("VDD", "VSS"):
    body = re.search(rf"PIN {supply}\b(.*?)END {supply}\b", macro, re.S).group(1)
    for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
        left, bottom, right, top = map(float, rect)
        pins.append((supply, pya.DBox(origin[0] + left, origin[1] + bottom, origin[0] + right, origin[1] + top)))

# a window over the first strap crossings above the register file's foot
window = pya.DBox(origin[0] + 0.35, origin[1] + 0.3, origin[0] + 1.25, origin[1] + 1.35)
layers = {"M4": 40, "V4": 45, "M5": 50}
styles = {"pin": ("#9a9a9a", None), "M5": ("#2f6fb0", "#cfe0f2"), "M4": ("#c0392b", "#e8a29a"),
          "V4": ("#202020", "#202020"), "labels": ("#000000", None)}

picture = pya.Layout()
picture.dbu = 0.00025
canvas = picture.create_cell("landings")
targets = {name: picture.layer(number, 0) for number, name in enumerate(styles, 1)}
gap = window.width() + 0.4

for column, (path, title) in enumerate(((before_gds, "grid generator's vias"), (after_gds, "after the landing stage"))):
    shift = pya.DCplxTrans(1, 0, False, column * gap - window.left, -window.bottom)
    source = pya.Layout()
    source.read(path)
    top = source.top_cell()
    for name, number in layers.items():
        index = source.find_layer(number, 0)
        region = pya.Region(top.begin_shapes_rec_overlapping(index, window.to_itype(source.dbu)))
        region &= pya.Region(window.to_itype(source.dbu))
        for polygon in region.each():
            canvas.shapes(targets[name]).insert(polygon.to_dtype(source.dbu).transformed(shift))
    for supply, box in pins:
        clipped = box & window
        if not clipped.empty():
            canvas.shapes(targets["pin"]).insert(clipped.transformed(shift))
            if column == 0:
                name = pya.DText(f"{supply} pin", pya.DTrans(
                    pya.DVector(window.width() + 0.2, clipped.center().y - window.bottom)))
                name.halign = 1
                canvas.shapes(targets["labels"]).insert(name)
    label = pya.DText(title, pya.DTrans(pya.DVector(column * gap + window.width() / 2, window.height() + 0.08)))
    label.halign = 1
    canvas.shapes(targets["labels"]).insert(label)

frame = pya.DBox(-0.05, -0.05, gap + window.width() + 0.05, window.height() + 0.18)
save_view(picture, styles, target, frame, 1200, "0.05")
