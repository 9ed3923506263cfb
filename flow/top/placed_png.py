# Picture of the placed top: macros, cells and supply wires, from its DEF.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.produce_placement_blockages = True

layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png, 2000, 470)
