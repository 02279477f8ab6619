# Layout picture of a DEF checkpoint: cells drawn as frames, the grid on met4 and met5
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

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("background-color", "#ffffff")
view.min_hier_levels = 0
view.max_hier_levels = 1
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in ("met4", "met5") or "met4.5" in properties.source or "met5." in properties.source
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1000, 780)
