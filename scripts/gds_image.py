# Routed layout picture from a GDS: $PYTHON_EXE scripts/gds_image.py IN.gds OUT.png
# Metal2 green, Metal3 blue, Metal4 orange, Metal5 violet, TopMetal1 and TopMetal2 grey.
import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
colors = {(10, 0): 0x30A030, (30, 0): 0x3070D0, (50, 0): 0xD08030, (67, 0): 0xA040A0,
          (126, 0): 0x606060, (134, 0): 0x808080}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    color = colors.get((props.source_layer, props.source_datatype))
    props.visible = color is not None
    if color is not None:
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(out, 900, 600)
print(f"wrote {out}")
