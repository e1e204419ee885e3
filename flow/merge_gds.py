# GDS of a routed partition: the DEF's wires and vias and the kit's cell layouts.
# The memories have no layout of their own, so their cells stay empty.
# Run as: klayout -zz -rd def_file=DESIGN.def -rd gds_file=DESIGN.gds -r merge_gds.py
import os
import pya

kit = os.environ["KIT"]
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False
# Draw every cell from its LEF first, even where the LEF names a foreign layout.
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The kit's layouts replace the LEF abstracts of the standard cells.
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds, cells)

# The memories' LEF views put signal pins 24 nm from their own supply stripes,
# closer than the deck allows, and they have no layout of their own. Their
# cells are left empty, as the kit's own flow leaves them, and the sign-off
# takes such cells as black boxes by their LEF pins.
memories = set()
for lef in os.environ["MACRO_LEFS"].split():
    with open(lef) as text:
        memories.update(line.split()[1] for line in text if line.startswith("MACRO "))
for cell in layout.each_cell():
    if cell.name in memories:
        cell.clear_shapes()

# Library cells that the design doesn't use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in memories]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

layout.write(gds_file)
print("wrote", gds_file, "top cell", top.name, "with", len(list(layout.each_cell())), "cells")
