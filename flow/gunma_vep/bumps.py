# =============================================================================
# bumps.py
# Supply feed points under the chip's bumps, for sign-off
# =============================================================================

# Each rail's bumps stand 50 um apart in both directions, VSS offset by half
# a pitch from VDD in x and y, with the lattice's origin at the macro's
# origin. VSS bumps so lie on the south and west edges, and only the part of
# their pads over the macro feeds it. A bump is modelled as points on the M9
# straps of its net under its 16 um pad, 4 um apart along each strap. The table printed here is
# the [power] sources of signoff/gunma_vep.toml; run it again on the grid's
# database whenever the outline or the mesh changes:
#   openroad -python flow/gunma_vep/bumps.py 2_4_floorplan_pdn.odb

import sys

import odb

BUMP_PITCH = 50.0
BUMP_START = {"VDD": (25.0, 25.0), "VSS": (0.0, 0.0)}
PAD = 16.0
STEP = 4.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / um
height = die.dy() / um

print("[power]")
for name, (start_x, start_y) in BUMP_START.items():
    straps = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append((box.xMin() / um, box.xMax() / um, box.yMin() / um, box.yMax() / um))
    points = []
    y = start_y
    while y < height:
        x = start_x
        while x < width:
            for left, right, bottom, top in straps:
                if right < x - PAD / 2 or left > x + PAD / 2:
                    continue
                center = round((left + right) / 2, 3)
                offset = -PAD / 2
                while offset <= PAD / 2:
                    if bottom <= y + offset <= top:
                        points.append(f'["M9", {center}, {round(y + offset, 3)}]')
                    offset += STEP
            x += BUMP_PITCH
        y += BUMP_PITCH
    print(f"sources.{name} = [")
    for index in range(0, len(points), 6):
        print("  " + ", ".join(points[index:index + 6]) + ",")
    print("]")
