# Placement picture
import os
import pya

colors = {"die": 0xffffff, "pad": 0x808080, "macro": 0x3060c0, "cell": 0xd08030}

# Read the boxes dumped from the database
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0 // 1, y0 // 1, x1 // 1, y1 // 1))

# Draw each kind in its own colour
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color if kind != "die" else 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 480, 660)
print(f"placement_picture: wrote {os.environ['PICTURE']}, {os.path.getsize(os.environ['PICTURE'])} bytes")
