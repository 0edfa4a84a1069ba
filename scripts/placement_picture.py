# Placement picture of the base and cut revisions, cells coloured by top-level unit, for the README
# Run as: openroad -python -exit scripts/placement_picture.py with XCOR_BASE_DB, XCOR_CUT_DB, XCOR_RUN
# and XCOR_PICTURE set (openroad's Python has odb, and the KLayout module draws).
import os
import re
import struct
import sys
import zlib

import odb
import klayout.db as kdb
import klayout.lay as lay

run = os.environ["XCOR_RUN"]
picture = os.environ["XCOR_PICTURE"]
width = int(os.environ.get("XCOR_PICTURE_WIDTH", "1400"))
if not run:
    sys.exit("placement_picture: XCOR_RUN names no run")

# unit colours
# Shades of one blue for the banks, which then read as one cluster.
colours = {
    "u_input": 0x8c564b,
    "u_model_port": 0xe377c2,
    "u_delay_nco": 0x2ca02c,
    "u_delay_buffer": 0x17becf,
    "u_interpolator": 0xbcbd22,
    "u_pair_out": 0x000000,
    "u_lag_array": 0xd62728,
    "u_bank_0": 0x1f3f9f,
    "u_bank_1": 0x3366cc,
    "u_bank_2": 0x5c8ae6,
    "u_bank_3": 0x8fb0f0,
    "u_subint_table": 0xff7f0e,
    "u_tracker": 0x9467bd,
    "u_readout": 0x00a0a0,
    "u_ring_node": 0xc0307a,
    "u_config_cdc": 0xe0b000,
    "u_core_reset": 0x404040,
    "u_ring_reset": 0x7a4a00,
}
spare_colours = [0x7f7f7f, 0x6b8e23, 0x8b0000, 0x4682b4]
top_level = "top level (tree, repair)"
top_colour = 0xb0b0b0

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
unit_layers = {}


def unit_layer(unit):
    if unit not in unit_layers:
        unit_layers[unit] = layout.layer(100 + len(unit_layers), 0, unit)
    return unit_layers[unit]


outline_layer = layout.layer(1, 0, "outline")
macro_layer = layout.layer(2, 0, "macros")
strip_layer = layout.layer(3, 0, "strip")
text_layer = layout.layer(4, 0, "text")


def label(text, x, y, size, halign=kdb.HAlign.HAlignLeft):
    shape = kdb.Text(text, kdb.Trans(kdb.Point(int(x), int(y))), int(size), -1)
    shape.halign = halign
    shape.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


def draw(database, name, offset):
    if not os.path.isfile(database):
        sys.exit(f"placement_picture: no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = 1000 // block.getDefUnits()
    die = block.getDieArea()
    shift = kdb.Vector(0, offset)

    def box(rect):
        return kdb.Box(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale).moved(shift)

    outline = box(die)
    top.shapes(outline_layer).insert(outline)
    placed = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        inst_name = inst.getName()
        # Escaped slashes belong to tree and repair cell names at the top level, not to the hierarchy.
        hierarchy = re.split(r"(?<!\\)/", inst_name)
        if master.isBlock():
            shape = box(inst.getBBox())
            top.shapes(macro_layer).insert(shape)
            number = re.findall(r"\d+", hierarchy[0] + hierarchy[1])[0]
            text = ("bank " if hierarchy[0].startswith("u_bank") else "delay ") + number
            label(text, shape.center().x, shape.center().y, 50000, kdb.HAlign.HAlignCenter)
            macros += 1
            continue
        unit = hierarchy[0] if len(hierarchy) > 1 else top_level
        top.shapes(unit_layer(unit)).insert(box(inst.getBBox()))
        placed += 1
    if placed == 0 or macros == 0:
        sys.exit(f"placement_picture: {database} holds {placed} placed cells and {macros} macros")
    height = die.yMax() - die.yMin()
    label(f"{name} revision, run {run}: die {die.dx() / block.getDefUnits():,.2f} x {height / block.getDefUnits():,.2f} um,"
          f" {placed:,} placed cells without fill and taps", outline.left, outline.top + 45000, 50000)
    return outline


gap = 220000
base_outline = draw(os.environ["XCOR_BASE_DB"], "base", 0)
cut_outline = draw(os.environ["XCOR_CUT_DB"], "cut", -(base_outline.height() + base_outline.bottom + gap))

# strip taken by the tone-extraction block in the cut
strip = kdb.Box(cut_outline.left, cut_outline.top - base_outline.height(), cut_outline.right, cut_outline.bottom)
top.shapes(strip_layer).insert(strip)
label(f"strip of the tone-extraction block, {strip.height() / 1000:.2f} um", strip.left + 20000,
      strip.bottom - 45000, 50000)

# legend
units = sorted(unit_layers, key=lambda unit: (unit == top_level, unit))
column_x = base_outline.right + 120000
row_y = base_outline.top - 40000
for unit in units:
    swatch = kdb.Box(column_x, row_y - 20000, column_x + 40000, row_y + 20000)
    top.shapes(unit_layer(unit)).insert(swatch)
    label(unit, column_x + 60000, row_y, 50000)
    row_y -= 70000
top.shapes(macro_layer).insert(kdb.Box(column_x, row_y - 20000, column_x + 40000, row_y + 20000))
label("SRAM macro", column_x + 60000, row_y, 50000)

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_index, fill, frame, dither, width_px=1):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width_px
    view.insert_layer(view.end_layers(), properties)


spare = iter(spare_colours)
for unit, layer_index in unit_layers.items():
    colour = top_colour if unit == top_level else colours.get(unit)
    if colour is None:
        colour = next(spare, 0x7f7f7f)
    show(layer_index, colour, colour, 0)
show(strip_layer, 0xd0d0d0, 0x808080, 5)
show(macro_layer, 0xf4f4f4, 0x202020, 0, 2)
show(outline_layer, 0xffffff, 0x000000, 1, 2)
show(text_layer, 0x000000, 0x000000, 0)

# KLayout's bitmap font does not scale and texts have no extent, so room is kept for the legend's words.
whole = top.bbox().enlarged(40000, 40000)
whole = kdb.Box(whole.left, whole.bottom, whole.right + 520000, whole.top)
height = int(width * whole.height() / whole.width())
view.resize(width, height)
view.zoom_box(whole.to_dtype(layout.dbu))
view.save_image(picture, width, height)

# generator note in the PNG, after its header chunk
note = f"Comment\0Generated by scripts/placement_picture.py from the final databases of run {run}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(picture, "rb") as stream:
    data = stream.read()
header_end = 8 + 8 + 13 + 4
with open(picture, "wb") as stream:
    stream.write(data[:header_end] + chunk + data[header_end:])
print(f"placement_picture: {picture} ({width} x {height} px) from run {run}")
