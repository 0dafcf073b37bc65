# ROUTED LAYOUT PICTURE
# The signal layers M3 to M7 of the final GDS, each in its own colour (M2
# holds the rails and would cover the rest):
# klayout -zz -r scripts/routed_picture.py -rd input=GDS -rd output=PNG
import klayout.lay as lay

LAYERS = [
    ("30/0", "#a6cee3"),   # M3
    ("40/0", "#33a02c"),   # M4
    ("50/0", "#ff7f00"),   # M5
    ("60/0", "#e31a1c"),   # M6
    ("70/0", "#6a3d9a"),   # M7
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input, False)
view.clear_layers()
for source, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(output, 900, 620)
