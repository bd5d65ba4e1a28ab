# Kerikeri layout picture
import os
import pya

# Draw the whole die, top cell's shapes and cells' outlines only, to keep the file small
view = pya.LayoutView()
view.load_layout(os.environ["FINAL_GDS"], True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 640, 860)
print(f"picture: wrote {os.environ['PICTURE']}, {os.path.getsize(os.environ['PICTURE'])} bytes")
