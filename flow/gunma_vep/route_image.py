# =============================================================================
# route_image.py
# PNG of the signal routing in a window of the top
# =============================================================================

# openroad -python flow/gunma_vep/route_image.py DATABASE PNG X0 Y0 X1 Y1
# Tiles and cells are drawn as boxes, the tile links on M4 and M5 in colour
# of their own and every other signal wire on M2 to M7 in grey, inside the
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
canvas = picture.create_cell("route")
styles = {"tile": (0xc8d6f0, 0), "cell": (0xd8d8d8, 0), "wire": (0x909090, 0),
          "link_M4": (0xd02020, 0), "link_M5": (0x2060d0, 0)}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(styles, start=1)}


def inside(box):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def draw(kind, box):
    clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
    canvas.shapes(layers[kind]).insert(kdb.Box(*clipped))


# Instances
tile_master = db.findMaster("vep_tile")
for inst in block.getInsts():
    outline = inst.getBBox()
    box = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    if not inside(box):
        continue
    if inst.getMaster() == tile_master:
        draw("tile", box)
    elif not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        draw("cell", box)

# Signal wires, links apart
links = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    iterms = net.getITerms()
    link = (len(iterms) == 2 and not net.getBTerms() and all(iterm.getInst().getMaster() == tile_master for iterm in iterms)
            and iterms[0].getInst() != iterms[1].getInst())
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    drawn = False
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
            continue
        if opcode not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            continue
        point = tuple(decoder.getPoint()[:2]) if opcode == odb.dbWireDecoder.POINT else tuple(decoder.getPoint_ext()[:2])
        if last is not None and point != last:
            half = layer.getWidth() // 2
            box = (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                   max(last[0], point[0]) + half, max(last[1], point[1]) + half)
            name = layer.getName()
            if inside(box):
                if link and name in ("M4", "M5"):
                    draw(f"link_{name}", box)
                    drawn = True
                elif name in ("M2", "M3", "M4", "M5", "M6", "M7"):
                    draw("wire", box)
        last = point
    links += drawn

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
print(f"route_image: {links} tile links in the window")
