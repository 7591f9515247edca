import os

import pya

# the final GDS with the kit's cells, seal ring and fill, without text, cell
# frames or the names of cells that hold no shapes, for the README
out = os.environ["FLOW_OUT"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

view = pya.LayoutView()
view.load_layout(f"{out}/6_final.gds", True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(f"{out}/reports/6_final_gds.png", 800, 800)
print("GDS image written")
