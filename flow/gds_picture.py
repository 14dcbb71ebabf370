import sys

import pya

# whole layout from the stream, every level of the hierarchy drawn
gds, layer_properties, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# only the layers named are drawn: the grid's metals would cover the partitions' contents
shown = {int(number) for number in sys.argv[5].split(",")}
layers = view.begin_layers()
while not layers.at_end():
    if layers.current().source_layer not in shown:
        node = layers.current().dup()
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height} pixels")
