# =============================================================================
# outline.py
# Tile outline for the target utilization from a placement
# =============================================================================

# openroad -python flow/vep_tile/outline.py PLACED.odb
#
# Utilization is the cell area, taps and buffers included and fill and decap
# excluded, over the core. The taps grow with the core and the other cells do
# not, so the core is the other cells' area over (target - tap density). The
# die is the core plus a 1.08 um margin on every side, in whole origin steps.

import math
import sys

import odb

TARGET = 0.57
MARGIN_UM = 1.08
STEP_X_UM = 0.432
STEP_Y_UM = 2.16

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()

# Areas of the placement
cells_um2 = 0.0
taps_um2 = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight() / um**2
    if name.startswith("TAPCELL"):
        taps_um2 += area
    elif not name.startswith(("FILLER", "DECAP")):
        cells_um2 += area
core = block.getCoreArea()
core_um2 = core.dx() * core.dy() / um**2
tap_density = taps_um2 / core_um2

# Core for the target, then the squarest outline on the origin grid whose
# utilization lies within a tenth of a point of it
wanted_um2 = cells_um2 / (TARGET - tap_density)
candidates = []
for rows in range(1, 200):
    die_height = rows * STEP_Y_UM
    core_height = die_height - 2 * MARGIN_UM
    if core_height <= 0:
        continue
    for rounding in (math.floor, math.ceil):
        die_width = rounding((wanted_um2 / core_height + 2 * MARGIN_UM) / STEP_X_UM) * STEP_X_UM
        core_area = (die_width - 2 * MARGIN_UM) * core_height
        utilization = (cells_um2 + tap_density * core_area) / core_area
        candidates.append((abs(die_width - die_height), abs(utilization - TARGET), die_width, die_height, utilization))
close = [one for one in candidates if one[1] <= 0.001] or sorted(candidates, key=lambda one: one[1])[:1]
best = min(close)

_, _, die_width, die_height, utilization = best
print(f"cells {cells_um2:.1f} um2, taps {taps_um2:.1f} um2 in {core_um2:.1f} um2 of core")
print(f"core for {TARGET:.0%}: {wanted_um2:.1f} um2")
print(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
print(f"export CORE_AREA = {MARGIN_UM} {MARGIN_UM} {die_width - MARGIN_UM:.3f} {die_height - MARGIN_UM:.3f}")
print(f"utilization {utilization:.2%}")
