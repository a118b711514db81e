# =============================================================================
# check_floorplan.py
# Floorplan and scan checks of a placed database
# =============================================================================

import os
import re
import sys
import tomllib
from pathlib import Path

import odb

USAGE = "openroad -python scripts/check_floorplan.py top|tile DATABASE CONFIG_MK"

# Targets of the block specification (Targets, Floorplan). The tile's outline
# is sized for 57% with scan, tree and repair in, so a routed tile must lie
# within 3 points of it, and a tile before routing may not exceed it, since
# the tree and repair only add cells.
TILE_UTILIZATION_PCT = 57.0
TILE_UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX_UM = 8.0
KEEPOUT_UM = 40.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIGIN_GRID_UM = (0.432, 2.16)
PIN_FACE_DEPTH_UM = 4.0
SLVT_MAX_PCT = 28.0

PROJECT = Path(__file__).resolve().parent.parent
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2)
    return values


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-4


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


# =============================================================================
# Common checks
# =============================================================================


def check_routing_layers(block, flow, level, um):
    limits = tomllib.loads((PROJECT / "signoff" / f"{level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    highest = flow.get("MAX_ROUTING_LAYER", "M7")
    if layer_number(highest) > layer_number(top_layer):
        fail(f"routing layers: MAX_ROUTING_LAYER {highest} lies above {top_layer}")
    else:
        passed(f"routing layers: signals end at {highest}, limit {top_layer}")
    for setting in ("IO_PLACER_H", "IO_PLACER_V"):
        layer = flow.get(setting)
        if layer and layer_number(layer) > layer_number(top_layer):
            fail(f"routing layers: {setting} {layer} lies above {top_layer}")
    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > layer_number(top_layer):
                    high_pins.append(bterm.getName())
    if high_pins:
        fail(f"routing layers: {len(high_pins)} pins above {top_layer}, first {high_pins[0]}")
    else:
        passed(f"routing layers: every port at or below {top_layer}")


def check_scan_flops(block):
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFFHQN", "DFFHQx"))]
    if plain:
        fail(f"scan: {len(plain)} flops were not swapped for scan flops, first {plain[0]}")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    open_inputs = [inst.getName() for inst in flops if inst.findITerm("SI").getNet() is None]
    open_enables = [inst.getName() for inst in flops if inst.findITerm("SE").getNet() is None]
    if open_inputs or open_enables:
        fail(f"scan: {len(open_inputs)} flops with an open scan input, {len(open_enables)} with an open scan enable")
    return flops


def follow(net):
    """Loads of a scan net, through any buffer that repair put on it."""
    loads = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "HB")):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
                if output.getNet():
                    pending.append(output.getNet())
            else:
                loads.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(bterm)
    return loads


