"""Routed layout picture: $PYTHON_EXE scripts/gds_png.py GDS OUT.png"""
import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 900)
