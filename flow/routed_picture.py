# Routed layout picture

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Show the signal and grid metals over the outline, cells hidden
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
colors = {"M2": 0x3060d0, "M3": 0xd04030, "M4": 0x30a040, "M5": 0xe09020,
          "M6": 0x8040c0, "M7": 0x20a0c0, "M8": 0x909090, "M9": 0x606060}
for layer in view.each_layer():
    found = re.search(r"\b(M[2-7]) drawing", layer.name)
    layer.visible = bool(found)
    if found:
        layer.fill_color = colors[found.group(1)]
        layer.frame_color = colors[found.group(1)]
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write the picture
view.save_image(png_file, int(width), int(int(width) * 0.88))
print(f"routed_picture: wrote {png_file}")
