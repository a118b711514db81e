# =============================================================================
# tile_gds.py
# Tile GDS with its own via cell names, for the top's merge
# =============================================================================

# Run as: klayout -b -r tile_gds.py -rd source=TILE.gds -rd target=OUT.gds
#
# Both levels' routers write generated vias under the same names (such as
# VIA_VIA45_1_2_58_58) with different shapes. The top's GDS merge reads the
# top's DEF first and keeps its cells of a given name, so the tile's vias
# would take the top's shapes (run P7: LVS found vep_tile not drawn as in
# its library). The tile's via cells are renamed with the tile's name in
# front; no shape changes.

import pya

layout = pya.Layout()
layout.read(source)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1

if renamed == 0:
    raise SystemExit(f"tile_gds.py: no via cell found in {source}")  # noqa: F821

layout.write(target)  # noqa: F821
print(f"tile_gds.py: {renamed} via cells of {top.name} renamed in {target}")  # noqa: F821
