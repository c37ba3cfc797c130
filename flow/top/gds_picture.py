import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]

# VIEW
view = lay.LayoutView()
view.load_layout(os.environ["GDS_FILE"], True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# LAYERS
# The cells and the lowest metals fill the rows, so the SRAM columns show as the empty blocks among them. The upper
# grid would cover the whole die and is left out.
shown = {1, 2, 7, 10, 11, 12, 13, 19, 20, 30}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in shown
    node.next()

# IMAGE
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(os.environ["IMAGE"], width, height)
print("wrote %s (%d x %d)" % (os.environ["IMAGE"], width, height))
