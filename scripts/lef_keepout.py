# =============================================================================
# lef_keepout.py
# Top abstract with the keep-out open below M8
# =============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent

# V7 is left out because it lands on M8, which stays covered. The implant
# layers open too, so that the chip can place its own cells there.
IMPLANT_LAYERS = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"]
OPEN_LAYERS = [f"M{level}" for level in range(1, 8)] + [f"V{level}" for level in range(1, 7)] + IMPLANT_LAYERS

# The wire path iterator skips the router's patches, so they are read from
# the wire's opcodes (RECT, 14 in the low five bits, with four operands).
PATCH_OPCODE = 14
OPCODE_MASK = 0x1F


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Opens the keep-out of the top's abstract LEF on M1 to M7")
    parser.add_argument("lef", help="abstract LEF written by write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("database", help="routed top database that the LEF was written from")
    parser.add_argument("--config", default=str(PROJECT / "flow" / "gunma_vep" / "config.mk"),
                        help="flow settings holding KEEPOUT_AREA and DESIGN_NAME")
    parser.add_argument("--macro", help="macro to rewrite (default DESIGN_NAME of the settings)")
    parser.add_argument("--output", help="LEF to write (default: the input, rewritten in place)")
    parser.add_argument("--unrouted", action="store_true",
                        help="accept a database without signal routing, such as a placement")
    parser.add_argument("--listed", type=int, default=5, help="offending objects listed by name")
    return parser.parse_args()


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2)
    return values


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def subtract(rect, cutter):
    """Pieces of rect that lie outside cutter."""
    if not overlaps(rect, cutter):
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cutter
    pieces = [
        (x0, y0, x1, cy0),
        (x0, cy1, x1, y1),
        (x0, max(y0, cy0), cx0, min(y1, cy1)),
        (cx1, max(y0, cy0), x1, min(y1, cy1)),
    ]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def uncovered(rects, covers):
    """Parts of rects that no rectangle of covers reaches."""
    for cover in covers:
        rects = [piece for rect in rects for piece in subtract(rect, cover)]
    return rects


def number(value):
    return format(value.normalize(), "f")


# =============================================================================
# Abstract
# =============================================================================


def macro_span(lines, macro):
    start = end = None
    for index, line in enumerate(lines):
        tokens = line.split()
        if tokens[:2] == ["MACRO", macro]:
            start = index
        elif start is not None and tokens[:2] == ["END", macro]:
            end = index
            break
    if start is None or end is None:
        raise Failure(f"the LEF has no macro {macro}")
    return start, end


def obs_blocks(lines, start, end):
    """(first, last) line indices of each OBS body inside the macro."""
    blocks = []
    index = start
    while index < end:
        if lines[index].split() == ["OBS"]:
            close = index + 1
            while close < end and lines[close].split() != ["END"]:
                close += 1
            if close == end:
                raise Failure(f"OBS at line {index + 1} has no END")
            blocks.append((index + 1, close))
            index = close
        index += 1
    return blocks


def statements(lines):
    """Statements of an OBS body, each with its own source lines."""
    result = []
    pending = []
    for line in lines:
        pending.append(line)
        if ";" in line:
            text = " ".join(pending)
            if text.count(";") != 1:
                raise Failure(f"more than one statement on the line '{line.strip()}'")
            result.append((text.replace(";", " ").split(), pending))
            pending = []
    if any(line.strip() for line in pending):
        raise Failure(f"unterminated OBS statement '{' '.join(pending).strip()}'")
    return result


def parse_rect(tokens):
    """Mask tokens and corners of a RECT statement."""
    mask = []
    rest = tokens[1:]
    if rest and rest[0] == "MASK":
        mask, rest = rest[:2], rest[2:]
    if len(rest) != 4:
        raise Failure(f"cannot read 'RECT {' '.join(tokens[1:])}'")
    x0, y0, x1, y1 = (Decimal(value) for value in rest)
    return mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def layer_shapes(body):
    """RECT corners by layer, and other statements by layer, of an OBS body."""
    rects = {}
    others = {}
    layer = None
    for tokens, _ in statements(body):
        if tokens[0] == "LAYER":
            layer = tokens[1]
        elif tokens[0] == "RECT":
            rects.setdefault(layer, []).append(parse_rect(tokens)[1])
        else:
            others.setdefault(layer, []).append(tokens)
    return rects, others


