# Layout picture of a GDS, or of a routed DEF with its LEFs, for the README and run records
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd png=OUT.png [-rd width=1600]
#     or: klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd lefs=A.lef,B.lef -rd png=OUT.png
import os
import pya

width = int(globals().get("width", "1600"))
view = pya.LayoutView()
if "def" in globals():
    options = pya.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    # KLayout counts relative LEF paths from the DEF's folder.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
    view.load_layout(globals()["def"], options, 0)
else:
    view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# layers: cells and macros dim, metals in their usual colours
# A DEF names its layers, where a GDS numbers them.
colours = {(68, 20): 0x3050c0, (69, 20): 0xc03030, (70, 20): 0x30a030, (71, 20): 0xa060c0, (72, 20): 0xd09020}
named = {"met1": 0x3050c0, "met2": 0xc03030, "met3": 0x30a030, "met4": 0xa060c0, "met5": 0xd09020}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = (node.source_layer, node.source_datatype)
    name = node.source_name
    colour = colours.get(key, named.get(name))
    if colour is not None:
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 2
        node.visible = True
    else:
        node.visible = key in ((235, 4), (81, 4)) or name in ("OUTLINE", "PR_bndry")
        node.fill_color = 0x909090
        node.frame_color = 0x606060
    layer.next()

top = view.active_cellview().layout().top_cell().dbbox()
height = max(200, int(width * top.height() / max(top.width(), 1e-3)))
view.resize(width, height)
view.zoom_box(top)
view.save_image(png, width, height)
