# ------------------------------------------------------------------------------
# layout_image.py  Layout picture of a placed DEF in KLayout
# ------------------------------------------------------------------------------

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (250/0)"
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]

view = pya.LayoutView()
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(design_def, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")

# Cell outlines are not in the kit's layer list
outline = pya.LayerPropertiesNode()
outline.source = "250/0"
outline.fill_color = 0x4060a0
outline.frame_color = 0x203060
outline.dither_pattern = 0
view.insert_layer(view.begin_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1000)
print("wrote " + image)
