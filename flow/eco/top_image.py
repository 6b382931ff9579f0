import pya

# The merged GDS of the reassembled top holds the changed partition's layout in each copy. Layers
# below met2 (wells, diffusion, poly, li1 and met1) hide the routing at this scale and are not drawn.
view = pya.LayoutView()
view.load_layout(layout, True)
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer < 69:
        layer.visible = False
view.zoom_fit()
view.save_image(image, 1200, 1300)
