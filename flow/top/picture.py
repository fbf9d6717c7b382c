# PNG of the top's merged GDS, routing layers M2 to M9 only. Run as:
# klayout -zz -r flow/top/picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE
import re

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    visible = bool(re.search(r"\bM[2-9] drawing$", layer.name or ""))
    layer.visible = visible
    shown += visible
    iterator.next()
if not shown:
    raise SystemExit(f"no routing layer named in {lyp}")
view.zoom_fit()
view.save_image(png, 1600, 900)
print(f"wrote {png} with {shown} layers")
