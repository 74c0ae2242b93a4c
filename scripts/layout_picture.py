# writes a PNG of a DEF with the ASAP7 LEFs, or of a GDS
# usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT PNG [PIXELS] [EXTRA_LEF ...]
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = sys.argv[1]
picture = sys.argv[2]
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
extra_lefs = sys.argv[4:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    technology = [lef for lef in lefs if "tech" in os.path.basename(lef)]
    cells = [lef for lef in lefs if lef not in technology]
    options.lefdef_config.lef_files = technology + cells + extra_lefs
    options.lefdef_config.read_lef_with_def = False
    # cells, macros and supply straps; signal wires would hide the floorplan
    options.lefdef_config.produce_routing = False
    options.lefdef_config.produce_blockages = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False

# Pin labels run across the notch of the L-shaped top and hide its outline,
# so the picture has no text.
layout = db.Layout()
layout.read(layout_file, options)
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)

view = lay.LayoutView()
view.show_layout(layout, True)
properties = os.path.join(platform, "KLayout", "asap7.lyp")
if layout_file.endswith(".gds") and os.path.exists(properties):
    view.load_layer_props(properties)
# routing metals only, without fill, so that the floorplan reads
if layout_file.endswith(".gds"):
    metals = {20, 30, 40, 50, 60, 70, 80, 90}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source_layer in metals and node.source_datatype == 0
        layer.next()
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, pixels, pixels)
if not os.path.exists(picture):
    sys.exit(f"no picture written for {layout_file}")
