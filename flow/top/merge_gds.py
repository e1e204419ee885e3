# Merged GDS of the top: the routed DEF, the kit's cells and the partitions' own GDS
import os
import sys
import pya

tech = pya.Technology()
tech.load(layer_map)
options = tech.load_layout_options
# The reader takes LEF paths from the DEF's folder, so every LEF is named here in full.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [tech_lef] + lefs.split()]
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(routed_def, options)
top = layout.top_cell()

# Kit cells first; a partition's GDS repeats some of them, and the first copy is kept.
files = gds.split()
for index, path in enumerate(files):
    cell_options = pya.LoadLayoutOptions()
    if index:
        cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, cell_options)

# Library cells that the design doesn't use would stand as top cells of their own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every cell needs a layout, except the memory models, whose views are empty in the kit.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name.startswith("fake"):
        continue
    missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

top.name = "aare_bin"
layout.write(out)
print(f"wrote {out}")
