# Placement picture
import os
import pya

colors = {"die": 0xffffff, "pad": 0x808080, "macro": 0x303030, "cell": 0xc0c0c0, "front": 0x2ca02c,
          "dispatch": 0xd62728, "context_store": 0x8c564b, "spi_regs": 0x7f7f7f, "packer": 0x9467bd,
          "lane0": 0x1f77b4, "lane1": 0xff7f0e, "lane2": 0x17becf, "lane3": 0xbcbd22, "lane4": 0xe377c2,
          "lane5": 0x6baed6}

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
