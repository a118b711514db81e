#!/usr/bin/env python3
# =============================================================================
# model_check_bad.py
# Timing view with one setup and one output arc altered
# =============================================================================

# python3 tests/cases/model_check_bad.py LEVEL VIEW copies the hand-off view
# of LEVEL to build/model_check/bad, with the setup values of one input moved
# 30 ps later and the clock-to-output table of one output scaled by 1.2, and
# runs scripts/model_check.py on the copy. It exits 0 only when the check
# fails and names both ports.

import argparse
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).absolute().parent.parent.parent

parser = argparse.ArgumentParser(description="Checks that model_check.py fails on an altered view")
parser.add_argument("level", choices=["vep_tile", "gunma_vep"])
parser.add_argument("view", choices=["slow", "typ", "fast"])
parser.add_argument("--handoff", help="hand-off folder of the level (default build/handoff/LEVEL)")
parser.add_argument("--out", default=str(PROJECT / "build" / "model_check" / "bad"))
args = parser.parse_args()

handoff = Path(args.handoff or PROJECT / "build" / "handoff" / args.level)
good = handoff / f"{args.level}_{args.view}.lib"
out = Path(args.out).absolute()
out.mkdir(parents=True, exist_ok=True)
bad = out / good.name
text = good.read_text()


def closing(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"model_check_bad: unbalanced group at offset {start}")


def timing_groups(text, pin_start):
    """(start, end, timing_type) of every timing group of the pin."""
    pin_end = closing(text, pin_start)
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = closing(text, start)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text[start:end])
        yield start, end, kind.group(1) if kind else "combinational"


def altered(group, tables, change):
    def values(match):
        numbers = [change(float(value)) for value in re.split(r"[,\s]+", match.group(2).strip()) if value]
        return f'{match.group(1)}"{",".join(f"{value:.5f}" for value in numbers)}"'

    def table(match):
        return re.sub(r'(values\s*\(\s*)"([^"]*)"', values, match.group(0))

    return re.sub(rf"({tables})\s*\([^)]*\)\s*\{{[^}}]*\}}", table, group)


# First input with a setup arc and first output with a clock-to-output arc
edits = {}
for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
    for start, end, kind in timing_groups(text, pin.start()):
        if kind == "setup_rising" and "setup" not in edits:
            edits["setup"] = (pin.group(1), start, end)
        if kind == "rising_edge" and "clock_out" not in edits:
            edits["clock_out"] = (pin.group(1), start, end)
    if len(edits) == 2:
        break
if len(edits) != 2:
    sys.exit(f"model_check_bad: {good} has no setup arc or no clock-to-output arc")

for kind, (port, start, end) in sorted(edits.items(), key=lambda item: -item[1][1]):
    if kind == "setup":
        group = altered(text[start:end], "rise_constraint|fall_constraint", lambda value: value + 30.0)
    else:
        group = altered(text[start:end], "cell_rise|cell_fall", lambda value: value * 1.2)
    text = text[:start] + group + text[end:]
bad.write_text(text)
setup_port = edits["setup"][0]
output_port = edits["clock_out"][0]
print(f"model_check_bad: {bad} with setup of {setup_port} +30 ps, clock to output of {output_port} x1.2")

# The check must fail on both ports
command = [sys.executable, str(PROJECT / "scripts" / "model_check.py"), args.level, "--view", args.view,
           "--handoff", str(handoff.absolute()), "--model", str(bad), "--out", str(out)]
status = subprocess.run(command, cwd=PROJECT, stdout=subprocess.DEVNULL).returncode
report = (out / args.level / args.view / "report.txt").read_text()
# Each port's line must show the altered arc as its worst, with the view late
listed = {line.split()[0]: line for line in report.splitlines() if line.startswith("  ")}
named = {}
for port, arc in ((setup_port, "setup"), (output_port, "clock out")):
    fields = listed.get(port, "").split()
    named[port] = bool(fields) and " ".join(fields[2:2 + len(arc.split())]) == arc and float(fields[-1]) > 0
print(report)
if status == 0 or "MODEL CHECK FAIL" not in report or not all(named.values()):
    print(f"model_check_bad: the check did not fail on both ports (exit {status}, named {named})")
    sys.exit(1)
print(f"model_check_bad: the check fails and names {setup_port} and {output_port}")
