import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, gds_file, image_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYER MAP AND LEF

# The platform's technology file maps LEF and DEF layers to GDS layers. Its LEF
# paths count from the DEF's folder, so they are replaced by absolute ones, or
# the stream would lose its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
]

# A hardened block comes in by its abstract and is filled from its own stream.
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
block_streams = os.environ.get("BLOCK_GDS", "").split()
lefdef.lef_files = list(lefdef.lef_files) + block_lefs

# Cells come in as empty shells, which the cell libraries' GDS then fill, so
# the stream holds every cell once, as instances of the kit's own layout.
lefdef.macro_resolution_mode = 2

# ROUTED TILE

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for stream in block_streams:
    layout.read(stream, block_options)

# CHECKS

tops = [cell.name for cell in layout.top_cells() if cell.name in used or cell.name == top.name]
if tops != [top.name]:
    sys.exit(f"more than one top cell among {tops}")
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"{len(empty)} cells have no layout in the libraries, first {empty[0]}")

# STREAM

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}: top {top.name}, {len(used)} cell masters, {top.dbbox()} um")

# PICTURE

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))

# Routing layers only, each in a colour of its own: the wells and the cell
# boundary would cover the die.
colours = {20: 0x3060FF, 30: 0xFF3030, 40: 0x30C030, 50: 0xFFA000, 60: 0xC040FF}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    shown = properties.source_layer in colours and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        properties.fill_color = properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
# A small picture for the README is made with IMAGE_WIDTH=200.
width = int(os.environ.get("IMAGE_WIDTH", "900"))
outline = top.dbbox()
view.save_image(image_file, width, max(1, round(width * outline.height() / outline.width())))
print(f"wrote {image_file}")
