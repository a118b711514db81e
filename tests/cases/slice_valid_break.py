#!/usr/bin/env python3
# =============================================================================
# slice_valid_break.py
# RTL copy with one tile's result valid bit broken
# =============================================================================

import shutil
import sys
from pathlib import Path

USAGE = """usage: slice_valid_break.py RTL COPY ROW X FAULT

Copies the folder RTL (with rtl/sim) into COPY and breaks the result valid
bit of tile (ROW, X) alone. FAULT is one of

  invert     the valid bit that the tile inserts is inverted
  high       it is tied high
  low        it is tied low
  row_valid  the row_valid attribute from the control chain is stuck at 1

The bit passed on from the tile to the east is left as it is."""

INSERT = "result_valid_q <= result_valid;"
ATTRIBUTES = "assign attributes    = attributes_q;"

# File, original line and replacement, with {tile} for the position test
FAULTS = {
    "invert":    ("vep_tile_slice.sv", INSERT,
                  "result_valid_q <= ({tile}) ? ~result_valid : result_valid;"),
    "high":      ("vep_tile_slice.sv", INSERT,
                  "result_valid_q <= ({tile}) ? 1'b1 : result_valid;"),
    "low":       ("vep_tile_slice.sv", INSERT,
                  "result_valid_q <= ({tile}) ? 1'b0 : result_valid;"),
    "row_valid": ("vep_tile_control.sv", ATTRIBUTES,
                  "assign attributes    = ({tile}) ? attributes_q | 7'd1 : attributes_q;"),
}


def main():
    if len(sys.argv) != 6:
        print(USAGE)
        return 2
    source, target, row, x, fault = sys.argv[1:]
    if fault not in FAULTS:
        print(USAGE)
        return 2
    source = Path(source)
    target = Path(target)

    # Fresh copy
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # One line, switched by the tile's position
    name, original, replacement = FAULTS[fault]
    path = target / name
    text = path.read_text()
    if text.count(original) != 1:
        print(f"slice_valid_break: {text.count(original)} places in {path} read '{original}'")
        return 1
    tile = f"row == 2'd{int(row)} && x == 2'd{int(x)}"
    path.write_text(text.replace(original, replacement.format(tile=tile)))
    print(f"slice_valid_break: {fault} in tile ({row}, {x}), in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
