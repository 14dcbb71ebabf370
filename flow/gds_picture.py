import sys

import pya

# whole top level from its stream, drawn as outlines and marks taken from the layout
# rather than as its own layers, whose metal hides every structure at this scale
gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
partition_name, bank_name = sys.argv[4], sys.argv[5]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
partition = layout.cell(partition_name)
if partition is None or layout.cell(bank_name) is None:
    raise RuntimeError(f"no cell {partition_name} or {bank_name} in {gds}")

# layers of the picture, on numbers that the kit leaves free
for number in range(1000, 1006):
    if layout.find_layer(number, 0) is not None:
        raise RuntimeError(f"layer {number}/0 is in {gds}")
cells_top = layout.layer(1000, 0)
cells_partition = layout.layer(1001, 0)
banks = layout.layer(1002, 0)
outlines = layout.layer(1003, 0)
trunk = layout.layer(1004, 0)
pins = layout.layer(1005, 0)

# logic cells by their boxes, fill and vias left out
def mark_cells(cell, target):
    for instance in cell.each_inst():
        name = instance.cell.name
        if name == bank_name:
            cell.shapes(banks).insert(instance.bbox())
        elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
            cell.shapes(target).insert(instance.bbox())

mark_cells(top, cells_top)
mark_cells(partition, cells_partition)

placed = [instance.bbox() for instance in top.each_inst() if instance.cell_index == partition.cell_index()]
if not placed:
    raise RuntimeError(f"no instance of {partition_name} in {top.name}")
for box in placed:
    top.shapes(outlines).insert(box)

# the trunk is taken by its width: on Metal4 and Metal5 it alone is drawn at twice the
# minimum width, and its wires are widened to 6 um so that they show at this scale
trunk_width = round(0.40 / layout.dbu)
stroke = round(3.0 / layout.dbu)
trunk_wires = 0
for cell in (top, partition):
    for number in (50, 67):
        source = layout.find_layer(number, 0)
        if source is None:
            continue
        for shape in cell.shapes(source).each():
            box = shape.bbox()
            if min(box.width(), box.height()) == trunk_width:
                if box.width() > box.height():
                    box = box.enlarged(0, stroke)
                else:
                    box = box.enlarged(stroke, 0)
                cell.shapes(trunk).insert(box)
                trunk_wires += 1
if trunk_wires == 0:
    raise RuntimeError("no trunk wire on Metal4 or Metal5")

# pins on the south edge, each drawn as a tick 8 by 40 um
tick = round(40.0 / layout.dbu)
half = round(4.0 / layout.dbu)
die = top.bbox()
south = 0
for number in (30, 50):
    source = layout.find_layer(number, 2)
    if source is None:
        continue
    for shape in top.shapes(source).each():
        box = shape.bbox()
        if box.bottom == die.bottom:
            middle = box.center().x
            top.shapes(pins).insert(pya.Box(middle - half, die.bottom, middle + half, die.bottom + tick))
            south += 1
if south == 0:
    raise RuntimeError("no pin on the south edge")

view = pya.LayoutView()
view.set_config("background-color", "#10131a")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# listed from the back to the front
styles = [
    (cells_partition, "#2f7f7a", "#2f7f7a", 0, 1),
    (cells_top, "#6a4c93", "#6a4c93", 0, 1),
    (banks, "#3f6fe0", "#b4c8ff", 0, 1),
    (outlines, "#f2f2f2", "#f2f2f2", 1, 2),
    (trunk, "#ffe14a", "#ffe14a", 0, 1),
    (pins, "#5cff5c", "#5cff5c", 0, 1),
]
for index, fill, frame, dither, line in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()

box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height} pixels, {len(placed)} partitions, {south} south pins")
