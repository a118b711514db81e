#!/usr/bin/env python3
# =============================================================================
# reset_break.py
# Netlist copy with one flop's reset term cut
# =============================================================================

import re
import sys
from pathlib import Path

USAGE = """usage: reset_break.py NETLIST COPY FLOP RESET_NET

FLOP is part of the flop's instance name (control/phase[0]), RESET_NET the
reset net that enters the gate driving its D pin, seen through buffers."""

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)


def main():
    if len(sys.argv) != 5:
        print(USAGE)
        return 2
    source, target, flop_name, reset_net = sys.argv[1:]
    text = Path(source).read_text()
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match, pins))
        for pin in ("Y", "QN"):
            if pins.get(pin):
                driver[pins[pin]] = (match, pins)

    flops = [(match, pins) for match, pins in instances
             if match.group(1).startswith(("SDFH", "DFF")) and flop_name in match.group(2)]
    if len(flops) != 1:
        print(f"reset_break: {len(flops)} flops match {flop_name}")
        return 1
    flop, flop_pins = flops[0]

    # Gate that drives D, and its input that carries the reset
    gate, gate_pins = driver.get(flop_pins.get("D"), (None, None))
    if gate is None:
        print(f"reset_break: D of {flop.group(2)} has no gate driver")
        return 1
    cut = None
    for pin, net in gate_pins.items():
        if pin == "Y":
            continue
        inverted = 0
        while net.lstrip("\\").strip() != reset_net and net in driver:
            source_gate, source_pins = driver[net]
            if not source_gate.group(1).startswith(("BUF", "INV")):
                break
            inverted ^= source_gate.group(1).startswith("INV")
            net = source_pins["A"]
        if net.lstrip("\\").strip() == reset_net:
            cut = (pin, "1'b0" if inverted else "1'b1")
            break
    if cut is None:
        print(f"reset_break: {reset_net} does not enter {gate.group(2)} ({gate.group(1)}), "
              f"the D driver of {flop.group(2)}")
        return 1

    pin, level = cut
    body = re.sub(rf"\.{pin}\((.*?)\)", f".{pin}({level})", gate.group(3), count=1, flags=re.S)
    Path(target).write_text(text[:gate.start(3)] + body + text[gate.end(3):])
    print(f"reset_break: {gate.group(2)} ({gate.group(1)}) pin {pin} was {gate_pins[pin]}, now {level}; "
          f"{flop.group(2)} loses its reset, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
