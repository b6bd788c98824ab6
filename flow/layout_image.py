"""Layout picture of a placed DEF."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, *lefs = sys.argv[1:]

# Read the DEF with the kit's and the SRAMs' LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
print(f"Reading {definition}")
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Redraw the die, macros and cells as plain boxes
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "tap"), 1)}
canvas.shapes(layers["die"]).insert(top.bbox())
counts = dict.fromkeys(layers, 0)
regions = {kind: db.Region() for kind in layers}
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("sky130_sram"):
        kind = "macro"
    elif "tapvpwrvgnd" in name:
        kind = "tap"
    elif name.startswith("sky130_fd_sc"):
        kind = "cell"
    else:
        continue
    regions[kind].insert(box)
    counts[kind] += 1

# Grow cells by a micron so that each one shows at this scale
regions["cell"].size(int(1.0 / placed.dbu))
regions["cell"].merge()
for kind in ("macro", "cell"):
    canvas.shapes(layers[kind]).insert(regions[kind])
print(f"Drew {counts['macro']} macros, {counts['cell']} cells and {counts['tap']} taps")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, True)
view.clear_layers()
for kind, color, pattern in (("die", 0x000000, 1), ("cell", 0x2050C0, 0), ("macro", 0xC06020, 5)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
print(f"Wrote {image} ({os.path.getsize(image)} bytes)")
