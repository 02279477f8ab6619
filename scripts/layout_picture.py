# Layout picture of a DEF checkpoint: the grid on met4 and met5, and the signal wires too once routed
import os
import pya

kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_sram_macros/lef/"
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "sky130_fd_sc_hd.tlef",
    platform + "sky130_fd_sc_hd_merged.lef",
    kit + "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    kit + "sky130_sram_1kbyte_1rw1r_8x1024_8.lef",
]
options.lefdef_config.read_lef_with_def = False

# layer colours, lowest first, so that the upper metals are drawn over the lower
colours = {"met1": 0x9ec5e8, "met2": 0xd09bd0, "met3": 0x8fcf8f, "met4": 0xe8b070, "met5": 0x707070}
routed = os.environ.get("PICTURE_ROUTED", "0") == "1"
shown = ["met1", "met2", "met3", "met4", "met5"] if routed else ["met4", "met5"]

view = pya.LayoutView(True)
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("background-color", "#ffffff")
view.min_hier_levels = 0
view.max_hier_levels = 1

# Once routed, the standard cells' frames would hide the wires, so only the macros stay drawn.
if routed:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    standard = [instance for instance in top.each_inst() if instance.cell.name.startswith("sky130_fd_sc_hd__")]
    for instance in standard:
        instance.delete()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.visible = name in shown and "." not in properties.source.split("/")[0].split("@")[0][len(name):]
    if properties.visible and routed:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

# Spare groups, from a spare table (name, master, group, region, x, y in um): a red square of 24 um at each
# group's place, the mean of its cells' origins.
spares = os.environ.get("PICTURE_SPARES", "")
if spares:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    places = {}
    with open(spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["name", "master", "group", "region", "x", "y"]:
            raise SystemExit(f"{spares} is not a spare table")
        for line in handle:
            name, master, group, region, x, y = line.rstrip("\n").split("\t")
            places.setdefault((region, group), []).append((float(x), float(y)))
    if not places:
        raise SystemExit(f"{spares} lists no spares")
    marks = layout.layer(pya.LayerInfo(1000, 0, "spare groups"))
    for cells in places.values():
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        top.shapes(marks).insert(pya.DBox(x - 12, y - 12, x + 12, y + 12))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xd02020
    properties.frame_color = 0xd02020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"spare groups marked: {len(places)}")

    # Spares that a metal-only change used, from its table of used spares (name, master, use, distance):
    # a yellow square of 14 um on each, at its origin in the spare table.
    used = os.environ.get("PICTURE_USED", "")
    if used:
        origins = {}
        with open(spares) as handle:
            handle.readline()
            for line in handle:
                name, master, group, region, x, y = line.rstrip("\n").split("\t")
                origins[name] = (float(x), float(y))
        with open(used) as handle:
            if handle.readline().rstrip("\n").split("\t") != ["name", "master", "use", "distance_um"]:
                raise SystemExit(f"{used} is not a table of used spares")
            names = [line.split("\t")[0] for line in handle if line.strip()]
        missing = [name for name in names if name not in origins]
        if missing or not names:
            raise SystemExit(f"used spares missing from {spares}: {missing[:5]}" if missing else f"{used} lists none")
        used_marks = layout.layer(pya.LayerInfo(1001, 0, "used spares"))
        for name in names:
            x, y = origins[name]
            top.shapes(used_marks).insert(pya.DBox(x - 7, y - 7, x + 7, y + 7))
        properties = pya.LayerPropertiesNode()
        properties.source = "1001/0@1"
        properties.fill_color = 0xf0d020
        properties.frame_color = 0xf0d020
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        print(f"used spares marked: {len(names)}")

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1000, 780)
