import sys

import klayout.lay as lay

gds_path, layer_properties, image_path = sys.argv[1:4]
WIDTH = 1000

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(image_path, WIDTH, height)
print(f"wrote {image_path} ({WIDTH} x {height})")
