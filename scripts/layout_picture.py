# Layout picture of a placed or routed level

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Read the arguments: DEF or GDS, PNG, width, then LEF files
layout_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = [os.path.abspath(name) for name in sys.argv[4:]]

# Load the layout, with the LEF views when it is a DEF
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefdef = db.LEFDEFReaderConfiguration()
    lefdef.lef_files = lef_files
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Draw it at the requested width, keeping the outline's aspect
box = view.box()
height = int(width * box.height() / box.width())
print(f"picture: {layout_file} to {picture}, {width} x {height} pixels")
view.save_image(picture, width, height)
