# Layout picture of a GDS for the README and run records
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd png=OUT.png [-rd width=1600]
import pya

width = int(globals().get("width", "1600"))
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# layers: cells and macros dim, metals in their usual colours
colours = {(68, 20): 0x3050c0, (69, 20): 0xc03030, (70, 20): 0x30a030, (71, 20): 0xa060c0, (72, 20): 0xd09020}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = (node.source_layer, node.source_datatype)
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 2
        node.visible = True
    else:
        node.visible = key in ((235, 4), (81, 4))
        node.fill_color = 0x909090
        node.frame_color = 0x606060
    layer.next()

top = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(width * top.height() / max(top.width(), 1e-3)))
view.resize(width, height)
view.zoom_box(top)
view.save_image(png, width, height)
