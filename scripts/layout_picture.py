# ==============================================================================
# layout_picture.py : PNG of the boxes that layout_picture.tcl wrote
# ==============================================================================

import os

import pya

boxes = os.environ["PICTURE_BOXES"]
image = os.environ["PICTURE_PNG"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# Layers and colours
styles = {
    "die":   (1, 0xffffff, 0x000000),
    "cell":  (2, 0x9db8d9, 0x9db8d9),
    "macro": (3, 0xe0a060, 0x804000),
    "pin":   (4, 0xc00000, 0xc00000),
}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(number) for number in numbers)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.add_empty_layout() if hasattr(view, "add_empty_layout") else None
view.show_layout(layout, False)
for kind, (number, fill, frame) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 640)
print(f"[picture] {image}")
