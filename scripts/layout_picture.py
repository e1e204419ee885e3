# Floorplan picture of a level's GDS, with MACRO_LEFS set:
# klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS -r scripts/layout_picture.py
import collections
import os
import re
import sys
import pya

# Fill and frame colours, drawn in this order
PALETTE = {
    "die": ("#f2f2f2", "#808080"),
    "partition": ("#dfe6ee", "#44546a"),
    "partition cells": ("#c3ccd6", None),
    "cells": ("#e8c15a", None),
    "other logic": ("#a0a0a0", None),
    "buffers": ("#202020", None),
    "u_registers": ("#e6550d", None),
    "u_input_queue": ("#31a354", None),
    "u_port": ("#756bb1", None),
    "u_pass_control": ("#d6308f", None),
    "macro": ("#3a6ea5", "#1d3f66"),
    "spares": ("#00c8d7", "#006d75"),
    "pin": ("#d7191c", None),
}
TOP_UNITS = ["u_registers", "u_input_queue", "u_port", "u_pass_control"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Spare cells and their tie cells, by instance name (the specification, section Spare cells)
SPARE = re.compile(r"^spare_\d+_")
# GDS property that holds the DEF instance name
INSTANCE_NAME = 1

source = pya.Layout()
source.read(gds)
top = source.top_cell()
# Die area, on 235/0 in the merged GDS
die_layer = source.find_layer(235, 0)
die = top.dbbox_per_layer(die_layer)
pixel = die.width() / int(width)

# Memory sizes from their LEF views, since their cells in the GDS are empty
memory_sizes = {}
for lef in os.environ["MACRO_LEFS"].split():
    text = open(lef).read()
    for name, width_um, height_um in re.findall(r"^MACRO (\S+)$.*?^ *SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        memory_sizes[name] = (float(width_um), float(height_um))

picture = pya.Layout()
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(PALETTE)}


def draw(name, box):
    canvas.shapes(layers[name]).insert(box)


# A partition is a cell with a die area of its own.
def is_partition(cell):
    return not cell.shapes(die_layer).is_empty()


# The top's own cells are summed by unit in tiles of four pixels, and each tile takes the colour of the
# unit with the most cell area in it, because single cells in the narrow channels don't read at 150 pixels.
tile = 4 * pixel
top_tiles = collections.defaultdict(collections.Counter)
is_top = any(is_partition(inst.cell) for inst in top.each_inst())


def top_class(instance_name, master):
    for unit in TOP_UNITS:
        if instance_name.startswith(unit):
            return unit
    return "buffers" if master.startswith(("BUF", "HB")) else "other logic"


def walk(cell, trans, inside_partition):
    for inst in cell.each_inst():
        child = inst.cell
        placed = trans * inst.dcplx_trans
        if child.name in memory_sizes:
            draw("macro", placed * pya.DBox(0, 0, *memory_sizes[child.name]))
        elif is_partition(child):
            draw("partition", placed * child.dbbox_per_layer(die_layer))
            walk(child, placed, True)
        elif "_ASAP7_75t_" in child.name and not PHYSICAL.match(child.name):
            box = placed * child.dbbox()
            if SPARE.match(str(inst.property(INSTANCE_NAME))):
                # Drawn a pixel wider, so that a cluster reads at the top's scale too
                spare_boxes.append(box.enlarged(pixel, pixel))
            elif inside_partition:
                draw("partition cells", box)
            elif is_top:
                unit = top_class(str(inst.property(INSTANCE_NAME)), child.name)
                top_tiles[int(box.center().x // tile), int(box.center().y // tile)][unit] += box.area()
            else:
                draw("cells", box)


spare_boxes = []
draw("die", die)
walk(top, pya.DCplxTrans(), False)
for box in spare_boxes:
    draw("spares", box)
if not spare_boxes:
    # klayout swallows SystemExit, so the script leaves with the status itself
    print(f"{gds}: no spare cells found by instance name", file=sys.stderr)
    sys.stdout.flush()
    os._exit(1)
print(f"spare cells drawn: {len(spare_boxes)}")

# Named units win a tile over buffers and unnamed logic.
for (column, row), areas in top_tiles.items():
    units = {name: area for name, area in areas.items() if name in TOP_UNITS} or areas
    draw(max(units, key=units.get), pya.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

# Signal pins, widened to a few pixels. A layer whose pins carry supply labels is left out.
supply_layers = set()
for index in source.layer_indexes():
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        if shape.text_string in ("VDD", "VSS"):
            supply_layers.add(source.get_info(index).layer)
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.datatype != 251 or info.layer in supply_layers:
        continue
    for shape in top.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons):
        draw("pin", shape.dbbox().enlarged(2 * pixel, 2 * pixel))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (name, (fill, frame)) in enumerate(PALETTE.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = 0
    node.width = 1 if frame else 0
    view.insert_layer(view.end_layers(), node)

frame = die.enlarged(3 * pixel, 3 * pixel)
height = round(int(width) * frame.height() / frame.width())
view.save_image_with_options(png, int(width), height, 0, 3, 0, frame, False)
