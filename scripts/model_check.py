#!/usr/bin/env python3
# =============================================================================
# model_check.py
# Timing views against full-netlist timing of each level
# =============================================================================

import argparse
import bisect
import collections
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).absolute().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

LEVELS = {
    "vep_tile": PROJECT / "flow" / "vep_tile" / "config.mk",
    "gunma_vep": PROJECT / "flow" / "gunma_vep" / "config.mk",
}
VIEWS = {"slow": "WC", "typ": "TC", "fast": "BC"}

# Every arc must agree within 7 ps. The link hold margin of the tile inputs
# holds 7 ps for the difference between flat timing and timing on the
# views, so a view within this tolerance keeps the links inside it.
TOLERANCE_PS = 7.0

# Input slews: zero, at which the views are written, and 20 ps, about what a
# neighbour tile's output gives across a channel at SS (the slow view's
# median output transition at 2.88 fF is 22.5 ps). The clock port stays at
# zero slew at every point.
SLEWS_PS = (0.0, 20.0)

# Output loads: every second point of the load axis of the view's
# clock-to-output tables, three at most
LOAD_POINTS = 3

# Ports listed in a report, worst first
REPORT_PORTS = 60

# Scan enable arcs that every view must carry, as (arc, port, related pin);
# None stands for the clock port. A view written with the enable held
# constant has none of them.
SCAN_ENABLE_ARCS = {
    "vep_tile": [("setup", "south_scan_en", None), ("hold", "south_scan_en", None),
                 ("through", "north_scan_en", "south_scan_en")],
    "gunma_vep": [("setup", "scan_en", None), ("hold", "scan_en", None)],
}


def arguments():
    parser = argparse.ArgumentParser(description="Compares a level's timing views with OpenSTA on its routed netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--view", action="append", choices=sorted(VIEWS), help="default: slow, typ and fast")
    parser.add_argument("--handoff", help="hand-off folder of the level (default build/handoff/LEVEL)")
    parser.add_argument("--tile-views", help="folder of the tile's views for the top (default build/handoff/vep_tile)")
    parser.add_argument("--model", help="Liberty to check in place of the hand-off's; {view} stands for the view")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--out", default=str(PROJECT / "build" / "model_check"))
    return parser.parse_args()


