import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Supply straps and rails hide the cells at this scale.
for layer in view.each_layer():
    if layer.source_name.startswith(("met1", "li1", "mcon", "via")):
        layer.visible = False

view.zoom_fit()
view.save_image(image, 1200, 1300)
