#!/usr/bin/env python3
"""Layout picture of the final GDS."""
import sys

import klayout.db as db
import klayout.lay as lay

# Arguments: GDS, layer properties, picture, width in pixels
gds, properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

# Draw every layer of the top cell with the platform's colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Keep the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"layout picture: wrote {picture} ({width} x {height} pixels)")
