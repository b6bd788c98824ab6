"""Picture of the ECO's routed GDS with its changed cells marked"""

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: eco1_image.py GDS NEW_CELLS REMOVED_CELLS PNG")
gds, new_cells, removed_cells, png = sys.argv[1:]

# Read the places of the added and removed cells, in um
def read_places(file_name):
    places = []
    with open(file_name) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) >= 4:
                places.append((float(fields[2]), float(fields[3])))
    return places

added = read_places(new_cells)
removed = read_places(removed_cells)
print(f"Marking {len(added)} added and {len(removed)} removed cells")

# Draw a ring of 30 um round each changed cell on two marker layers
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
marks = {"added": layout.layer(250, 0), "removed": layout.layer(251, 0)}
for kind, places in (("added", added), ("removed", removed)):
    for x, y in places:
        outer = db.DBox(x - 30, y - 30, x + 30, y + 30)
        inner = db.DBox(x - 22, y - 22, x + 22, y + 22)
        ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        top.shapes(marks[kind]).insert(ring)

# Show met1 to met5 faintly and the marks on top
layers = [(68, 20, "#b0b8d8"), (69, 20, "#b0d0d0"), (70, 20, "#d0d0b0"), (71, 20, "#d8c0b0"), (72, 20, "#d0b0d0"),
          (250, 0, "#00c000"), (251, 0, "#e00000")]
view = lay.LayoutView()
view.show_layout(layout, False)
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
