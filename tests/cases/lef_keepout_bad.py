# =============================================================================
# lef_keepout_bad.py
# Keep-out faults that lef_keepout.py must refuse
# =============================================================================

# openroad -python tests/cases/lef_keepout_bad.py DATABASE LEF OUT plants an
# M4 wire, a router patch and a cell in the keep-out of the good top DATABASE,
# one at a time, and breaks the LEF and the settings. scripts/lef_keepout.py
# must fail on each, naming the fault and writing nothing. On the good inputs
# it must pass, and its LEF must show no OBS below M8 in the keep-out while M8
# and M9 stay as they were. The script exits 0 only when all of this holds.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent.parent
SCRIPT = PROJECT / "scripts" / "lef_keepout.py"
CONFIG = PROJECT / "flow" / "gunma_vep" / "config.mk"
OPEN_LAYERS = ({f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(1, 7)}
               | {"LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"})

parser = argparse.ArgumentParser(description="Checks that lef_keepout.py refuses a keep-out with wires or cells")
parser.add_argument("database", help="good top database")
parser.add_argument("lef", help="abstract LEF written from it")
parser.add_argument("out", help="folder for the broken inputs")
parser.add_argument("--unrouted", action="store_true", help="the good database is a placement")
args = parser.parse_args()

out = Path(args.out).absolute()
out.mkdir(parents=True, exist_ok=True)
faults = []

settings = CONFIG.read_text()
area = re.search(r"^\s*export\s+KEEPOUT_AREA\s*=\s*(.*?)\s*$", settings, re.M)
if area is None:
    print(f"lef_keepout_bad: FAIL {CONFIG} sets no KEEPOUT_AREA")
    sys.stdout.flush()
    os._exit(1)
keepout = [float(value) for value in area.group(1).split()]


def rects(path):
    """OBS rectangles of a LEF as (layer, corners)."""
    shapes = []
    layer = None
    inside = False
    for line in Path(path).read_text().splitlines():
        tokens = line.replace(";", " ").split()
        if tokens == ["OBS"]:
            inside = True
        elif inside and tokens == ["END"]:
            inside = False
        elif inside and tokens[:1] == ["LAYER"]:
            layer = tokens[1]
        elif inside and tokens[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in tokens[-4:])))
    return shapes


def run(name, database, lef, expected, *extra):
    """Runs lef_keepout.py and records a fault unless it ends as expected."""
    target = out / f"{name}_written.lef"
    target.unlink(missing_ok=True)
    command = ["openroad", "-python", str(SCRIPT), str(lef), str(database), "--output", str(target), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    report = result.stdout + result.stderr
    (out / f"{name}.log").write_text(report)
    if expected is None:
        if result.returncode != 0 or not target.is_file():
            faults.append(f"{name}: good inputs refused (exit {result.returncode})")
        else:
            print(f"ok   {name}: passed")
        return target
    if result.returncode == 0:
        faults.append(f"{name}: passed a broken input")
    elif not re.search(expected, report):
        faults.append(f"{name}: exit {result.returncode} without the expected message '{expected}'")
    elif target.exists():
        faults.append(f"{name}: failed but still wrote {target}")
    else:
        print(f"ok   {name}: refused, {re.search(expected, report).group(0)}")
    return target


stage = ["--unrouted"] if args.unrouted else []
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
tech = db.getTech()
um = block.getDbUnitsPerMicron()
x0, y0, x1, y1 = (int(value * um) for value in keepout)

# M4 wire across the keep-out
net = odb.dbNet_create(block, "keepout_wire")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(tech.findLayer("M4"), "ROUTED")
encoder.addPoint(x0 + (x1 - x0) // 4, (y0 + y1) // 2)
encoder.addPoint(x1 - (x1 - x0) // 4, (y0 + y1) // 2)
encoder.end()
odb.write_db(db, str(out / "keepout_wire.odb"))
odb.dbNet_destroy(net)

# M4 wire that stops 0.1 um short of the keep-out, with a patch 0.2 um into it
net = odb.dbNet_create(block, "keepout_patch")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(tech.findLayer("M4"), "ROUTED")
encoder.addPoint(x0 - um // 2, (y0 + y1) // 2)
encoder.addPoint(x0 - um // 10, (y0 + y1) // 2)
encoder.addRect(0, -um // 50, 3 * um // 10, um // 50)
encoder.end()
odb.write_db(db, str(out / "keepout_patch.odb"))
odb.dbNet_destroy(net)

# Buffer in the keep-out
master = db.findMaster("BUFx2_ASAP7_75t_R")
inst = odb.dbInst_create(block, master, "keepout_cell")
inst.setLocation((x0 + x1) // 2, (y0 + y1) // 2)
inst.setPlacementStatus("PLACED")
odb.write_db(db, str(out / "keepout_cell.odb"))

run("keepout_wire", out / "keepout_wire.odb", args.lef, r"wire net keepout_wire on M4", *stage)
run("keepout_patch", out / "keepout_patch.odb", args.lef, r"patch net keepout_patch on M4", *stage)
run("keepout_cell", out / "keepout_cell.odb", args.lef, r"instance keepout_cell", *stage)

# LEF without OBS, a wrong macro and settings without the keep-out
bare = out / "no_obs.lef"
bare.write_text(re.sub(r"(?ms)^\s*OBS\s*$.*?^\s*END\s*$\n", "", Path(args.lef).read_text()))
run("no_obs", args.database, bare, r"has no OBS", *stage)
run("no_macro", args.database, args.lef, r"has no macro vep_cluster", "--macro", "vep_cluster", *stage)
unset = out / "no_keepout.mk"
unset.write_text(re.sub(r"(?m)^\s*export\s+KEEPOUT_AREA.*\n", "", settings))
run("no_keepout", args.database, args.lef, r"sets no KEEPOUT_AREA", "--config", str(unset), *stage)

# Good inputs, then the written LEF on its own
written = run("good", args.database, args.lef, None, *stage)
if written.is_file():
    before, after = rects(args.lef), rects(written)
    reaching = [(layer, rect) for layer, rect in after if layer in OPEN_LAYERS
                and rect[0] < keepout[2] and rect[2] > keepout[0] and rect[1] < keepout[3] and rect[3] > keepout[1]]
    if reaching:
        faults.append(f"good: {len(reaching)} OBS shapes on {reaching[0][0]} still reach into the keep-out")
    for layer in ("M8", "M9"):
        if [rect for name, rect in before if name == layer] != [rect for name, rect in after if name == layer]:
            faults.append(f"good: {layer} OBS changed")
    if not any(layer in OPEN_LAYERS for layer, _ in after):
        faults.append("good: no OBS left below M8")
    if not reaching:
        print(f"ok   good: no OBS on M1 to M7, V1 to V6 or an implant layer in the keep-out, "
              f"{len([1 for layer, _ in after if layer in OPEN_LAYERS])} shapes outside it")

for fault in faults:
    print(f"FAIL {fault}")
print(f"lef_keepout_bad: {'FAIL' if faults else 'PASS'}")
sys.stdout.flush()
os._exit(1 if faults else 0)
