import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from klayout_view import save_view  # noqa: E402


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"
    for kind in ("routing", "special_routing", "via_geometry", "obstructions", "blockages", "lef_pins"):
        setattr(config, "produce_" + kind, False)
    config.pin_property_name = "pin"
    config.instance_property_name = "instance"
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def signal_pins(layout):
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            if str(shape.property("pin")) not in ("VDD", "VSS"):
                yield shape.bbox()


def kind_of(master):
    if master == "fakeregfile_128x64":
        return "macro"
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    return "logic"


top_layout = read_def(top_def)
partition_layout = read_def(partition_def)
top = top_layout.top_cell()
partition = partition_layout.top_cell()
die = top.bbox()
um = int(round(1 / top_layout.dbu))

picture = pya.Layout()
picture.dbu = top_layout.dbu
canvas = picture.create_cell("overview")

# drawing order, bottom first, with frame and fill colours
styles = {
    "die": ("#606060", "#f2f2f2"),
    "partition": ("#303030", "#ffffff"),
    "partition_fill": (None, "#cfe3cf"),
    "partition_logic": (None, "#3f8f4f"),
    "spine_fill": (None, "#f3dcc3"),
    "spine_logic": (None, "#d9822b"),
    "macro": ("#17306b", "#3d63c9"),
    "partition_pins": (None, "#d62728"),
    "south_ports": (None, "#7b3fa0"),
    "north_ports": (None, "#0f8a8a"),
    "label_boxes": ("#303030", "#ffffff"),
    "labels": ("#000000", None),
}
layers = {name: picture.layer(number, 0) for number, name in enumerate(styles, 1)}


def draw(name, shapes):
    canvas.shapes(layers[name]).insert(shapes)


def label(text, point, align=1, boxed=False):
    if boxed:
        draw("label_boxes", pya.Box(point, point).enlarged(len(text) * 13 * um // 10, 5 * um // 2))
    shape = pya.Text(text, pya.Trans(point))
    shape.halign = align
    shape.valign = 1
    draw("labels", shape)


# partitions
# The register files have no layout and the top holds each partition as an
# abstract, so the partition's own DEF is drawn at every placement, through
# its position and orientation in the top.
# The top reads the partition as an abstract without shapes, so the reader
# cannot place a mirrored copy by its outline. Each placement is taken from
# the DEF's position and orientation, the position being the lower left
# corner of the placed outline.
orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "FN": pya.Trans.M90, "FS": pya.Trans.M0}
outline = partition.bbox()
placements = []
for name, x, y, orient in re.findall(rf"^\s*- (\S+) {partition.name} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                     open(top_def).read(), re.M):
    turn = pya.Trans(orientations[orient])
    corner = outline.transformed(turn).p1
    placements.append((name, pya.Trans(pya.Vector(int(x) - corner.x, int(y) - corner.y)) * turn))
placements.sort()
if len(placements) != 4:
    raise RuntimeError(f"{top_def} holds {len(placements)} placements of {partition.name}, not 4")

partition_cells = {"fill": pya.Region(), "logic": pya.Region(), "macro": pya.Region()}
for instance in partition.each_inst():
    partition_cells[kind_of(instance.cell.name)].insert(instance.bbox())
for region in partition_cells.values():
    region.merge()
if partition_cells["macro"].count() != 8:
    raise RuntimeError(f"{partition_def} holds {partition_cells['macro'].count()} register files, not 8")

# Every signal pin of the partition is on its west edge, which faces the
# spine. Pins are drawn 1.5 um deep into the partition to be seen at all.
partition_pins = pya.Region()
for box in signal_pins(partition_layout):
    if box.left != outline.left:
        raise RuntimeError(f"{partition_def} has a signal pin off its west edge at {box}")
    partition_pins.insert(pya.Box(outline.left, box.bottom - um // 10, outline.left + 3 * um // 2, box.top + um // 10))
partition_pins.merge()

outlines = []
for name, trans in placements:
    placed = outline.transformed(trans)
    outlines.append(placed)
    draw("partition", placed)
    draw("partition_fill", partition_cells["fill"].transformed(trans))
    draw("partition_logic", partition_cells["logic"].transformed(trans))
    draw("macro", partition_cells["macro"].transformed(trans))
    draw("partition_pins", partition_pins.transformed(trans))
    label(name, pya.Point(placed.center().x, placed.center().y - 18 * um), boxed=True)

# spine
spine = {"fill": pya.Region(), "logic": pya.Region()}
for instance in top.each_inst():
    kind = kind_of(instance.cell.name)
    if instance.cell.name != partition.name and kind in spine:
        spine[kind].insert(instance.bbox())
draw("spine_fill", spine["fill"].merged())
draw("spine_logic", spine["logic"].merged())

# ports, drawn 3 um outward from the die edge
south, north = pya.Region(), pya.Region()
for box in signal_pins(top_layout):
    if box.bottom <= die.bottom:
        south.insert(pya.Box(box.left - um // 10, die.bottom - 3 * um, box.right + um // 10, die.bottom))
    elif box.top >= die.top:
        north.insert(pya.Box(box.left - um // 10, die.top, box.right + um // 10, die.top + 3 * um))
    else:
        raise RuntimeError(f"{top_def} has a signal port off its north and south edges at {box}")
draw("south_ports", south.merged())
draw("north_ports", north.merged())
draw("die", die)

# labels
spine_box = spine["logic"].bbox()
west = sorted((box for box in outlines if box.right <= spine_box.left), key=lambda box: box.bottom)
label("spine", spine_box.center())
label("channel", pya.Point((die.left + spine_box.left) // 2, (west[0].top + west[1].bottom) // 2))
label("data ports", pya.Point(south.bbox().right + 2 * um, die.bottom - 3 * um // 2), 0)
label("AHB and test ports", pya.Point(north.bbox().right + 2 * um, die.top + 3 * um // 2), 0)

# legend below the die
legend = [("macro", "register file"), ("partition_logic", "partition cells"), ("spine_logic", "spine cells"),
          ("partition_pins", "partition pins")]
step = die.width() // len(legend)
for position, (name, text) in enumerate(legend):
    corner = pya.Point(die.left + position * step, die.bottom - 11 * um)
    draw(name, pya.Box(corner, corner + pya.Vector(3 * um, 3 * um)))
    label(text, corner + pya.Vector(5 * um, 3 * um // 2), 0)

frame = pya.Box(die.left - 3 * um, die.bottom - 13 * um, die.right + 3 * um, die.top + 6 * um)
save_view(picture, styles, target, frame.to_dtype(picture.dbu), 1200, "3")
