# ============================================================================
# draw_layout.py
# Layout picture of a GDS with the kit's layer colours
# ============================================================================
# klayout -zz -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png -rd size=800 -r draw_layout.py
import re

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# ---- metal layers only
# Wells, implants and the cells' own layers cover the whole core and would
# hide the wiring, so only the drawn metals from M3 up are shown, solid.
metal = re.compile(r"\bM[3-9]\s+drawing")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = bool(metal.search(properties.name))
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

pixels = int(size)
view.save_image(png, pixels, pixels)
