#!/usr/bin/env python3
# =============================================================================
# reset_sim.py
# Four-state reset simulation of a level in Icarus
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
BENCH = PROJECT / "tb/reset"
SIM_SECONDS = 3600


class CheckError(Exception):
    pass


def run(command, log, timeout=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran out of its {timeout} s, see {log}")
    return result.returncode


def netlist_of(path, work, stem):
    """A Verilog netlist of the design, written from a database if needed."""
    path = Path(path).resolve()
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix != ".odb":
        return path
    script = work / f"{stem}_write.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{work / stem}.v}}\n")
    if run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / f"{stem}_write.log"):
        raise CheckError(f"openroad could not write a netlist from {path}, see {work / stem}_write.log")
    return work / f"{stem}.v"


def simulation_copy(source, target, module):
    """Netlist with every cell on the kit's RVT model, flops on the bench's."""
    text = Path(source).read_text()
    if not re.search(rf"^\s*module\s+{module}\b", text, re.M):
        raise CheckError(f"{source} holds no module {module}")
    text = re.sub(r"\b((?:SDFH|DFFHQN)\w+)_ASAP7_75t_(?:R|L|SL)\b", r"\1_sim", text)
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    Path(target).write_text(text)
    return str(target)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("netlist", nargs="?", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--tile", help="tile netlist or database, for the top")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--work", help="work folder (default build/reset_sim_LEVEL_KIND)")
    args = parser.parse_args()

    kind = "rtl" if args.rtl else "gates"
    work = Path(args.work or PROJECT / f"build/reset_sim_{args.level}_{kind}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = f"tb_reset_{args.level}"

    try:
        if args.rtl:
            if args.netlist or args.tile:
                raise CheckError("--rtl takes no netlist")
            sources = [str(path) for path in sorted((PROJECT / "rtl").glob("vep_*.sv"))]
            if args.level == "top":
                sources += [str(PROJECT / "rtl/gunma_vep.sv"), str(PROJECT / "rtl/sim/fakeregfile_128x64.sv")]
            libraries = [CELL_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
        else:
            if not args.netlist:
                raise CheckError("a netlist or database is needed, or --rtl")
            if args.level == "top" and not args.tile:
                raise CheckError("the top needs --tile")
            tile = netlist_of(args.tile or args.netlist, work, "vep_tile")
            sources = [str(BENCH / "scan_flop_delayed.sv"), str(BENCH / "flop_delayed.sv"),
                       simulation_copy(tile, work / "sim_vep_tile.v", "vep_tile")]
            if args.level == "top":
                netlist = netlist_of(args.netlist, work, "gunma_vep")
                sources += [simulation_copy(netlist, work / "sim_gunma_vep.v", "gunma_vep"),
                            str(PROJECT / "rtl/sim/fakeregfile_128x64.sv")]
            libraries = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]

        image = work / "reset.vvp"
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-s", top, "-o", str(image), str(BENCH / f"{top}.sv"), *sources]
        for library in libraries:
            command += ["-l", str(library)]
        log = work / "build.log"
        print(f"building {top} ({kind}) with Icarus, log {log}", flush=True)
        if run(command, log) or not image.is_file():
            raise CheckError(f"iverilog failed, see {log}")

        log = work / "sim.log"
        print(f"simulating, log {log}", flush=True)
        status = run(["vvp", "-n", str(image)], log, timeout=SIM_SECONDS)
        lines = log.read_text().splitlines()
        for line in lines:
            if line.startswith("RESET"):
                print(line)
        if status or "RESET PASS" not in lines:
            raise CheckError(f"reset simulation failed (exit {status}), see {log}")
    except CheckError as error:
        print(f"RESET FAIL {error}")
        return 1
    print(f"RESET PASS {args.level} ({kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
