"""Routed layout picture: $PYTHON_EXE scripts/gds_png.py GDS OUT.png

Shows the routing metals M2 to M7 (GDS layers 20, 30, 40, 50, 60 and 70 of
the platform's map) and the macros' boundary layer; the implant, well,
M8/M9 strap and cell layers would cover the wires.
"""
import sys

import klayout.lay as lay

SHOWN = {20, 30, 40, 50, 60, 70, 235}

gds, out = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
shown = 0
it = view.begin_layers()
while not it.at_end():
    props = it.current().dup()
    props.visible = props.source_layer in SHOWN
    shown += props.visible
    view.set_layer_properties(it, props)
    it.next()
if shown == 0:
    sys.exit("gds_png: none of the routing layers is in the GDS")
view.zoom_fit()
view.save_image(out, 900, 900)