def open_body(body, keepout):
    """OBS body with the keep-out cut out of every open layer."""
    output = []
    cut = {}
    layer = None
    layer_lines = []
    layer_shapes_kept = 0
    width = Decimal(0)

    def close_layer():
        # A layer whose every shape lay in the keep-out is dropped whole.
        if layer_lines and (layer_shapes_kept or layer not in OPEN_LAYERS):
            output.extend(layer_lines)

    for tokens, source in statements(body):
        keyword = tokens[0]
        if keyword == "LAYER":
            close_layer()
            layer = tokens[1]
            layer_lines = list(source)
            layer_shapes_kept = 0
            width = Decimal(0)
            continue
        if keyword == "VIA":
            raise Failure(f"OBS via '{' '.join(tokens)}' cannot be cut, its layers are not known here")
        if layer is None:
            raise Failure(f"OBS statement '{' '.join(tokens)}' before any LAYER")
        if layer in OPEN_LAYERS and keyword == "RECT":
            mask, rect = parse_rect(tokens)
            if overlaps(rect, keepout):
                indent = source[0][:len(source[0]) - len(source[0].lstrip())]
                pieces = subtract(rect, keepout)
                for piece in pieces:
                    corners = " ".join(number(value) for value in piece)
                    layer_lines.append(f"{indent}RECT {' '.join(mask) + ' ' if mask else ' '}{corners} ;\n")
                cut.setdefault(layer, []).append(len(pieces))
                layer_shapes_kept += len(pieces)
                continue
        elif layer in OPEN_LAYERS and keyword != "WIDTH":
            # Polygons and paths are kept only where they stay clear of the
            # keep-out, because they are not split here.
            rest = tokens[3:] if tokens[1:2] == ["MASK"] else tokens[1:]
            values = [Decimal(value) for value in rest if re.fullmatch(r"-?\d+(\.\d+)?", value)]
            if keyword in ("POLYGON", "PATH") and len(values) >= 2:
                half = width / 2 if keyword == "PATH" else 0
                box = (min(values[0::2]) - half, min(values[1::2]) - half,
                       max(values[0::2]) + half, max(values[1::2]) + half)
                if overlaps(box, keepout):
                    raise Failure(f"OBS {keyword} on {layer} reaches into the keep-out, only RECT shapes are cut")
            else:
                raise Failure(f"cannot judge OBS statement '{' '.join(tokens)}' on {layer}")
        layer_lines.extend(source)
        if keyword == "WIDTH":
            width = Decimal(tokens[1])
        else:
            layer_shapes_kept += 1
    close_layer()
    return output, cut


# =============================================================================
# Database
# =============================================================================


def patches(wire, name):
    """Layer and rectangle of every patch of a routed wire."""
    offsets = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == PATCH_OPCODE]
    if not offsets:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if not offsets or point is None:
                raise Failure(f"cannot read the patches of net {name}")
            index = offsets.pop(0)
            dx0, dy0, dx1, dy1 = (wire.getData(index + step) for step in range(4))
            x, y = point
            result.append((decoder.getLayer().getName(),
                           (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))))
    if offsets:
        raise Failure(f"cannot read the patches of net {name}")
    return result


