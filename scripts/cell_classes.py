#!/usr/bin/env python3
# =============================================================================
# cell_classes.py
# Cell growth of a routed level by the stage that added each cell and by class
# =============================================================================
#
# Run with OpenROAD's Python (openroad -python), which has odb:
#
#   openroad -python -exit scripts/cell_classes.py RESULTS_DIR
#
# RESULTS_DIR is a flow variant's results folder. Each standard cell of
# 6_final.odb is given to the first of the stage databases below that holds
# an instance of its name, then to a class by its leaf name and cell:
#
#   synthesis       1_synth.odb
#   floorplan       2_floorplan.odb  (ties, port buffers)
#   placement       3_place.odb
#   clock tree      4_cts.odb
#   global route    5_1_grt.odb
#   detailed route  6_1_fill_routed.odb, or 5_route.odb without an ECO
#   ECO             6_final.odb
#
# Taps, fill and decap cells, the SRAMs and the tiles are counted apart.
# A stage database that is missing stops the script with exit status 2.

import os
import re
import sys

import odb

STAGES = [
    ('synthesis', '1_synth.odb'),
    ('floorplan', '2_floorplan.odb'),
    ('placement', '3_place.odb'),
    ('clock tree', '4_cts.odb'),
    ('global route', '5_1_grt.odb'),
    ('detailed route', '6_1_fill_routed.odb'),
]

# Leaf name patterns, first match wins
CLASSES = [
    ('hold buffers', r'^hold\d+$'),
    ('port buffers', r'^(input|output)\d+$'),
    ('tile input and pair buffers', r'^(eco_)?tile_(input|pair)_'),
    ('select tree buffers', r'^select_tree_'),
    ('clock tree', r'^(clkbuf_|clkload\d|delaybuf_|eco_clock_split_)|_clk$'),
    ('scan enable delay cells', r'^scan_enable_delay_'),
    ('register clock balance', r'^register_clock_balance_'),
    ('tile clock tree', r'^tile_clock_'),
    ('slew and length repeaters', r'^(wire|max_length|load_slew|place|split)\d+$'),
    ('setup buffers and clones', r'^(rebuffer|clone|gate_clone|sizeup)\d+$'),
]

PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')


def names(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    found = {i.getName() for i in db.getChip().getBlock().getInsts()}
    db.destroy(db)
    return found


def main():
    if len(sys.argv) != 2:
        print('usage: cell_classes.py RESULTS_DIR', file=sys.stderr)
        return 2
    folder = sys.argv[1]
    stages = list(STAGES)
    if not os.path.exists(os.path.join(folder, stages[-1][1])):
        stages[-1] = ('detailed route', '5_route.odb')
    final = os.path.join(folder, '6_final.odb')
    for _, name in stages + [('', '6_final.odb')]:
        if not os.path.exists(os.path.join(folder, name)):
            print(f'cell_classes: {name} not found in {folder}', file=sys.stderr)
            return 2
    seen = [(stage, names(os.path.join(folder, name))) for stage, name in stages]

    db = odb.dbDatabase.create()
    odb.read_db(db, final)
    block = db.getChip().getBlock()
    counts = {}
    apart = {'taps, fill and decap': 0, 'macros': 0}
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            apart['macros'] += 1
            continue
        if master.getName().startswith(PHYSICAL):
            apart['taps, fill and decap'] += 1
            continue
        total += 1
        name = inst.getName()
        stage = 'ECO'
        for label, found in seen:
            if name in found:
                stage = label
                break
        leaf = name.split('/')[-1]
        if master.getName().startswith('TIE'):
            cls = 'tie cells'
        elif stage == 'synthesis':
            cls = 'synthesized cells'
        else:
            cls = 'other'
            for label, pattern in CLASSES:
                if re.search(pattern, leaf):
                    cls = label
                    break
        counts[(stage, cls)] = counts.get((stage, cls), 0) + 1

    order = [label for label, _ in stages] + ['ECO']
    print(f'{"Stage":<16}{"Class":<30}{"Cells":>8}')
    for stage in order:
        for (s, cls), n in sorted(counts.items(), key=lambda kv: -kv[1]):
            if s == stage:
                print(f'{stage:<16}{cls:<30}{n:>8}')
    print(f'{"all":<16}{"standard cells":<30}{total:>8}')
    for cls, n in apart.items():
        print(f'{"apart":<16}{cls:<30}{n:>8}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