# =============================================================================
# Liberty
# =============================================================================

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """The library group of a Liberty file, with every attribute as text."""
    stream = list(tokens(Path(path).read_text()))
    index = 0

    def statement(parent):
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            value = []
            index += 1
            while stream[index] != ";":
                value.append(unquote(stream[index]))
                index += 1
            index += 1
            parent.attributes[name] = " ".join(value)
            return
        if stream[index] != "(":
            raise ValueError(f"'{name}' is followed by '{stream[index]}'")
        index += 1
        values = []
        while stream[index] != ")":
            if stream[index] != ",":
                values.append(unquote(stream[index]))
            index += 1
        index += 1
        if stream[index] == "{":
            index += 1
            group = Group(name, values)
            while stream[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            parent.attributes.setdefault(name, []).append(values)
        if index < len(stream) and stream[index] == ";":
            index += 1

    root = Group("file", [])
    while index < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    """An NLDM table: axis variables, their index points and values."""

    def __init__(self, group, templates):
        template = group.names[0] if group.names else "scalar"
        if template == "scalar":
            self.variables = []
            self.axes = []
        else:
            if template not in templates:
                raise ValueError(f"template {template} is not defined")
            self.variables, self.axes = templates[template]
            if len(self.variables) > 2:
                raise ValueError(f"template {template} has {len(self.variables)} axes, two at most are read")
            self.axes = list(self.axes)
            for number in range(len(self.variables)):
                given = group.attributes.get(f"index_{number + 1}")
                if given:
                    self.axes[number] = numbers(" ".join(given[0]))
        rows = group.attributes.get("values")
        if not rows:
            raise ValueError(f"{group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(axis) for axis in self.axes] or [1]
        if len(shape) == 1:
            flat = [value for row in self.values for value in row]
            if len(flat) != shape[0]:
                raise ValueError(f"{group.kind} holds {len(flat)} values for {shape[0]} index points")
            self.values = [flat]
        elif len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values):
            raise ValueError(f"{group.kind} does not match its {shape[0]} x {shape[1]} axes")

    def lookup(self, point):
        """Value at a point {variable: value}, interpolated and extrapolated linearly as NLDM is."""
        if not self.axes:
            return self.values[0][0]
        coordinates = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise ValueError(f"no value for table variable {variable}")
            coordinates.append(segment(axis, point[variable]))
        if len(coordinates) == 1:
            low, high, weight = coordinates[0]
            row = self.values[0]
            return row[low] + (row[high] - row[low]) * weight
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = coordinates
        value = 0.0
        for row, row_share in ((row_low, 1 - row_weight), (row_high, row_weight)):
            for column, column_share in ((column_low, 1 - column_weight), (column_high, column_weight)):
                value += self.values[row][column] * row_share * column_share
        return value


def segment(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low = high - 1
    return low, high, (value - axis[low]) / (axis[high] - axis[low])


CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge": "clock_out", "combinational": "through",
          "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
IGNORED = ("rise_transition", "fall_transition", "rise_power", "fall_power")


def model_arcs(path, cell_name, problems):
    """Arcs of the cell, {(arc, port, related pin): {edge: Table}}, and the points of its load axis."""
    library = parse_liberty(path)
    time_unit = library.attributes.get("time_unit", "")
    load_unit = library.attributes.get("capacitive_load_unit", [[""]])[0]
    if time_unit != "1ps" or [value.lower() for value in load_unit] not in (["1", "ff"], ["1.0", "ff"]):
        problems.append(f"units {time_unit} and {','.join(load_unit)}, ps and fF expected")

    templates = {}
    for template in library.find("lu_table_template"):
        variables = []
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            variables.append(variable)
            axes.append(numbers(" ".join(template.attributes.get(f"index_{number}", [[""]])[0])))
        templates[template.names[0]] = (variables, axes)

    cells = [cell for cell in library.find("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))

    arcs = {}
    loads = set()
    for pin in pins:
        port = pin.names[0]
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if timing_type in CONSTRAINTS:
                arc = CONSTRAINTS[timing_type]
                tables = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif timing_type in DELAYS:
                arc = DELAYS[timing_type]
                tables = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                problems.append(f"{port}: timing_type {timing_type} from {related} is not checked")
                continue
            for table in timing.groups:
                if table.kind not in tables:
                    if table.kind not in IGNORED:
                        problems.append(f"{port}: {table.kind} in a {timing_type} arc is not checked")
                    continue
                try:
                    parsed = Table(table, templates)
                except ValueError as error:
                    problems.append(f"{port}: {timing_type} {table.kind}: {error}")
                    continue
                arcs.setdefault((arc, port, related), {})[tables[table.kind]] = parsed
                if arc == "clock_out":
                    for variable, axis in zip(parsed.variables, parsed.axes):
                        if variable == "total_output_net_capacitance":
                            loads.update(axis)
    return arcs, sorted(loads)


# =============================================================================
# Flow settings and files
# =============================================================================

def flow_variable(name, config, view, work, extra):
    command = ["make", "-s", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={config}", f"WORK_HOME={work}",
               f"CORNER={VIEWS[view]}", f"TILE_VIEW_CORNER={view}", *extra, f"print-{name}"]
    output = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True).stdout
    match = re.search(rf"^{name}:\s*(.*)$", output, re.MULTILINE)
    return match.group(1).split() if match else []


def hand_off_files(folder, level, view, model):
    files = {
        "model": Path(model.format(view=view)).absolute() if model else folder / f"{level}_{view}.lib",
        "sdc": folder / f"{level}_views_{view}.sdc",
        "spef": folder / "6_final.spef",
        "database": folder / "6_final.odb",
    }
    if not files["database"].is_file():
        files["database"] = folder / "6_final.v"
    return files


# =============================================================================
# Comparison
# =============================================================================

def measured_arcs(path):
    """{(kind, port, edge, side, slew, load): (value, far end)}; value None where no path exists."""
    found = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["kind"], row["port"], row["edge"], row["side"], float(row["slew_ps"]), float(row["load_ff"]))
            value = float(row["value_ps"]) if row["value_ps"] else None
            found[key] = (value, row["far_end"], row["check_edge"])
    return found


def clock_latency(path):
    """{(side, edge): ps} from report_clock_latency."""
    found = {}
    edge = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(rise|fall) -> (rise|fall)", line.strip())
        if match:
            edge = match.group(1)
            continue
        fields = line.split()
        if edge and fields and fields[-1] == "latency" and len(fields) == 3:
            found[("min", edge)] = float(fields[0])
            found[("max", edge)] = float(fields[1])
    return found


def compare(arcs, measured, latency, clock_ports, slews, loads):
    """Rows (arc, port, edge, side, slew, load, view, netlist, far end) and problems."""
    rows = []
    problems = []
    modelled = set()
    for (arc, port, related), tables in sorted(arcs.items()):
        for edge, table in sorted(tables.items()):
            if arc in ("tree_min", "tree_max"):
                side = arc[5:]
                netlist = latency.get((side, edge))
                if netlist is None:
                    problems.append(f"{port}: no {side} clock latency ({edge}) in the netlist")
                    continue
                rows.append(("clock tree", port, edge, side, 0.0, 0.0, table.lookup({}), netlist, ""))
                continue
            if arc != "through" and related not in clock_ports:
                problems.append(f"{port}: {arc} arc related to {related}, which is no clock port")
                continue

            # Table points and the netlist record that each one is compared with
            if arc in ("setup", "hold"):
                points = [(slew, 0.0, {"related_pin_transition": 0.0, "constrained_pin_transition": slew}) for slew in slews]
                sides = ["max"] if arc == "setup" else ["min"]
                kind, name, label = arc, port, port
            elif arc == "clock_out":
                # The view has one table for each arc, which the level above
                # uses for early and late paths alike, so the netlist's min
                # is held to it as well.
                points = [(0.0, load, {"input_net_transition": 0.0, "total_output_net_capacitance": load}) for load in loads]
                sides = ["max", "min"]
                kind, name, label = arc, port, port
            else:
                points = [(slew, loads[0], {"input_net_transition": slew, "total_output_net_capacitance": loads[0]})
                          for slew in slews]
                sides = ["max", "min"]
                kind, name, label = f"through {port}", related, f"{related} -> {port}"

            for slew, load, variables in points:
                try:
                    model = table.lookup(variables)
                except ValueError as error:
                    problems.append(f"{label}: {arc} {edge}: {error}")
                    continue
                for side in sides:
                    key = (kind, name, edge, side, slew, load)
                    modelled.add(key)
                    if key not in measured:
                        problems.append(f"{label}: {arc} {edge} {side} was not timed in the netlist")
                        continue
                    netlist, far, check_edge = measured[key]
                    if netlist is None:
                        problems.append(f"{label}: the view has a {arc} {edge} arc, the netlist no path")
                        continue
                    if check_edge and check_edge != "^":
                        problems.append(f"{label}: {arc} path ends on a falling clock edge at {far}")
                    rows.append((arc, label, edge, side, slew, load, model, netlist, far))

    # Netlist arcs that the view lacks
    missing = {}
    for key, (value, far, check_edge) in measured.items():
        if value is not None and key not in modelled:
            missing.setdefault((key[0], key[1]), far)
    for (kind, port), far in sorted(missing.items()):
        problems.append(f"{port}: the netlist has a {kind} path (to {far}), the view no such arc")
    return rows, problems


def report(rows, problems, heading, path):
    lines = list(heading)
    lines.append("")
    lines.append(f"{'arc':<11} {'side':<4} {'ports':>6} {'arcs':>6} {'worst ps':>9}  {'model ps':>9} {'netlist ps':>10}  port")
    worst_row = None
    for kind in ("setup", "hold", "clock_out", "through", "clock tree"):
        for side in ("max", "min"):
            chosen = [row for row in rows if row[0] == kind and row[3] == side]
            if not chosen:
                continue
            worst = max(chosen, key=lambda row: abs(row[6] - row[7]))
            if worst_row is None or abs(worst[6] - worst[7]) > abs(worst_row[6] - worst_row[7]):
                worst_row = worst
            ports = len({row[1] for row in chosen})
            difference = worst[6] - worst[7]
            where = f"{worst[1]} {worst[2]}" + (f" at {worst[4]:g} ps" if kind in ("setup", "hold") else
                                                f" at {worst[5]:g} fF" if kind == "clock_out" else "")
            lines.append(f"{kind.replace('_', ' '):<11} {side:<4} {ports:>6} {len(chosen):>6} {difference:>9.2f}  "
                         f"{worst[6]:>9.2f} {worst[7]:>10.2f}  {where}")
    lines.append("(difference is view minus netlist; nominal delays, no derate or uncertainty)")
    lines.append(f"{len({row[1] for row in rows})} ports checked, {len(rows)} arcs compared")
    lines.append("")

    over = [row for row in rows if abs(row[6] - row[7]) > TOLERANCE_PS]
    if not rows:
        problems.append("no arc was compared")
    if over:
        counts = collections.Counter(row[1] for row in over)
        worst_by_port = {}
        for row in sorted(over, key=lambda row: -abs(row[6] - row[7])):
            worst_by_port.setdefault(row[1], (row, counts[row[1]]))
        problems.append(f"{len(over)} arcs of {len(worst_by_port)} ports differ by more than {TOLERANCE_PS:g} ps")
        lines.append(f"Ports with arcs over {TOLERANCE_PS:g} ps, worst arc of each:")
        lines.append(f"  {'port':<30} {'arcs':>4}  {'arc':<10} {'edge':<4} {'side':<4} {'slew ps':>7} {'load fF':>7} "
                     f"{'view ps':>9} {'netlist ps':>10} {'diff ps':>8}")
        for port, (row, count) in list(worst_by_port.items())[:REPORT_PORTS]:
            lines.append(f"  {port:<30} {count:>4}  {row[0].replace('_', ' '):<10} {row[2]:<4} {row[3]:<4} {row[4]:>7g} "
                         f"{row[5]:>7g} {row[6]:>9.2f} {row[7]:>10.2f} {row[6] - row[7]:>8.2f}")
        if len(worst_by_port) > REPORT_PORTS:
            lines.append(f"  ... {len(worst_by_port) - REPORT_PORTS} more ports in comparisons.tsv")
        lines.append("")
    if worst_row:
        lines.append(f"worst difference {worst_row[6] - worst_row[7]:.2f} ps: {worst_row[0].replace('_', ' ')} "
                     f"{worst_row[1]} {worst_row[2]} {worst_row[3]}")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    verdict = "MODEL CHECK FAIL" if problems else "MODEL CHECK PASS"
    lines.append(verdict)
    path.write_text("\n".join(lines) + "\n")
    with open(path.with_name("comparisons.tsv"), "w") as stream:
        stream.write("arc\tport\tedge\tside\tslew_ps\tload_ff\tview_ps\tnetlist_ps\tdifference_ps\tfar_end\n")
        for row in rows:
            stream.write("\t".join([row[0], row[1], row[2], row[3], f"{row[4]:g}", f"{row[5]:g}",
                                    f"{row[6]:.3f}", f"{row[7]:.3f}", f"{row[6] - row[7]:.3f}", row[8]]) + "\n")
    return not problems, worst_row, len(rows)


# =============================================================================
# One view
# =============================================================================

def check_view(args, level, view, folder, out):
    start = time.time()
    session = out / level / view
    session.mkdir(parents=True, exist_ok=True)
    for stale in ("arcs.tsv", "clock_latency.rpt", "parasitics.rpt", "constraints.sdc", "report.txt", "comparisons.tsv",
                  "session.log"):
        (session / stale).unlink(missing_ok=True)
    files = hand_off_files(folder, level, view, args.model)
    heading = [f"model check {level} {view} ({VIEWS[view]})"] + [f"{name:<9} {path}" for name, path in files.items()]
    heading.append(f"tolerance {TOLERANCE_PS:g} ps on every arc")
    problems = []

    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        problems.extend(f"no file {path}" + (" (nor 6_final.odb)" if path.endswith(".v") else "") for path in missing)
        return report([], problems, heading, session / "report.txt") + (time.time() - start,)

    # View
    try:
        arcs, axis = model_arcs(files["model"], level, problems)
    except (ValueError, IndexError, OSError) as error:
        problems.append(f"{files['model']} unreadable: {error}")
        return report([], problems, heading, session / "report.txt") + (time.time() - start,)
    loads = axis[::2][:LOAD_POINTS]
    if not loads:
        problems.append("the view has no clock-to-output table with a load axis")
        loads = [5.0]
    clock_ports = sorted({related for kind, port, related in arcs if kind in ("setup", "hold", "clock_out")})
    for arc, port, related in SCAN_ENABLE_ARCS[level]:
        if not any(kind == arc and name == port and (related is None or pin == related) for kind, name, pin in arcs):
            source = f" from {related}" if related else ""
            problems.append(f"{port}: the view has no {arc} arc{source} for scan enable")
    heading.append(f"points    input slew {', '.join(f'{slew:g}' for slew in SLEWS_PS)} ps, "
                   f"output load {', '.join(f'{load:g}' for load in loads)} fF")

    # Liberty of the corner as the views session reads it
    extra = []
    if level == "gunma_vep":
        tile_views = Path(args.tile_views or PROJECT / "build" / "handoff" / "vep_tile").absolute()
        extra.append(f"TILE_VIEWS={tile_views}")
    libraries = flow_variable("LIB_FILES", LEVELS[level], view, out / "flow_work", extra)
    absent = [library for library in libraries if not Path(library).is_file()]
    if not libraries or absent:
        problems.append(f"Liberty of {VIEWS[view]} not found: {' '.join(absent) or 'the flow gives no LIB_FILES'}")
        return report([], problems, heading, session / "report.txt") + (time.time() - start,)

    # Full-netlist timing
    environment = dict(os.environ,
                       CHECK_LIBERTY=" ".join(libraries),
                       CHECK_DATABASE=str(files["database"]),
                       CHECK_DESIGN=level,
                       CHECK_SPEF=str(files["spef"]),
                       CHECK_SDC=str(files["sdc"]),
                       CHECK_SLEWS=" ".join(f"{slew:g}" for slew in SLEWS_PS),
                       CHECK_LOADS=" ".join(f"{load:g}" for load in loads),
                       CHECK_REPORTS=str(session))
    script = session / "session.tcl"
    script.write_text(f"source {PROJECT / 'scripts' / 'model_check.tcl'}\n")
    tool = "openroad" if files["database"].suffix == ".odb" else "sta"
    with open(session / "session.log", "w") as log:
        status = subprocess.run([tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                                cwd=PROJECT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (session / "session.log").read_text(errors="replace")
    if status or "model_check: done" not in text:
        problems.append(f"session failed (exit {status}), see {session / 'session.log'}")
        return report([], problems, heading, session / "report.txt") + (time.time() - start,)
    unannotated = re.search(r"^model_check: unannotated=(\d+)", text, re.MULTILINE)
    if not unannotated or int(unannotated.group(1)):
        problems.append(f"loaded drivers without parasitics, listed in {session / 'parasitics.rpt'}")

    measured = measured_arcs(session / "arcs.tsv")
    latency = clock_latency(session / "clock_latency.rpt")
    rows, found = compare(arcs, measured, latency, clock_ports, SLEWS_PS, loads)
    problems.extend(found)
    return report(rows, problems, heading, session / "report.txt") + (time.time() - start,)


def main():
    args = arguments()
    out = Path(args.out).absolute()
    folder = Path(args.handoff or PROJECT / "build" / "handoff" / args.level).absolute()
    views = args.view or list(VIEWS)
    if args.model and "{view}" not in args.model and len(views) != 1:
        sys.exit("model_check: --model without {view} needs exactly one --view")

    results = {}
    for view in views:
        results[view] = check_view(args, args.level, view, folder, out)
        report_path = out / args.level / view / "report.txt"
        print(report_path.read_text())

    # Summary of the views
    lines = [f"{'view':<5} {'corner':<6} {'arcs':>6} {'worst ps':>9}  {'arc':<40} {'minutes':>7}  verdict"]
    for view, (passed, worst, arcs, seconds) in results.items():
        figure = f"{worst[6] - worst[7]:>9.2f}" if worst else f"{'-':>9}"
        where = f"{worst[0].replace('_', ' ')} {worst[1]} {worst[2]} {worst[3]}" if worst else "-"
        lines.append(f"{view:<5} {VIEWS[view]:<6} {arcs:>6} {figure}  {where:<40} {seconds / 60:>7.1f}  "
                     f"{'PASS' if passed else 'FAIL'}")
    failed = [view for view, result in results.items() if not result[0]]
    lines.append(f"MODEL CHECK {'FAIL' if failed else 'PASS'} {args.level}")
    (out / args.level / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
