#!/usr/bin/env python3
# =============================================================================
# bench12_bad.py
# Case copy with one expected output bit flipped
# =============================================================================

import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import vep_model as model  # noqa: E402

USAGE = """usage: bench12_bad.py CASE BEAT HALF FIELD FOLDER

Copies CASE from tests/cases into FOLDER and flips bit 0 of result field
FIELD of cell HALF (0 or 1) in expected output beat BEAT (counted from 0)."""


def field_offset(name):
    position = 0
    for field, width, _ in model.RESULT_LAYOUT:
        if field == name:
            return position
        position += width
    raise SystemExit(f"bench12_bad.py: no result field {name}")


def main():
    if len(sys.argv) != 6:
        raise SystemExit(USAGE)
    case, beat, half, field, folder = sys.argv[1:]
    beat = int(beat)
    half = int(half)
    source = Path(__file__).resolve().parent
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Input and lengths unchanged
    for kind in ("in", "len"):
        shutil.copyfile(source / f"{case}.{kind}.hex", folder / f"{case}.{kind}.hex")

    # One bit of one expected beat
    lines = (source / f"{case}.out.hex").read_text().split()
    if not 0 <= beat < len(lines) or half not in (0, 1):
        raise SystemExit(f"bench12_bad.py: {case} has no beat {beat} half {half}")
    bit = half * model.RESULT_BITS + field_offset(field)
    lines[beat] = f"{int(lines[beat], 16) ^ (1 << bit):0257x}"
    (folder / f"{case}.out.hex").write_text("\n".join(lines) + "\n")
    print(f"{folder / case}.out.hex: beat {beat} bit {bit} ({field} of cell {half}) flipped")


if __name__ == "__main__":
    main()
