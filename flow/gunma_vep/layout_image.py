# =============================================================================
# layout_image.py
# PNG of a placed top, drawn with KLayout
# =============================================================================

# openroad -python flow/gunma_vep/layout_image.py DATABASE PNG
# Tiles, SRAMs and cells are drawn as boxes, with the placement blockages and
# the keep-out's obstructions; wires and taps are left out.

import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Boxes by kind
picture = kdb.Layout()
picture.dbu = 1.0 / block.getDbUnitsPerMicron()
canvas = picture.create_cell("gunma_vep")
styles = {"die": (0x000000, 1), "cell": (0x404040, 0), "tile": (0x6a8fd0, 0), "sram": (0xe08a2c, 0),
          "blockage": (0xd02020, 1), "keepout": (0x20a040, 4)}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(styles, start=1)}


def draw(kind, box):
    canvas.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


draw("die", block.getDieArea())
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name == "vep_tile":
        draw("tile", inst.getBBox())
    elif name.startswith("fakeregfile"):
        draw("sram", inst.getBBox())
    elif not name.startswith("TAPCELL"):
        draw("cell", inst.getBBox())
for blockage in block.getBlockages():
    draw("blockage", blockage.getBBox())
for obstruction in block.getObstructions():
    if obstruction.getBBox().getTechLayer().getName() == "M7":
        draw("keepout", obstruction.getBBox())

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
view.zoom_fit()
view.save_image(sys.argv[2], 900, 1068)
