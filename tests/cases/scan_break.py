#!/usr/bin/env python3
# =============================================================================
# scan_break.py
# Broken netlist copies for the scan shift check
# =============================================================================

import re
import sys
from pathlib import Path

USAGE = """usage: scan_break.py link|test_enable NETLIST COPY

link         the first flop fed by another flop loses its scan input
test_enable  the first clock gate's test enable is tied low"""

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\((.*?)\)", body, re.S)
    return match.group(1).strip() if match else None


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("link", "test_enable"):
        print(USAGE)
        return 2
    defect, source, target = sys.argv[1:]
    text = Path(source).read_text()
    instances = [match for match in INSTANCE.finditer(text) if match.group(1) != "module"]

    if defect == "link":
        outputs = {pin_net(match.group(3), "QN") for match in instances if match.group(1).startswith("SDFH")}
        victims = [match for match in instances
                   if match.group(1).startswith("SDFH") and pin_net(match.group(3), "SI") in outputs]
        pin, replacement = "SI", ""
    else:
        victims = [match for match in instances if match.group(1).startswith("ICG")]
        pin, replacement = "SE", "1'b0"
    if not victims:
        print(f"scan_break: no instance for the {defect} defect in {source}")
        return 1

    victim = victims[0]
    body = re.sub(rf"\.{pin}\((.*?)\)", f".{pin}({replacement})", victim.group(3), count=1, flags=re.S)
    Path(target).write_text(text[:victim.start(3)] + body + text[victim.end(3):])
    print(f"scan_break: {victim.group(2)} ({victim.group(1)}) pin {pin} was {pin_net(victim.group(3), pin)}, "
          f"now {replacement or 'open'}, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
