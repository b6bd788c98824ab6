"""Picture of the routed GDS, metal layers only."""

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: routed_image.py GDS PNG")
gds, png = sys.argv[1:]

# Show met1 to met5 and the SRAM outlines in the kit's GDS numbering
layers = [(68, 20, "#3050c0"), (69, 20, "#30a0a0"), (70, 20, "#a0a030"), (71, 20, "#c06030"), (72, 20, "#a030a0")]
view = lay.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for layer, datatype, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
print(f"Wrote {png}")
