# Layout picture of a placed or routed block
#   klayout -zz -rd def_file=X.def -rd out_file=X.png [-rd extra_lefs="a.lef b.lef"] [-rd hide="M1 M2"] [-rd size="1000x900"] -r scripts/layout_picture.py
import os

import pya

# Read the kit's technology, cells and macros, then any extra abstracts
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lefs = [platform + "/asap7_tech_1x_201209.lef"]
lefs += sorted(platform + "/" + name for name in os.listdir(platform) if name.endswith(".lef") and "tech" not in name)
lefs += [name for name in globals().get("extra_lefs", "").split() if name]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

# Draw cells and macros with the routing layers, without the supply rails
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
hidden = tuple(globals().get("hide", "M1 M2 V1").split())
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source.split("@")[0].split(" ")[0] in hidden or node.name in hidden:
        node.visible = False
        view.set_layer_properties(layer, node)
    layer.next()
view.zoom_fit()

width, height = (int(number) for number in globals().get("size", "1000x900").split("x"))
view.save_image(out_file, width, height)
print(f"picture: {out_file}")
