# Layout picture of a GDS
#
# klayout -zz -r flow/gds_picture.py -rd gds=... -rd png=... -rd pixels=...

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Show the metal layers and the cell outlines only, because the device layers of 100,000
# cells turn a small picture grey.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source_name if hasattr(node, "source_name") else ""
    node.visible = any(node.name.startswith(metal + ".") or node.name == metal or node.name.startswith(metal + " ") for metal in shown) and "drawing" in node.name
    layers.next()
view.zoom_fit()
width = int(pixels)
box = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: wrote {png}, {width} x {height} pixels")
