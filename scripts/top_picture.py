# Layout picture of a GDS, drawn by klayout -zz -r scripts/top_picture.py -rd gds=IN -rd png=OUT -rd lyp=LAYERS
# (optionally -rd size=WIDTHxHEIGHT in pixels)
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Wells, diffusion and the lowest metals fill every row and hide the structure at this scale.
for layer in view.each_layer():
    if layer.source_layer in (1, 5, 7, 8, 31, 14):
        layer.visible = False

width, height = (int(value) for value in globals().get('size', '1200x600').split('x'))
view.save_image_with_options(png, width, height, 0, 0, 0, pya.DBox(), False)
