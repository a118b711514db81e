#!/usr/bin/env python3
# =============================================================================
# link_skew.py
# Clock skew through the hierarchy and on tile links
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# Block specification, Targets: skew of 100 ps through the hierarchy,
# including between the flops on either side of every tile-to-tile link
SKEW_LIMIT_PS = 100.0

# Block specification, Clock tree: the top tree and two tile subtrees leave
# at most 50 ps between the flops of a link, and the link hold margin counts
# on that figure.
LINK_PLAN_PS = 50.0
CORNERS = ("SS", "FF")
HOLD_CORNER = "FF"


def arguments():
    parser = argparse.ArgumentParser(description="Judges the skew that flat_timing.py measured in each session")
    parser.add_argument("folder", help="output folder of flat_timing.py")
    parser.add_argument("--worst", type=int, default=10, help="links listed in the report")
    parser.add_argument("--no-spef", action="store_true", help="accept sessions timed without parasitics")
    return parser.parse_args()


def table(path):
    csv.field_size_limit(sys.maxsize)
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def tile(name):
    return re.sub(r"\.tile/.*", "", name).replace("tile_row[", "").replace("].tile_column[", ",").replace("]", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[-1])


def main():
    args = arguments()
    folder = Path(args.folder)
    failures = []

    sessions = {}
    unparasitic = []
    notes = []
    for path in sorted(folder.glob("*_*/links.tsv")):
        mode, corner = path.parent.name.rsplit("_", 1)
        hierarchy = path.parent / "hierarchy.tsv"
        if not hierarchy.is_file():
            failures.append(f"{path.parent.name}: no hierarchy.tsv")
            continue
        sessions[(mode, corner)] = (table(path), table(hierarchy)[0])
        log = path.parent / "sta.log"
        if log.is_file() and "flat_timing: no parasitics" in log.read_text():
            unparasitic.append(path.parent.name)
    for corner in CORNERS:
        if not any(key[1] == corner for key in sessions):
            failures.append(f"no flat timing session at {corner}")

    # Skew of every session
    print(f"{'corner':<7} {'mode':<11} {'registers':>9} {'pairs':>9} {'hierarchy ps':>13} {'links':>6} {'link ps':>8}  worst link")
    for (mode, corner), (links, hierarchy) in sorted(sessions.items(), key=lambda item: (item[0][1], item[0][0])):
        timed = [link for link in links if link["skew_ps"]]
        worst = max(timed, key=lambda link: abs(float(link["skew_ps"])), default=None)
        link_skew = float(worst["skew_ps"]) if worst else 0.0
        hierarchy_skew = float(hierarchy["worst_skew_ps"])
        where = f"{tile(worst['output'])} to {tile(worst['input'])} {bus(worst['output'])}" if worst else "-"
        print(f"{corner:<7} {mode:<11} {hierarchy['registers']:>9} {hierarchy['pairs']:>9} {hierarchy_skew:>13.1f} "
              f"{len(timed):>6} {link_skew:>8.1f}  {where}")
        if not timed:
            failures.append(f"{mode} {corner}: no link has registers on both sides")
        if int(hierarchy.get("unclocked", 0)):
            notes.append(f"{mode} {corner}: {hierarchy['unclocked']} register clock pins see no clock and are left out")
        if abs(hierarchy_skew) > SKEW_LIMIT_PS:
            failures.append(f"{mode} {corner}: hierarchy skew {hierarchy_skew:.1f} ps from {hierarchy['launch']} "
                            f"to {hierarchy['capture']}, limit {SKEW_LIMIT_PS:.0f}")
        if abs(link_skew) > SKEW_LIMIT_PS:
            over = sum(abs(float(link["skew_ps"])) > SKEW_LIMIT_PS for link in timed)
            failures.append(f"{mode} {corner}: {over} links over {SKEW_LIMIT_PS:.0f} ps, worst {link_skew:.1f} ps ({where})")
        elif abs(link_skew) > LINK_PLAN_PS:
            planned = sum(abs(float(link["skew_ps"])) > LINK_PLAN_PS for link in timed)
            notes.append(f"{mode} {corner}: {planned} links over the planned {LINK_PLAN_PS:.0f} ps, "
                         f"so the 85 ps hold margin of the tile inputs is spent beyond its budget")
    print("(skew is capture arrival minus launch arrival, nominal, at the register clock pins)")

    # Link hold slack at FF, the worst of the modes for each link
    hold = {}
    unregistered = set()
    for (mode, corner), (links, hierarchy) in sessions.items():
        if corner != HOLD_CORNER:
            continue
        for link in links:
            key = (link["output"], link["input"])
            if not link["launch"] or not link["capture"]:
                unregistered.add(key)
                continue
            slack = float(link["hold_slack_ps"]) if link["hold_slack_ps"] else None
            if key not in hold or (slack is not None and (hold[key][0] is None or slack < hold[key][0])):
                hold[key] = (slack, mode, float(link["skew_ps"]))
    if hold:
        report = folder / f"link_hold_{HOLD_CORNER}.txt"
        rows = sorted(hold.items(), key=lambda item: (item[1][0] is None, item[1][0] if item[1][0] is not None else 0.0))
        with open(report, "w") as stream:
            stream.write(f"{'hold ps':>8} {'skew ps':>8} {'mode':<11} output -> input\n")
            for (output, input_pin), (slack, mode, skew) in rows:
                value = f"{slack:8.1f}" if slack is not None else f"{'untimed':>8}"
                stream.write(f"{value} {skew:8.1f} {mode:<11} {output} -> {input_pin}\n")

        print()
        print(f"Link hold slack at {HOLD_CORNER} by bus, worst of the modes:")
        print(f"{'bus':<16} {'links':>6} {'worst ps':>9} {'skew ps':>8}  worst link")
        buses = {}
        for key, value in hold.items():
            buses.setdefault(bus(key[0]), []).append((key, value))
        for name, members in sorted(buses.items()):
            timed = [member for member in members if member[1][0] is not None]
            if not timed:
                print(f"{name:<16} {len(members):>6} {'untimed':>9}")
                continue
            (output, input_pin), (slack, mode, skew) = min(timed, key=lambda member: member[1][0])
            print(f"{name:<16} {len(members):>6} {slack:>9.1f} {skew:>8.1f}  {tile(output)} to {tile(input_pin)} ({mode})")
        print()
        print(f"The {args.worst} links of least hold slack at {HOLD_CORNER}:")
        for (output, input_pin), (slack, mode, skew) in [row for row in rows if row[1][0] is not None][:args.worst]:
            print(f"{slack:8.1f} ps  skew {skew:6.1f} ps  {output} -> {input_pin} ({mode})")
        negative = sum(1 for slack, _, _ in hold.values() if slack is not None and slack < 0)
        untimed = sum(1 for slack, _, _ in hold.values() if slack is None)
        print(f"{len(hold)} links with registers on both sides: {negative} with negative hold slack, {untimed} without a hold path")
        print(f"{len(unregistered)} links without a register on one side (scan enable passes through the tiles)")
        print(f"every link: {report}")
    else:
        failures.append(f"no link hold slack at {HOLD_CORNER}")

    for note in notes:
        print(f"note: {note}")
    if unparasitic:
        if args.no_spef:
            print(f"note: {', '.join(unparasitic)} timed without parasitics (--no-spef), so these figures are not sign-off figures")
        else:
            failures.append(f"not signed off: no parasitics in {', '.join(unparasitic)}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("link skew", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
