# Streams the final DEF to GDS with the kit's cell and SRAM layouts, in KLayout's Python module
import os
import sys

import klayout.db as db

def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
inputs_file = os.environ.get("MERGE_INPUTS", "build/finish/gds_inputs.txt")

# views named by the finish stage
views = {"tech": [], "lef": [], "gds": []}
with open(inputs_file) as handle:
    for line in handle:
        kind, path = line.split(None, 1)
        if kind not in views:
            sys.exit(f"{inputs_file}: unknown entry '{kind}'")
        path = path.strip()
        if not os.path.isfile(path):
            sys.exit(f"{inputs_file}: {path} does not exist")
        views[kind].append(path)
if len(views["tech"]) != 1 or not views["lef"] or not views["gds"]:
    sys.exit(f"{inputs_file}: needs one tech file, LEF files and GDS files")

# DEF with cell outlines only
# The LEF paths are given in full, because the technology file would look for its LEFs beside the DEF
# and a DEF streamed that way loses its signal vias with only a warning.
technology = db.Technology()
technology.load(views["tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = views["lef"]
config.macro_resolution_mode = 2
config.macro_layout_files = views["gds"]
config.produce_regions = False
config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {len(list(top.each_inst()))} instances")

# every placed master needs a layout
missing = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.add(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} masters: {sorted(missing)[:20]}")

# pin shapes
# The DEF writer puts the block's pins on datatype 16 only. They are copied to the drawing datatype,
# or the metal under each pin would be missing from the GDS.
copied = 0
for layer_info in layout.layer_infos():
    if layer_info.datatype != 16 or layer_info.layer not in range(67, 73):
        continue
    source = layout.layer(layer_info)
    target = layout.layer(layer_info.layer, 20)
    shapes = top.shapes(source)
    top.shapes(target).insert(shapes)
    copied += shapes.size()
print(f"pin shapes copied to drawing: {copied}")
if copied == 0:
    sys.exit("no pin shapes found on datatype 16")

layout.write(gds_file)
print(f"wrote {gds_file}")
