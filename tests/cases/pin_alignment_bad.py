# =============================================================================
# pin_alignment_bad.py
# Routed top with three crooked tile-to-tile nets
# =============================================================================

# openroad -python tests/cases/pin_alignment_bad.py ROUTED_ODB BAD_ODB
# rewrites one east-west link with a jog to the next track, one north-south
# link with a hop to M6 and back, and removes the wire of a third, all three
# of which pin_alignment.py must report.

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()


def link(output):
    """The net that starts at the named pin of the south-west tile."""
    for net in block.getNets():
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == "vep_tile" and iterm.getMTerm().getName() == output:
                if "tile_row\\[0\\].tile_column\\[0\\]" in inst.getName():
                    return net, [term for term in net.getITerms() if term is not iterm][0], iterm
    sys.exit(f"pin_alignment_bad: no link from {output}")


def rewrite(net):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    return encoder


# Jog of one M4 pitch in the middle of the channel
net, receiver, sender = link("east_own_out[0]")
y = sender.getBBox().yCenter()
x0 = sender.getBBox().xCenter()
x1 = receiver.getBBox().xCenter()
step = tech.findLayer("M4").getPitch()
middle = (x0 + x1) // 2
encoder = rewrite(net)
encoder.newPath(tech.findLayer("M4"), "ROUTED")
encoder.addPoint(x0, y)
encoder.addPoint(middle - 200, y)
encoder.addPoint(middle - 200, y + step)
encoder.addPoint(middle + 200, y + step)
encoder.addPoint(middle + 200, y)
encoder.addPoint(x1, y)
encoder.end()

# Hop to M6 over part of the channel
net, receiver, sender = link("north_own_out[0]")
x = sender.getBBox().xCenter()
y0 = sender.getBBox().yCenter()
y1 = receiver.getBBox().yCenter()
via = [via for via in tech.getVias() if via.getBottomLayer().getName() == "M5" and via.getTopLayer().getName() == "M6"][0]
middle = (y0 + y1) // 2
encoder = rewrite(net)
encoder.newPath(tech.findLayer("M5"), "ROUTED")
encoder.addPoint(x, y0)
encoder.addPoint(x, middle - 500)
encoder.addTechVia(via)
encoder.addPoint(x, middle + 500)
encoder.addTechVia(via)
encoder.addPoint(x, y1)
encoder.end()

# No wire at all
net, receiver, sender = link("north_slice[0]")
odb.dbWire_destroy(net.getWire())

odb.write_db(db, sys.argv[2])
print(f"pin_alignment_bad: three crooked links written to {sys.argv[2]}")
sys.stdout.flush()
os._exit(0)
