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
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1000, 780)
