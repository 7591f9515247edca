import os

import pya

out = os.environ["FLOW_OUT"]
# the stage whose DEF is drawn: 3_place by default, 6_final for the routed die
stage = os.environ.get("IMAGE_STAGE", "3_place")
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# lef views, read where they lie
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{platform}/lef/bondpad_70x70.lef",
]
options.lefdef_config.read_lef_with_def = False

# picture of the whole die
view = pya.LayoutView()
view.load_layout(f"{out}/{stage}.def", options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.max_hier()
view.zoom_fit()
view.save_image(f"{out}/{stage}_layout.png", 1200, 1200)
print("LAYOUT image written")
