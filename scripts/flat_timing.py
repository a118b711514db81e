#!/usr/bin/env python3
# =============================================================================
# flat_timing.py
# Flat timing of the cluster by mode and corner
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).absolute().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TOP_CONFIG = PROJECT / "flow" / "gunma_vep" / "config.mk"

MODES = {
    "func": "flow/sdc/gunma_vep_func.sdc",
    "scan_shift": "flow/sdc/gunma_vep_scan_shift.sdc",
}
CORNER_LIBRARIES = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of gunma_vep with every vep_tile instance in OpenSTA")
    parser.add_argument("--top", required=True, help="top netlist (.v) or database (.odb)")
    parser.add_argument("--tile", required=True, help="tile netlist (.v) or database (.odb)")
    parser.add_argument("--top-spef", help="top SPEF; {corner} stands for SS or FF")
    parser.add_argument("--tile-spef", help="tile SPEF, read once per tile instance; {corner} as above")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics while no SPEF exists")
    parser.add_argument("--mode", action="append", choices=sorted(MODES), help="default: func and scan_shift")
    parser.add_argument("--corner", action="append", choices=sorted(CORNER_LIBRARIES), help="default: SS and FF")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions run side by side")
    parser.add_argument("--out", default="build/flat_timing")
    return parser.parse_args()


def flow_variable(name, work):
    command = ["make", "-s", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={TOP_CONFIG}", f"WORK_HOME={work}", f"print-{name}"]
    output = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, check=True).stdout
    match = re.search(rf"^{name}:\s*(.*)$", output, re.MULTILINE)
    if not match or not match.group(1).split():
        sys.exit(f"flat_timing: the flow gives no {name}")
    return match.group(1).split()


def netlist(source, name, out):
    """A netlist as given, or written from a database with write_verilog."""
    source = Path(source).absolute()
    if source.suffix != ".odb":
        return source
    target = out / f"{name}.v"
    if target.exists() and target.stat().st_mtime > source.stat().st_mtime:
        return target
    script = out / f"write_{name}.tcl"
    script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
    subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return target


def spef(template, corner):
    return str(Path(template.format(corner=corner)).absolute()) if template else ""


def main():
    args = arguments()
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)

    modes = {name: str(PROJECT / MODES[name]) for name in args.mode or MODES}
    corners = args.corner or ["SS", "FF"]

    # Netlists of both levels
    top_netlist = netlist(args.top, "gunma_vep", out)
    tile_netlist = netlist(args.tile, "vep_tile", out)
    print(f"top netlist   {top_netlist}")
    print(f"tile netlist  {tile_netlist}")

    # Parasitics
    parasitics = bool(args.top_spef and args.tile_spef)
    if (args.top_spef is None) != (args.tile_spef is None):
        sys.exit("flat_timing: give the SPEF of both levels or of neither")
    if not parasitics:
        print("no SPEF given: nets are timed without parasitics")
    for corner in corners:
        for template in (args.top_spef, args.tile_spef):
            if template and not Path(spef(template, corner)).is_file():
                sys.exit(f"flat_timing: no SPEF {spef(template, corner)}")

    # Liberty as the flow loads it, cells first, then the SRAM's typical view
    sram = flow_variable("SRAM_LIB", out)
    libraries = {corner: flow_variable(CORNER_LIBRARIES[corner], out) + sram for corner in corners}

    # One OpenSTA session for each mode and corner, because delays of two
    # corners loaded in one session mix.
    def session(mode, sdc, corner):
        folder = out / f"{mode}_{corner}"
        folder.mkdir(exist_ok=True)
        for stale in ("parasitics.rpt", "setup.rpt", "hold.rpt", "links.tsv", "hierarchy.tsv"):
            (folder / stale).unlink(missing_ok=True)
        script = folder / "session.tcl"
        script.write_text(f"source {PROJECT / 'scripts' / 'flat_timing.tcl'}\n"
                          f"source {PROJECT / 'scripts' / 'link_skew.tcl'}\n")
        environment = dict(os.environ,
                           FLAT_LIBERTY=" ".join(libraries[corner]),
                           FLAT_TOP_NETLIST=str(top_netlist),
                           FLAT_TILE_NETLIST=str(tile_netlist),
                           FLAT_TOP_SPEF=spef(args.top_spef, corner),
                           FLAT_TILE_SPEF=spef(args.tile_spef, corner),
                           FLAT_SDC=sdc,
                           FLAT_REPORTS=str(folder))
        start = time.time()
        with open(folder / "sta.log", "w") as log:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                                    cwd=PROJECT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        text = (folder / "sta.log").read_text()
        match = re.search(r"^flat_timing: (setup_wns=.*)$", text, re.MULTILINE)
        if status or not match or "link_skew: " not in text:
            print(f"{mode} {corner} session failed (exit {status}), see {folder / 'sta.log'}", flush=True)
            return None
        figures = {key: float(value) for key, value in re.findall(r"(\w+)=(\S+)", match.group(1))}
        figures["minutes"] = (time.time() - start) / 60
        print(f"{mode} {corner} done in {figures['minutes']:.1f} minutes", flush=True)
        return figures

    jobs = [(mode, sdc, corner) for mode, sdc in modes.items() for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: session(*job), jobs))
    results = {(mode, corner): figures for (mode, _, corner), figures in zip(jobs, outcomes) if figures}
    failed_sessions = [f"{mode} {corner}" for (mode, _, corner), figures in zip(jobs, outcomes) if not figures]

    # Summary
    print()
    print(f"{'mode':<11} {'corner':<7} {'setup WNS':>10} {'setup TNS':>12} {'failing':>8} "
          f"{'hold WNS':>10} {'hold TNS':>12} {'failing':>8} {'SI off':>7} {'minutes':>8}")
    for (mode, corner), figures in results.items():
        print(f"{mode:<11} {corner:<7} {figures['setup_wns']:>10.1f} {figures['setup_tns']:>12.1f} "
              f"{int(figures['setup_failing']):>8} {figures['hold_wns']:>10.1f} {figures['hold_tns']:>12.1f} "
              f"{int(figures['hold_failing']):>8} {int(figures['si_disabled']):>7} {figures['minutes']:>8.1f}")
    print("(slack in ps; SI off counts the tile scan flops whose SI check the mode's case analysis turns off)")

    failures = [f"session {name} did not finish" for name in failed_sessions]
    for (mode, corner), figures in results.items():
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                failures.append(f"{check} slack {figures[f'{check}_wns']:.1f} ps in {mode} at {corner}")
        if figures["unannotated"]:
            failures.append(f"{int(figures['unannotated'])} loaded drivers without parasitics in {mode} at {corner}, "
                            f"listed in {out / f'{mode}_{corner}' / 'parasitics.rpt'}")
    if not parasitics:
        if args.no_spef:
            print("note: timed without parasitics (--no-spef), so these figures are not sign-off figures")
        else:
            failures.append("not signed off: no parasitics")
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat timing", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
