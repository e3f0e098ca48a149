# ==============================================================================
# picture.py : layout picture of a routed level
# ==============================================================================

import os

import pya

level = os.environ["FLOW_LEVEL"]
build = os.path.join(os.environ["FLOW_BUILD_ROOT"], level)
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
image_dir = os.path.join(os.getcwd(), "doc", "images")
os.makedirs(image_dir, exist_ok=True)

view = pya.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), False)
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
view.max_hier()

# Cell outlines and the die area are hatched over everything, so only metal,
# vias and the macros' own shapes are drawn.
hidden_layers = {100, 235}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden_layers or properties.source_datatype not in (0,):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.path.join(image_dir, f"{level}.png"), 900, 600)
print(f"[picture] {level}.png written")
