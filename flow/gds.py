"""GDS of the routed DEF with the kit's cell and SRAM layouts."""

import sys

import klayout.db as db

arguments = sys.argv[1:]
if "--gds" not in arguments or len(arguments) < 6:
    sys.exit("usage: gds.py DEF LAYER_MAP OUTPUT TOP LEF... --gds GDS...")
split = arguments.index("--gds")
definition, layer_map, output, top_name, *lefs = arguments[:split]
layouts = arguments[split + 1:]

# Read the DEF with the kit's layer map and every LEF named in full
# The LEFs are given by path, because a relative path would be taken from the
# DEF's folder and the vias would be dropped with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_all_layers = False
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = True
config.produce_pins = True
config.produce_via_geometry = True
config.produce_routing = True
options.lefdef_config = config
print(f"Reading {definition}")
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"Error: {top_name} is not the DEF's top cell")

# Empty every cell made from a LEF view, keeping the DEF's own vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
placed = {instance.cell.name for instance in top.each_inst()}

# Fill those cells from the kit's layouts, matched by name
for path in layouts:
    print(f"Merging {path}")
    layout.read(path)

# Fail on any placed master that no layout supplied
missing = sorted(
    name for name in placed
    if not name.startswith("VIA") and layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
)
if missing:
    sys.exit("Error: no layout for " + ", ".join(missing))

# Write the top cell and what it uses
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(top)
streamed.write(output)
print(f"Wrote {output}: {len(placed)} masters, {top.child_instances()} instances")
