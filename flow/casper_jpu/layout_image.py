# Placed top picture

import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
results = os.environ["TOP_RESULTS"]
image = os.environ["TOP_IMAGE"]

# Read the placed DEF over the kit's and the slice's LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    os.environ["SLICE_VIEWS"] + "/bank_slice.lef",
]
view = lay.LayoutView()
view.load_layout(results + "/3_place.def", options, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")

# Draw the whole strip about 300 pixels wide
view.max_hier()
view.zoom_fit()
os.makedirs(os.path.dirname(image), exist_ok=True)
view.save_image(image, 300, 1800)
print("Wrote " + image)
