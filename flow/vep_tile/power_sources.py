# =============================================================================
# power_sources.py
# Tile supply feed points under the top's via stacks
# =============================================================================

# The top's tile grid joins the tile's M5 straps to its M8 straps by stacks of
# cuts from M5 up. The tile's own drop is taken with the supply fed only at
# those stacks, so the table printed here is the [power] sources of
# signoff/vep_tile.toml; run it again on the top's routed database whenever
# the top's grid or the tile placement changes:
#   openroad -python flow/vep_tile/power_sources.py 6_final.odb \
#     [--tile-db build/flow_tile/results/asap7/vep_tile/base/6_final.odb]
#
# Every placement of the tile is compared. The table holds only the points
# that every placement has, because one master is signed off for all of them:
# a stack that some placement lacks cannot feed the tile there, and removing
# feed points never lowers the drop. The counts of each placement go to
# standard error.

import argparse
import os
import sys

import odb

MASTER = "vep_tile"
NETS = ("VDD", "VSS")
BOTTOM = "M5"
TOP = "M8"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TILE_DB = os.path.join(ROOT, "build/flow_tile/results/asap7/vep_tile/base/6_final.odb")


def fail(message):
    print(f"power_sources.py: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    # openroad -python turns sys.exit into a traceback
    os._exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {path}")
    return db.getChip().getBlock()


def overlaps(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


arguments = argparse.ArgumentParser(prog="power_sources.py")
arguments.add_argument("top_db")
arguments.add_argument("--tile-db", default=TILE_DB)
options = arguments.parse_args()

top = read_block(options.top_db)
um = top.getDbUnitsPerMicron()
tiles = [inst for inst in top.getInsts() if inst.getMaster().getName() == MASTER]
if not tiles:
    fail(f"no instance of {MASTER} in {options.top_db}")
labels = {inst.getName(): inst.getName().replace("\\", "") for inst in tiles}

# =============================================================================
# Via stacks of the top by net
# =============================================================================

# A via is kept as its cut area and its shapes on the layers below and above
# it, in the top's coordinates.
vias = {}
for name in NETS:
    net = top.findNet(name)
    if net is None:
        fail(f"no net {name} in {options.top_db}")
    vias[name] = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            bottom = via.getBottomLayer().getName()
            upper = via.getTopLayer().getName()
            shapes = {}
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                kind = "cut" if layer.getType() == "CUT" else layer.getName()
                rect = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                old = shapes.get(kind, rect)
                shapes[kind] = (min(old[0], rect[0]), min(old[1], rect[1]),
                                max(old[2], rect[2]), max(old[3], rect[3]))
            vias[name].append((bottom, upper, shapes))

# =============================================================================
# Stacks on each placement, in the tile's coordinates
# =============================================================================

# A stack starts at a via whose bottom layer is M5 with no via below it on
# the same net, and climbs through vias that share its metal up to M8. Its
# centre is the centre of the M5 cuts.
points = {name: {} for name in NETS}
for inst in tiles:
    outline = inst.getBBox()
    area = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
    inverse = inst.getTransform()
    inverse.invert()
    for name in NETS:
        local = [via for via in vias[name] if overlaps(via[2]["cut"], area)]
        found = set()
        for bottom, upper, shapes in local:
            cut = shapes["cut"]
            center_x = (cut[0] + cut[2]) // 2
            center_y = (cut[1] + cut[3]) // 2
            if bottom != BOTTOM or not (area[0] <= center_x <= area[2] and area[1] <= center_y <= area[3]):
                continue
            if any(below[1] == BOTTOM and overlaps(below[2][BOTTOM], shapes[BOTTOM]) for below in local):
                continue
            layer, metal = upper, shapes[upper]
            while layer != TOP:
                step = [via for via in local if via[0] == layer and overlaps(via[2][layer], metal)]
                if not step:
                    break
                layer, metal = step[0][1], step[0][2][step[0][1]]
            if layer != TOP:
                continue
            point = odb.Point(center_x, center_y)
            inverse.apply(point)
            found.add((point.x(), point.y()))
        if not found:
            fail(f"no {BOTTOM} to {TOP} stack of {name} on {labels[inst.getName()]}")
        points[name][inst.getName()] = found

# =============================================================================
# Points common to every placement
# =============================================================================

common = {}
for name in NETS:
    common[name] = set.intersection(*points[name].values())
    if not common[name]:
        fail(f"no {name} stack lies at the same place on every {MASTER}")
    print(f"# {name}: {len(common[name])} points common to {len(tiles)} placements", file=sys.stderr)
    for inst in tiles:
        found = points[name][inst.getName()]
        print(f"#   {labels[inst.getName()]} {inst.getOrient()}: {len(found)} stacks,"
              f" {len(found - common[name])} not common", file=sys.stderr)

# =============================================================================
# Check against the tile's own wires
# =============================================================================

tile = read_block(options.tile_db)
if tile.getName() != MASTER:
    fail(f"{options.tile_db} holds {tile.getName()}, not {MASTER}")
if tile.getDbUnitsPerMicron() != um:
    fail(f"{options.tile_db} and {options.top_db} differ in database units")
# The Rect binding has no destructor, and SWIG would print a warning into the
# table at exit
die = tile.getDieArea()
die.thisown = False
master = tiles[0].getMaster()
if (die.dx(), die.dy()) != (master.getWidth(), master.getHeight()):
    fail(f"die of {options.tile_db} differs from the {MASTER} macro")

for name in NETS:
    net = tile.findNet(name)
    if net is None:
        fail(f"no net {name} in {options.tile_db}")
    wires = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == BOTTOM:
                wires.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == BOTTOM:
                    wires.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    stray = [(x, y) for x, y in sorted(common[name])
             if not any(overlaps((x + die.xMin(), y + die.yMin()) * 2, wire) for wire in wires)]
    if stray:
        listed = ", ".join(f"({x / um}, {y / um})" for x, y in stray[:4])
        fail(f"{len(stray)} {name} points lie on no {BOTTOM} wire of {name} in {options.tile_db}: {listed}")

# =============================================================================
# Table
# =============================================================================

print("[power]")
for name in NETS:
    entries = [f'["{BOTTOM}", {round((x + die.xMin()) / um, 3)}, {round((y + die.yMin()) / um, 3)}]'
               for x, y in sorted(common[name])]
    print(f"sources.{name} = [")
    for index in range(0, len(entries), 4):
        print("  " + ", ".join(entries[index:index + 4]) + ",")
    print("]")
