# Stream a DEF with the cells' layouts to GDS

import os

import pya

# Take the layer map and reader options of the platform's technology
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, so they are made absolute
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

# Read the cells' layouts, which replace their LEF views and stay instances
cell_layouts = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
    print(f"stream: {library.cells()} cells from {path}")
lefdef.macro_layouts = cell_layouts

# Read the design and check that every cell came with a layout
layout = pya.Layout()
layout.read(design, options)
names = {cell.name for library in cell_layouts for cell in library.each_cell()}
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"stream: no cell {top} in the DEF")
children = {layout.cell(index).name for index in top_cell.each_child_cell()}
print(f"stream: {len(children & names)} cells from the layouts, others from LEF and vias: {sorted(children - names)[:8]}")

# Write GDSII whatever the file name says
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds, save_options)
print(f"stream: wrote {gds}")
