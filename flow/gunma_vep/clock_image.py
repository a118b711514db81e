# =============================================================================
# clock_image.py
# PNG of the clock leaves in a window of the top
# =============================================================================

# openroad -python flow/gunma_vep/clock_image.py DATABASE PNG X0 Y0 X1 Y1
# Cells are drawn as grey boxes, registers in blue, clock buffers in black
# and the ECO's driver copies in red; the wires of the nets that the copies
# drive are orange, those of the nets that feed them green, inside the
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
canvas = picture.create_cell("clock")
styles = {"cell": 0xd8d8d8, "register": 0x8fb0e0, "wire": 0xe08020, "feed": 0x20a040, "buffer": 0x202020, "copy": 0xd01010}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(styles, start=1)}


def inside(box):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def draw(kind, box):
    clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
    canvas.shapes(layers[kind]).insert(kdb.Box(*clipped))


clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK" and not net.isSpecial()]
drivers = set()
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            drivers.add(iterm.getInst().getName())

counts = {"register": 0, "buffer": 0, "copy": 0}
for inst in block.getInsts():
    outline = inst.getBBox()
    box = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    master = inst.getMaster()
    if not inside(box) or master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = inst.getName()
    if name.startswith("eco_clock_split_"):
        kind = "copy"
    elif name in drivers:
        kind = "buffer"
    elif master.isSequential():
        kind = "register"
    else:
        kind = "cell"
    draw(kind, box)
    if kind in counts:
        counts[kind] += 1

for net in clock_nets:
    if net.getWire() is None:
        continue
    ends = [(iterm.isOutputSignal(), iterm.getInst().getName().startswith("eco_clock_split_")) for iterm in net.getITerms()]
    if (True, True) in ends:
        wire_kind = "wire"
    elif (False, True) in ends:
        wire_kind = "feed"
    else:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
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
            half = max(layer.getWidth() // 2, round(0.1 * um))
            box = (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                   max(last[0], point[0]) + half, max(last[1], point[1]) + half)
            if inside(box):
                draw(wire_kind, box)
        last = point

view = klay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (kind, colour) in enumerate(styles.items(), start=1):
    node = klay.LayerPropertiesNode()
    node.source = f"{index}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(kdb.DBox(*[value / um for value in window]))
height = 900
view.save_image(sys.argv[2], round(height * (window[2] - window[0]) / (window[3] - window[1])), height)
print(f"clock_image: {counts['register']} registers, {counts['buffer']} clock drivers, {counts['copy']} ECO copies in the window")