def walk_chain(start_net, stop):
    """Flops from a chain's start up to the first load that stop() accepts."""
    count = 0
    net = start_net
    seen = set()
    while True:
        loads = follow(net)
        ends = [load for load in loads if stop(load)]
        if ends:
            return count, ends[0]
        steps = [load for load in loads if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
        if len(steps) != 1:
            return count, None
        flop = steps[0].getInst()
        if flop.getName() in seen:
            return count, None
        seen.add(flop.getName())
        count += 1
        net = flop.findITerm("QN").getNet()
        if net is None:
            return count, None


# =============================================================================
# Top level
# =============================================================================


def check_top(block, flow, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vep_tile"]
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"]

    # Tile array
    if len(tiles) != 16:
        fail(f"tiles: {len(tiles)} placed, 16 expected")
        return
    wrong = [t.getName() for t in tiles if t.getOrient() != "R0"]
    if wrong:
        fail(f"tiles: {len(wrong)} not R0, first {wrong[0]}")
    off_grid = [t.getName() for t in tiles
                if not on_grid(t.getBBox().xMin() / um, ORIGIN_GRID_UM[0]) or not on_grid(t.getBBox().yMin() / um, ORIGIN_GRID_UM[1])]
    if off_grid:
        fail(f"tiles: {len(off_grid)} origins off the {ORIGIN_GRID_UM[0]} x {ORIGIN_GRID_UM[1]} um grid, first {off_grid[0]}")
    ys = sorted({t.getBBox().yMin() for t in tiles})
    rows = [sorted((t for t in tiles if t.getBBox().yMin() == y), key=lambda t: t.getBBox().xMin()) for y in ys]
    if [len(row) for row in rows] != [4, 4, 4, 4]:
        fail(f"tiles: not a 4 x 4 array (rows of {[len(row) for row in rows]})")
        return
    grid = {(j, x): rows[j][x] for j in range(4) for x in range(4)}
    xs = [grid[(0, x)].getBBox().xMin() for x in range(4)]
    width = tiles[0].getBBox().getDX()
    height = tiles[0].getBBox().getDY()
    channels = []
    for j in range(4):
        for x in range(3):
            channels.append(("columns", (grid[(j, x + 1)].getBBox().xMin() - grid[(j, x)].getBBox().xMax()) / um))
            channels.append(("rows", (grid[(x + 1, j)].getBBox().yMin() - grid[(x, j)].getBBox().yMax()) / um))
    wide = [(kind, value) for kind, value in channels if value > CHANNEL_MAX_UM or value < 0]
    if wide:
        fail(f"channels: {len(wide)} channels outside 0 to {CHANNEL_MAX_UM} um, widest {max(v for k, v in wide):.3f} um")
    else:
        passed(f"channels: {max(v for k, v in channels if k == 'columns'):.3f} um between columns, "
               f"{max(v for k, v in channels if k == 'rows'):.3f} um between rows")
    tech_shapes = 0
    for i in range(3):
        for box in ((xs[i] + width, ys[0], xs[i + 1], ys[3] + height), (xs[0], ys[i] + height, xs[3] + width, ys[i + 1])):
            for net in block.getNets():
                if net.getSigType() not in ("POWER", "GROUND"):
                    continue
                for swire in net.getSWires():
                    for wire in swire.getWires():
                        if wire.isVia():
                            via = wire.getBlockVia() or wire.getTechVia()
                            names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                        else:
                            names = {wire.getTechLayer().getName()}
                        if names & {"M4", "M5"} and overlaps(wire, *box) and not crossing(wire, xs, ys, width, height):
                            tech_shapes += 1
    if tech_shapes:
        fail(f"channels: {tech_shapes} supply shapes on M4 or M5 outside the crossings")
    else:
        passed("channels: no supply shape on M4 or M5 outside the crossings")
    for setting in ("TILE_CHANNEL_X", "TILE_CHANNEL_Y"):
        if setting in flow and float(flow[setting]) > CHANNEL_MAX_UM:
            fail(f"channels: {setting} = {flow[setting]} um")
    for (row, column), tile in grid.items():
        numbers = [int(n) for n in re.findall(r"\d+", tile.getName())]
        if len(numbers) == 1:
            strip = numbers[0]
            expected = (strip // 4, strip % 4 if (strip // 4) % 2 == 0 else 3 - strip % 4)
        else:
            expected = tuple(numbers[:2])
        if expected != (row, column):
            fail(f"tiles: {tile.getName()} stands at row {row}, column {column}, not {expected}")

    # Tile-to-tile nets: a tile output that drives a tile input
    crooked = 0
    links = 0
    turns = 0
    for net in block.getNets():
        terms = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == "vep_tile"]
        drivers = [term for term in terms if term.isOutputSignal()]
        if not drivers or len(terms) < 2:
            continue
        if len({term.getInst().getName() for term in terms}) == 1:
            turns += 1
            continue
        links += 1
        if len(terms) != 2 or len(list(net.getITerms())) != 2 or len(list(net.getBTerms())):
            crooked += 1
            continue
        a, b = (term.getBBox() for term in terms)
        if not (a.xCenter() == b.xCenter() or a.yCenter() == b.yCenter()):
            crooked += 1
    if crooked:
        fail(f"links: {crooked} of {links} tile-to-tile nets are not one straight pin-to-pin wire")
    else:
        passed(f"links: {links} tile-to-tile nets, each joins two pins on one track ({turns} turns within a tile)")

    # Keep-out
    x0, y0 = die.xMax() - int(KEEPOUT_UM * um), die.yMax() - int(KEEPOUT_UM * um)
    x1, y1 = die.xMax(), die.yMax()
    if "KEEPOUT_AREA" in flow:
        area = [float(v) for v in flow["KEEPOUT_AREA"].split()]
        if [round(v * um) for v in area] != [x0, y0, x1, y1]:
            fail(f"keep-out: KEEPOUT_AREA {flow['KEEPOUT_AREA']} is not the die's north-east {KEEPOUT_UM} x {KEEPOUT_UM} um")
    covered = any(b.getBBox().xMin() <= x0 and b.getBBox().yMin() <= y0 and b.getBBox().xMax() >= min(x1, core.xMax())
                  and b.getBBox().yMax() >= min(y1, core.yMax()) and not b.isSoft() for b in block.getBlockages())
    if not covered:
        fail("keep-out: no hard placement blockage covers it")
    for layer in KEEPOUT_LAYERS:
        if not any(o.getBBox().getTechLayer().getName() == layer and o.getBBox().xMin() <= x0 and o.getBBox().yMin() <= y0
                   and o.getBBox().xMax() >= x1 and o.getBBox().yMax() >= y1 for o in block.getObstructions()):
            fail(f"keep-out: no routing obstruction on {layer}")
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), x0, y0, x1, y1)]
    if inside:
        fail(f"keep-out: {len(inside)} instances inside, first {inside[0]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), x0, y0, x1, y1)]
    if rows:
        fail(f"keep-out: {len(rows)} rows reach into it")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                box = wire
                if wire.isVia():
                    names = [wire.getBlockVia().getBottomLayer().getName(), wire.getBlockVia().getTopLayer().getName()] \
                        if wire.getBlockVia() else [wire.getTechVia().getBottomLayer().getName(), wire.getTechVia().getTopLayer().getName()]
                else:
                    names = [layer.getName()]
                if any(n in KEEPOUT_LAYERS for n in names) and overlaps(box, x0, y0, x1, y1):
                    shapes += 1
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(box, x0, y0, x1, y1)]
    if shapes or pins:
        fail(f"keep-out: {shapes} supply shapes and {len(pins)} pins below M8 inside it")
    if not [m for m in failures if m.startswith("keep-out")]:
        passed(f"keep-out: {KEEPOUT_UM} x {KEEPOUT_UM} um at ({x0 / um:.3f}, {y0 / um:.3f}) holds no cell, row, pin or shape below M8")

    # Pin sides
    for prefix, side in (("s_axis_", "south"), ("m_axis_", "west")):
        group = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
        wrong = [bterm.getName() for bterm in group if edge_of(bterm.getBBox(), die) != side]
        if wrong:
            fail(f"pins: {len(wrong)} of {len(group)} {prefix}* ports are not on the {side} edge, first {wrong[0]}")
        else:
            passed(f"pins: {len(group)} {prefix}* ports on the {side} edge")

    # SRAM orientation: the pin edge must face core rows, not a macro or the die edge
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    facing = 0
    for sram in srams:
        side, strip = pin_face(sram, um)
        if side is None:
            fail(f"macros: {sram.getName()} has signal pins on more than one edge")
            continue
        sx0, sy0, sx1, sy1 = strip
        blocked = [m.getName() for m in macros if m is not sram and overlaps(m.getBBox(), sx0, sy0, sx1, sy1)]
        outside = sx0 < core.xMin() or sy0 < core.yMin() or sx1 > core.xMax() or sy1 > core.yMax()
        has_rows = any(overlaps(row.getBBox(), sx0, sy0, sx1, sy1) for row in block.getRows())
        if blocked or outside or not has_rows:
            fail(f"macros: pins of {sram.getName()} ({sram.getOrient()}) face {'a macro' if blocked else 'the die edge' if outside else 'no rows'} on the {side}")
        else:
            facing += 1
    if facing == len(srams):
        passed(f"macros: {len(srams)} SRAMs with their pins facing logic rows")

    # Scan chains
    flops = check_scan_flops(block)
    total = 0
    for chain in range(8):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan: no port scan_in[{chain}]")
            continue
        count, end = walk_chain(port.getNet(), lambda load: isinstance(load, odb.dbITerm)
                                and load.getInst().getMaster().getName() == "vep_tile"
                                and "scan_in" in load.getMTerm().getName())
        if end is None:
            fail(f"scan: chain {chain} does not reach a tile")
            continue
        if end.getInst().getName() != grid[(0, chain // 2)].getName() or end.getMTerm().getName() != f"south_scan_in[{chain % 2}]":
            fail(f"scan: chain {chain} enters {end.getInst().getName()}/{end.getMTerm().getName()}")
        total += count
        exit_pin = grid[(0, chain // 2)].findITerm(f"south_scan_out[{chain % 2}]")
        if exit_pin.getNet() is None:
            fail(f"scan: chain {chain} leaves its tiles on an open pin")
            continue
        count, end = walk_chain(exit_pin.getNet(), lambda load: isinstance(load, odb.dbBTerm)
                                and load.getName() == f"scan_out[{chain}]")
        if end is None:
            fail(f"scan: chain {chain} does not return to scan_out[{chain}]")
        total += count
    if total != len(flops):
        fail(f"scan: {total} of {len(flops)} top flops are on the eight chains")
    elif not [m for m in failures if m.startswith("scan")]:
        passed(f"scan: {total} top flops on 8 chains, each through the tiles of its column")

    check_routing_layers(block, flow, "gunma_vep", um)
    print(f"info top cells over the core outside macros: {utilization(block, 'top'):.1f}%")


def crossing(box, xs, ys, width, height):
    """True where a box lies wholly in a crossing of two channels."""
    for i in range(3):
        for j in range(3):
            if box.xMin() >= xs[i] + width and box.xMax() <= xs[i + 1] and box.yMin() >= ys[j] + height and box.yMax() <= ys[j + 1]:
                return True
    return False


def edge_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def pin_face(inst, um):
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        sides.add(edge_of(iterm.getBBox(), box))
    if len(sides) != 1:
        return None, None
    side = sides.pop()
    depth = int(PIN_FACE_DEPTH_UM * um)
    strip = {"west": (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax()),
             "east": (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax()),
             "south": (box.xMin(), box.yMin() - depth, box.xMax(), box.yMin()),
             "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth)}[side]
    return side, strip


def utilization(block, level):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            box = inst.getBBox()
            macro_area += box.getDX() * box.getDY()
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith(("FILLER", "DECAP")):
            cell_area += area
    if level == "top":
        return 100.0 * cell_area / (core_area - macro_area)
    return 100.0 * cell_area / core_area


def check_slvt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    if share > SLVT_MAX_PCT:
        fail(f"SLVT: {share:.1f}% of {len(cells)} cells, at most {SLVT_MAX_PCT}%")
    else:
        passed(f"SLVT: {share:.1f}% of {len(cells)} cells, at most {SLVT_MAX_PCT}%")


# =============================================================================
# Tile level
# =============================================================================


def check_tile(block, flow, um):
    die = block.getDieArea()

    # Utilization
    share = utilization(block, "tile")
    routed = any(net.getWire() is not None for net in block.getNets())
    if routed and abs(share - TILE_UTILIZATION_PCT) > TILE_UTILIZATION_TOLERANCE:
        fail(f"utilization: {share:.1f}% routed, target {TILE_UTILIZATION_PCT}% within {TILE_UTILIZATION_TOLERANCE} points")
    elif not routed and share > TILE_UTILIZATION_PCT + TILE_UTILIZATION_TOLERANCE:
        fail(f"utilization: {share:.1f}% before routing, above the target of {TILE_UTILIZATION_PCT}%")
    else:
        passed(f"utilization: {share:.1f}% {'routed' if routed else 'before routing'}, target {TILE_UTILIZATION_PCT}%")
    for value, grid, name in ((die.dx(), ORIGIN_GRID_UM[0], "width"), (die.dy(), ORIGIN_GRID_UM[1], "height")):
        if not on_grid(value / um, grid):
            fail(f"outline: {name} {value / um} um is not a multiple of {grid} um")

    # Pin sides and partners across the tile
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[bterm.getName()] = bterm
        match = re.match(r"(north|south|east|west)_", bterm.getName())
        if match and edge_of(bterm.getBBox(), die) != match.group(1):
            fail(f"pins: {bterm.getName()} lies on the {edge_of(bterm.getBBox(), die)} edge")
    if edge_of(pins["clk"].getBBox(), die) != "south":
        fail("pins: clk is not on the south edge")
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    pairs = 0
    for name, bterm in pins.items():
        match = re.match(r"(north|south|east|west)_(.*)$", name)
        if not match or bterm.getIoType() != "OUTPUT":
            continue
        partner_name = f"{opposite[match.group(1)]}_" + re.sub(r"_out(\[\d+\])?$", r"_in\1", match.group(2))
        partner = pins.get(partner_name)
        if partner is None:
            fail(f"pins: {name} has no partner {partner_name}")
            continue
        a, b = bterm.getBBox(), partner.getBBox()
        same = a.xCenter() == b.xCenter() if match.group(1) in ("north", "south") else a.yCenter() == b.yCenter()
        if not same:
            fail(f"pins: {name} and {partner_name} are not on one track")
        pairs += 1
    if not [m for m in failures if m.startswith("pins")]:
        passed(f"pins: every edge pin on its edge, {pairs} partners on one track")

    # Scan chains
    flops = check_scan_flops(block)
    total = 0
    for start, end in (("south_scan_in", "north_scan_out"), ("north_scan_in", "south_scan_out")):
        for index in range(2):
            port = block.findBTerm(f"{start}[{index}]")
            if port is None or port.getNet() is None:
                fail(f"scan: no port {start}[{index}]")
                continue
            # A chain flop can also drive a functional output port, so only a
            # scan output ends the walk.
            count, found = walk_chain(port.getNet(), lambda load: isinstance(load, odb.dbBTerm)
                                      and "scan_out" in load.getName())
            if found is None or found.getName() != f"{end}[{index}]":
                fail(f"scan: chain from {start}[{index}] does not end at {end}[{index}]")
            total += count
    if total != len(flops):
        fail(f"scan: {total} of {len(flops)} flops are on the four chains")
    elif not [m for m in failures if m.startswith("scan")]:
        passed(f"scan: {total} flops on 4 chains")

    check_routing_layers(block, flow, "vep_tile", um)


# =============================================================================
# Main
# =============================================================================


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("top", "tile"):
        print(f"usage: {USAGE}", flush=True)
        os._exit(2)
    level, database, config = sys.argv[1:]
    if not Path(database).is_file() or not Path(config).is_file():
        print(f"check_floorplan: {database} or {config} is missing", flush=True)
        os._exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    flow = settings(config)
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        fail(f"placement: {len(unplaced)} instances unplaced, first {unplaced[0]}")
    if level == "top":
        check_top(block, flow, um)
    else:
        check_tile(block, flow, um)
    check_slvt(block)
    print(f"check_floorplan: {len(failures)} failed", flush=True)
    os._exit(1 if failures else 0)


main()
