# Picture of a partition after a functional ECO, its new cells apart from the base's, with CELL_LEFS and
# MACRO_LEFS set:
# klayout -zz -rd eco_def=ECO.def -rd base_def=BASE.def -rd png=FILE -rd width=PIXELS -r scripts/eco_picture.py
import os
import re
import pya

PALETTE = {
    "die": ("#f7f7f7", "#808080"),
    "base cells": ("#c8c8c8", None),
    "header queue": ("#9ecae1", None),
    "macro": ("#3a6ea5", "#1d3f66"),
    "new cells": ("#e6550d", None),
    "new flops": ("#a50f15", None),
    "window": (None, "#000000"),
}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

sizes = {}
for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    text = open(lef).read()
    for name, width_um, height_um in re.findall(r"^MACRO (\S+)$.*?^ *SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width_um), float(height_um))


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells[name] = (master, float(x) / units, float(y) / units, orient)
    return die, cells


die, cells = components(eco_def)
_, base = components(base_def)

picture = pya.Layout()
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(PALETTE)}


def box_of(master, x, y, orient):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.DBox(x, y, x + w, y + h)


canvas.shapes(layers["die"]).insert(pya.DBox(*die))
new_boxes = []
for name, (master, x, y, orient) in cells.items():
    if PHYSICAL.match(master) or master not in sizes:
        continue
    box = box_of(master, x, y, orient)
    if master.startswith("fake"):
        kind = "macro"
    elif name not in base:
        kind = "new flops" if master.startswith("SDFH") else "new cells"
        new_boxes.append(box)
    elif name.startswith("u_header_queue"):
        kind = "header queue"
    else:
        kind = "base cells"
    canvas.shapes(layers[kind]).insert(box)

# The placement window of the new cells
if new_boxes:
    window = new_boxes[0]
    for box in new_boxes[1:]:
        window = window + box
    canvas.shapes(layers["window"]).insert(pya.DPath([window.p1, pya.DPoint(window.right, window.bottom), window.p2,
                                                      pya.DPoint(window.left, window.top), window.p1], 0.3))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (name, (fill, frame)) in enumerate(PALETTE.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = int((fill or frame)[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = 1 if frame else 0
    view.insert_layer(view.end_layers(), node)

frame = pya.DBox(*die).enlarged(1.0, 1.0)
height = round(int(width) * frame.height() / frame.width())
view.save_image_with_options(png, int(width), height, 0, 3, 0, frame, False)
