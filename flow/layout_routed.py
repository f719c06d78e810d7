import re
import sys

import klayout.lay as lay

gds_path, layer_properties, image_path = sys.argv[1:4]
WIDTH = 1000

# Only the drawn routing layers M2 to M9 are shown, so that wires and straps
# are not hidden under the cells' own layers.
SHOWN = re.compile(r"^\d+\s*/\s*0\s+M[2-9] drawing$")

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = bool(SHOWN.match(properties.name))
    view.set_layer_properties(layers, properties)
    layers.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(WIDTH * box.height() / box.width())
view.save_image(image_path, WIDTH, height)
print(f"wrote {image_path} ({WIDTH} x {height})")
