# =============================================================================
# pin_alignment.py
# Tile-to-tile nets as straight wires on one track
# =============================================================================

import argparse
import os
import re
import sys

import odb

# Block specification, Floorplan: north and south tile pins on M5, east and
# west pins on M4, and every tile-to-tile net one straight wire on that layer
EDGE_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
TILE = "vep_tile"


def arguments():
    parser = argparse.ArgumentParser(description="Every tile-to-tile net of the top joins two pins on one track as one straight wire")
    parser.add_argument("database", help="routed top database")
    parser.add_argument("--placed", action="store_true", help="check pins and nets only, for a database without routing")
    parser.add_argument("--listed", type=int, default=10, help="faults listed by name")
    return parser.parse_args()


def partner(name):
    """The input on the opposite edge that an edge output drives (pins.tcl)."""
    edge, rest = name.split("_", 1)
    return f"{OPPOSITE[edge]}_" + re.sub(r"_out(\[\d+\])?$", r"_in\1", rest)


def pin_layers(iterm):
    return {box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()}


def wire_parts(wire):
    """Segments, vias and other shapes of a routed wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    others = []
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            others.append("branch")
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2]) if opcode == odb.dbWireDecoder.POINT else tuple(decoder.getPoint_ext()[:2])
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
        elif opcode == odb.dbWireDecoder.VIA:
            others.append(f"via {decoder.getVia().getName()}")
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            others.append(f"via {decoder.getTechVia().getName()}")
        elif opcode == odb.dbWireDecoder.RECT:
            others.append(f"patch on {layer}")
    return segments, others


def straight(segments, others, layer, vertical, track, first, second, um):
    """Empty if the wire is one straight segment on the track from pin to pin, else the fault."""
    if others:
        return ", ".join(sorted(set(others)))
    if not segments:
        return "no wire"
    wrong = sorted({name for name, _, _ in segments if name != layer})
    if wrong:
        return f"on {', '.join(wrong)}, not {layer}"
    along = 1 if vertical else 0
    across = 0 if vertical else 1
    off = [point[across] for _, start, end in segments for point in (start, end) if point[across] != track]
    if off:
        return f"jog to {off[0] / um:.3f} um, off the track at {track / um:.3f} um"
    # The router can leave one straight wire as several abutting paths, so
    # collinear pieces are joined before the wire is judged.
    pieces = sorted(tuple(sorted((start[along], end[along]))) for _, start, end in segments)
    low, high = pieces[0]
    for piece_low, piece_high in pieces[1:]:
        if piece_low > high:
            return f"gap from {high / um:.3f} to {piece_low / um:.3f} um"
        high = max(high, piece_high)
    reach = sorted((first, second))
    if low > reach[0][1] or high < reach[1][0]:
        return "does not reach both pins"
    return ""


def main():
    args = arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE]
    if len(tiles) != 16:
        print(f"FAIL {len(tiles)} {TILE} instances, 16 expected")
        print("pin alignment FAIL")
        return 1

    # Neighbours from the placement: same row and next column, same column
    # and next row. Rows and columns are told apart by half a tile, so that
    # a tile slightly off its place keeps its neighbours and its pins show
    # off their tracks.
    grid = {}
    height = tiles[0].getBBox().getDY()
    tiles.sort(key=lambda tile: tile.getBBox().yMin())
    row = 0
    for index, tile in enumerate(tiles):
        if index and tile.getBBox().yMin() - tiles[index - 1].getBBox().yMin() > height // 2:
            row += 1
        grid.setdefault(row, []).append(tile)
    grid = {(row, column): tile for row, members in grid.items()
            for column, tile in enumerate(sorted(members, key=lambda tile: tile.getBBox().xMin()))}
    pairs = []
    for (row, column), tile in grid.items():
        if (row, column + 1) in grid:
            pairs.append((tile, "east", grid[(row, column + 1)]))
        if (row + 1, column) in grid:
            pairs.append((tile, "north", grid[(row + 1, column)]))

    # Every edge output that faces a neighbour must drive its partner input
    # there, on a net of these two pins alone.
    links = 0
    faults = []
    checked = set()
    for first, edge, second in pairs:
        for sender, side, receiver in ((first, edge, second), (second, OPPOSITE[edge], first)):
            for iterm in sender.getITerms():
                name = iterm.getMTerm().getName()
                if not name.startswith(f"{side}_") or not iterm.isOutputSignal():
                    continue
                links += 1
                if iterm.getNet() is not None:
                    checked.add(iterm.getNet().getId())
                label = f"{sender.getName()}/{name} -> {receiver.getName()}/{partner(name)}".replace("\\", "")
                target = receiver.findITerm(partner(name))
                net = iterm.getNet()
                if target is None or net is None or target.getNet() is None or target.getNet().getId() != net.getId():
                    faults.append((label, "not joined to the partner pin"))
                    continue
                if len(list(net.getITerms())) != 2 or list(net.getBTerms()):
                    faults.append((label, f"net {net.getName()} has other pins"))
                    continue

                layer = EDGE_LAYERS[side]
                vertical = side in ("north", "south")
                layers = pin_layers(iterm) | pin_layers(target)
                if layers != {layer}:
                    faults.append((label, f"pins on {', '.join(sorted(layers))}, not {layer}"))
                    continue
                sending, receiving = iterm.getBBox(), target.getBBox()
                if vertical:
                    tracks = (sending.xCenter(), receiving.xCenter())
                    spans = ((sending.yMin(), sending.yMax()), (receiving.yMin(), receiving.yMax()))
                else:
                    tracks = (sending.yCenter(), receiving.yCenter())
                    spans = ((sending.xMin(), sending.xMax()), (receiving.xMin(), receiving.xMax()))
                if tracks[0] != tracks[1]:
                    faults.append((label, f"pins {abs(tracks[0] - tracks[1]) / um:.3f} um apart across the channel"))
                    continue
                if args.placed:
                    continue

                wire = net.getWire()
                if wire is None:
                    faults.append((label, "not routed"))
                    continue
                segments, others = wire_parts(wire)
                fault = straight(segments, others, layer, vertical, tracks[0], *spans, um)
                if fault:
                    faults.append((label, fault))

    # Any other net between two tiles joins pins that do not face each other.
    for net in block.getNets():
        owners = {iterm.getInst().getName() for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == TILE}
        if len(owners) > 1 and net.getId() not in checked and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                     if iterm.getInst().getMaster().getName() == TILE]
            if len(names) == 2 and len(list(net.getITerms())) == 2 and not list(net.getBTerms()):
                faults.append((" -- ".join(names).replace("\\", ""), "joins tile pins that do not face each other"))

    scope = "pins and nets" if args.placed else "pins, nets and wires"
    print(f"pin alignment: {links} tile-to-tile links between {len(pairs)} neighbouring tile pairs, {scope} checked")
    if args.placed:
        print("note: placed database, wires not checked")
    if faults:
        print(f"FAIL {len(faults)} of {links} tile-to-tile nets are not straight on one track")
        for label, fault in faults[:args.listed]:
            print(f"  {label}: {fault}")
        print("pin alignment FAIL")
        return 1
    print("pin alignment PASS")
    return 0


# openroad -python ends on os._exit, so the output is flushed first.
status = main()
sys.stdout.flush()
os._exit(status)
