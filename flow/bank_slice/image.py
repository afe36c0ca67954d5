# Placement picture of the slice
import pya

# Read the DEF beside the flow's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
view.clear_layers()

# Show halos, cells, macros and pins only
def show(layer, datatype, level, frame, fill, pattern):
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layer, datatype)
    props.set_lower_hier_level(level, False)
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

show(32, 0, 0, 0xe0b0b0, 0xe0b0b0, 0)
show(31, 0, 1, 0x4070b0, 0x80a0d0, 0)
show(18, 3, 1, 0x606060, 0xa0a0a0, 0)
show(20, 2, 0, 0xe08000, 0xe08000, 0)

# Write the picture
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1000, 700)
print("image: wrote %s" % out)
