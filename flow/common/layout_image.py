# Layout picture of a merged GDS

import os
import sys
import klayout.lay as lay

layout, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Show the routing layers as solid colours on black, upper layers last, the hierarchy expanded
metals = [(20, 0x2060ff), (30, 0x20c040), (40, 0xff4040), (50, 0xffb020), (60, 0xc060ff), (70, 0x40e0e0),
          (80, 0xa0a0a0), (90, 0xffffff)]
print(f"layout_image: reading {layout}")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
index = view.load_layout(layout, True)
view.clear_layers()
for number, color in metals:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Keep the picture's shape that of the layout
box = view.box()
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"layout_image: wrote {picture}, {width} x {height}")