def database_clear(path, macro, keepout, size, unrouted, listed):
    """Counts of what was checked. Fails on anything below M8 in the keep-out."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != macro:
        raise Failure(f"{path} holds {block.getName()}, not {macro}")
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if (Decimal(die.dx()) / um, Decimal(die.dy()) / um) != size:
        raise Failure(f"the LEF's SIZE {number(size[0])} x {number(size[1])} is not the die of {path}")
    area = tuple(round(value * um) for value in keepout)
    if area[0] < die.xMin() or area[1] < die.yMin() or area[2] > die.xMax() or area[3] > die.yMax():
        raise Failure("KEEPOUT_AREA lies partly outside the die")

    def inside(box):
        return overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area)

    found = {}
    counts = {"instances": 0, "wire shapes": 0, "patches": 0, "special shapes": 0, "pin shapes": 0}

    for inst in block.getInsts():
        counts["instances"] += 1
        if inside(inst.getBBox()):
            found.setdefault("instance", []).append(f"{inst.getName()} ({inst.getMaster().getName()})")

    routed = 0
    path_shape = odb.dbWirePathShape()
    wire_path = odb.dbWirePath()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            if net.getSigType() not in ("POWER", "GROUND"):
                routed += 1
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(wire_path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    counts["wire shapes"] += 1
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = path_shape.point.getX(), path_shape.point.getY()
                        for box in via.getBoxes():
                            moved = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                            if box.getTechLayer().getName() in OPEN_LAYERS and overlaps(moved, area):
                                found.setdefault("via", []).append(f"{via.getName()} of net {net.getName()}")
                                break
                    elif shape.getTechLayer().getName() in OPEN_LAYERS and inside(shape):
                        found.setdefault("wire", []).append(f"net {net.getName()} on {shape.getTechLayer().getName()}")
            for layer, rect in patches(wire, net.getName()):
                counts["patches"] += 1
                if layer in OPEN_LAYERS and overlaps(rect, area):
                    found.setdefault("patch", []).append(f"net {net.getName()} on {layer}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                counts["special shapes"] += 1
                if not inside(sbox):
                    continue
                boxes = sbox.getViaBoxes([]) if sbox.isVia() else [sbox]
                for box in boxes:
                    if box.getTechLayer().getName() in OPEN_LAYERS and inside(box):
                        found.setdefault("special wire", []).append(f"net {net.getName()} on {box.getTechLayer().getName()}")
                        break

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                counts["pin shapes"] += 1
                if box.getTechLayer().getName() in OPEN_LAYERS and inside(box):
                    found.setdefault("pin", []).append(f"{bterm.getName()} on {box.getTechLayer().getName()}")

    for fill in block.getFills():
        rect = fill.getRect()
        if fill.getTechLayer().getName() in OPEN_LAYERS and inside(rect):
            found.setdefault("fill", []).append(f"on {fill.getTechLayer().getName()}")

    if found:
        plurals = {"instance": "instances", "wire": "wires", "via": "vias", "patch": "patches",
                   "special wire": "special wires", "pin": "pins", "fill": "fills"}
        kinds = ", ".join(f"{len(items)} {plurals[kind]}" for kind, items in found.items())
        lines = [f"  {kind} {item}" for kind, items in found.items() for item in items[:listed]]
        raise Failure(f"{path} has {kinds} below M8 in the keep-out\n" + "\n".join(lines))
    if routed == 0 and not unrouted:
        raise Failure(f"{path} has no signal routing, so the keep-out cannot be checked on wires "
                      "(--unrouted accepts a placement)")
    counts["routed nets"] = routed
    return counts


# =============================================================================
# Check of the rewritten abstract
# =============================================================================


def verify(before, after, macro, keepout):
    """Faults of the rewritten LEF against the original."""
    faults = []
    start, end = macro_span(before, macro)
    new_start, new_end = macro_span(after, macro)
    old_blocks = obs_blocks(before, start, end)
    new_blocks = obs_blocks(after, new_start, new_end)
    if len(old_blocks) != len(new_blocks):
        return [f"{len(new_blocks)} OBS sections written, {len(old_blocks)} read"]

    # Everything outside the OBS sections is unchanged
    def outside(lines, blocks):
        kept = []
        last = 0
        for first, close in blocks:
            kept.extend(lines[last:first])
            last = close
        return kept + lines[last:]

    if outside(before, old_blocks) != outside(after, new_blocks):
        faults.append("text outside the OBS sections changed")

    for (first, close), (new_first, new_close) in zip(old_blocks, new_blocks):
        old_rects, old_others = layer_shapes(before[first:close])
        new_rects, new_others = layer_shapes(after[new_first:new_close])
        for layer in sorted(set(old_rects) | set(new_rects), key=str):
            old, new = old_rects.get(layer, []), new_rects.get(layer, [])
            if layer not in OPEN_LAYERS:
                if old != new:
                    faults.append(f"{layer} shapes changed")
                continue
            inside = [rect for rect in new if overlaps(rect, keepout)]
            if inside:
                faults.append(f"{len(inside)} {layer} shapes still reach into the keep-out")
            lost = uncovered([piece for rect in old for piece in subtract(rect, keepout)], new)
            if lost:
                faults.append(f"{layer} no longer covers {number(lost[0][0])} {number(lost[0][1])} "
                              f"{number(lost[0][2])} {number(lost[0][3])} outside the keep-out")
            if uncovered(new, old):
                faults.append(f"{layer} covers area that it did not cover before")
        if old_others != new_others:
            faults.append("OBS statements other than RECT changed")
    return faults


# =============================================================================
# Main
# =============================================================================


def main():
    args = arguments()

    # Keep-out and macro from the settings
    if not Path(args.config).is_file():
        raise Failure(f"no settings file {args.config}")
    flow = settings(args.config)
    if "KEEPOUT_AREA" not in flow:
        raise Failure(f"{args.config} sets no KEEPOUT_AREA")
    try:
        x0, y0, x1, y1 = (Decimal(value) for value in flow["KEEPOUT_AREA"].split())
    except ValueError:
        raise Failure(f"KEEPOUT_AREA '{flow['KEEPOUT_AREA']}' is not four numbers") from None
    if x0 >= x1 or y0 >= y1:
        raise Failure(f"KEEPOUT_AREA '{flow['KEEPOUT_AREA']}' is empty")
    keepout = (x0, y0, x1, y1)
    macro = args.macro or flow.get("DESIGN_NAME")
    if not macro:
        raise Failure(f"no --macro given and {args.config} sets no DESIGN_NAME")

    # Macro and its obstructions in the abstract
    if not Path(args.lef).is_file():
        raise Failure(f"no LEF {args.lef}")
    before = Path(args.lef).read_text().splitlines(keepends=True)
    start, end = macro_span(before, macro)
    size = None
    for line in before[start:end]:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
    if size is None:
        raise Failure(f"macro {macro} has no SIZE")
    blocks = obs_blocks(before, start, end)
    if not blocks or not any(layer_shapes(before[first:close])[0] for first, close in blocks):
        raise Failure(f"macro {macro} has no OBS shapes")

    # Database first, so that nothing is written for a macro with wires there
    counts = database_clear(args.database, macro, keepout, size, args.unrouted, args.listed)

    after = []
    last = 0
    cut = {}
    for first, close in blocks:
        after.extend(before[last:first])
        body, layers = open_body(before[first:close], keepout)
        after.extend(body)
        for layer, pieces in layers.items():
            cut.setdefault(layer, []).extend(pieces)
        last = close
    after.extend(before[last:])

    faults = verify(before, after, macro, keepout)
    if faults:
        raise Failure("the rewritten LEF is wrong, nothing written\n" + "\n".join(f"  {fault}" for fault in faults))

    # Written through a temporary file so that a failed write leaves the input whole
    output = Path(args.output or args.lef)
    temporary = output.with_name(output.name + ".tmp")
    temporary.write_text("".join(after))
    os.replace(temporary, output)

    shapes = sum(len(pieces) for pieces in cut.values())
    pieces = sum(sum(pieces) for pieces in cut.values())
    layers = " ".join(layer for layer in OPEN_LAYERS if layer in cut) or "none"
    checked = ", ".join(f"{value} {name}" for name, value in counts.items())
    print(f"lef_keepout: {macro} OBS {shapes} shapes cut into {pieces} around "
          f"{number(x0)} {number(y0)} {number(x1)} {number(y1)} on {layers}; "
          f"database clear ({checked}); written to {output}")
    return 0


# openroad -python ends on os._exit, so the output is flushed first.
try:
    status = main()
except Failure as failure:
    print(f"lef_keepout: FAIL {failure}")
    status = 1
sys.stdout.flush()
sys.stderr.flush()
os._exit(status)
