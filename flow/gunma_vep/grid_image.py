# =============================================================================
# grid_image.py
# PNG of the power grid in a window of the top
# =============================================================================

# openroad -python flow/gunma_vep/grid_image.py DATABASE PNG X0 Y0 X1 Y1
# SRAMs, tiles and cells are drawn as boxes, with the M3 and M8 straps of
# both nets and the stacks from M3 and M5 up (the SRAM grid's), inside the
# window given in um.

import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()
window = [round(float(value) * um) for value in sys.argv[3:7]]

picture = kdb.Layout()
picture.dbu = 1.0 / um
canvas = picture.create_cell("grid")
styles = {"cell": (0xb0b0b0, 0), "tile": (0x6a8fd0, 0), "sram": (0xe08a2c, 0),
          "VDD_M3": (0xc00000, 0), "VSS_M3": (0x0000c0, 0),
          "VDD_M8": (0xff8080, 1), "VSS_M8": (0x8080ff, 1), "stack": (0x000000, 0)}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(styles, start=1)}


def inside(box):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def draw(kind, box):
    clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
    canvas.shapes(layers[kind]).insert(kdb.Box(*clipped))


# Instances
for inst in block.getInsts():
    outline = inst.getBBox()
    box = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    if not inside(box):
        continue
    name = inst.getMaster().getName()
    if name == "vep_tile":
        draw("tile", box)
    elif name.startswith("fakeregfile"):
        draw("sram", box)
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        draw("cell", box)

# Straps and stacks
for net_name in ("VDD", "VSS"):
    for swire in block.findNet(net_name).getSWires():
        for shape in swire.getWires():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if not inside(box):
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                if via.getBottomLayer().getName() in ("M3", "M5", "M6"):
                    draw("stack", box)
            elif shape.getTechLayer().getName() in ("M3", "M8"):
                draw(f"{net_name}_{shape.getTechLayer().getName()}", box)

# Drawing
view = klay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (kind, (colour, pattern)) in enumerate(styles.items(), start=1):
    node = klay.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(kdb.DBox(*[value / um for value in window]))
view.save_image(sys.argv[2], 900, round(900 * (window[3] - window[1]) / (window[2] - window[0])))
