"""Picture of the clock trees from scripts/clock_tree_dump.tcl's edge list.

Each clock has its own colour. Edges between tree cells are drawn as wide
lines from driver to load, so that the trunk and branches show; the last
level, from a leaf buffer to its registers, is drawn thin. Macros are grey
outlines. The picture is a star per net, not the routed wires.

usage: tree_image.py EDGES PNG
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "core_clk": 0xD03030,
    "rx_clk": 0x2070D0,
    "host_clk": 0x20A040,
    "ring_clk": 0xC08000,
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tree_image.py EDGES PNG")
    edges_file, png = sys.argv[1:]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock_trees")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    tree_layers = {}
    leaf_layers = {}
    for index, name in enumerate(COLOURS):
        tree_layers[name] = layout.layer(10 + index, 0)
        leaf_layers[name] = layout.layer(20 + index, 0)

    counts = {name: [0, 0] for name in COLOURS}
    seen_die = False
    with open(edges_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("die", "macro") and len(fields) == 5:
                x1, y1, x2, y2 = (float(value) for value in fields[1:])
                box = db.DBox(x1, y1, x2, y2)
                if fields[0] == "die":
                    seen_die = True
                    top.shapes(outline).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1),
                                                         db.DPoint(x2, y2), db.DPoint(x1, y2),
                                                         db.DPoint(x1, y1)], 8.0))
                else:
                    top.shapes(macros).insert(box)
            elif fields[0] == "edge" and len(fields) == 8 and fields[1] in COLOURS:
                clock, kind = fields[1], fields[3]
                x1, y1, x2, y2 = (float(value) for value in fields[4:])
                if kind == "tree":
                    layer, width = tree_layers[clock], 6.0
                    counts[clock][0] += 1
                elif kind == "leaf":
                    layer, width = leaf_layers[clock], 1.0
                    counts[clock][1] += 1
                else:
                    sys.exit(f"{edges_file}:{number}: unknown edge kind {kind}")
                top.shapes(layer).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], width))
            else:
                sys.exit(f"{edges_file}:{number}: cannot read: {line.strip()}")
    if not seen_die:
        sys.exit(f"{edges_file}: no die line")
    for name, (tree, leaf) in counts.items():
        if tree == 0 or leaf == 0:
            sys.exit(f"{edges_file}: {name} has {tree} tree edges and {leaf} leaf edges")
        print(f"{name}: {tree} tree edges, {leaf} leaf edges")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("clock_trees").cell_index(), index)

    def add(layer, datatype, colour, dither, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    add(2, 0, 0xB0B0B0, 1)
    add(1, 0, 0x000000, 0)
    for position, (name, colour) in enumerate(COLOURS.items()):
        add(20 + position, 0, colour, 0)
    for position, (name, colour) in enumerate(COLOURS.items()):
        add(10 + position, 0, colour, 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1600, 1000)
    print(f"Wrote {png}")


if __name__ == "__main__":
    main()
