# GDS of a routed partition: the DEF's wires and vias, the kit's cell layouts,
# and the macros as drawn from their LEF views, which have no layout of their own.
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
# Draw every cell from its LEF first, even where the LEF names a foreign layout,
# so that the macros keep their pins and obstructions.
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The kit's layouts replace the LEF abstracts of the standard cells.
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds, cells)

# Library cells that the design doesn't use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

layout.write(gds_file)
print("wrote", gds_file, "top cell", top.name, "with", len(list(layout.each_cell())), "cells")
