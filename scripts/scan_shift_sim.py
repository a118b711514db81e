#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py
# Scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SRAM_MODEL = PROJECT / "rtl/sim/fakeregfile_128x64.sv"
BENCH = PROJECT / "tb/scan"

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PATTERN_MARGIN = 64


class CheckError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


def read_netlist(path):
    try:
        return parse_netlist(path)
    except (IndexError, ValueError, KeyError):
        raise CheckError(f"{path} is not a netlist that this check reads")


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' and read '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while peek() != "}":
                bits += expression(module)
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        if peek() != "[":
            return module.bits(token)
        take("[")
        high = int(take())
        if peek() == ":":
            take(":")
            low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        take("]")
        return [f"{token}[{high}]"]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")

        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                declared = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    declared = (msb, lsb)
                while True:
                    name = take()
                    if declared:
                        module.ranges[name] = declared
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                module.aliases += list(zip(source, target))
            else:
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances[name] = (keyword, pins)
        take("endmodule")
    return modules


# =============================================================================
# Chain tracing
# =============================================================================

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


def trace_module(module, macros):
    """Chains of one module: {scan input bit: (scan output bit, length, inverted)}.

    macros maps a hard block's cell name to its own chain table and port
    ranges, so that its chains count as one stage of their full length.
    """
    loads = {}
    pin_nets = {}
    for name, (cell, pins) in module.instances.items():
        if cell in macros:
            table, ranges = macros[cell]
            for pin, nets in pins.items():
                msb, lsb = ranges.get(pin, (0, 0))
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)] if pin in ranges else [pin]
                for bit_name, net in zip(names, nets):
                    pin_nets[(name, bit_name)] = net
                    loads.setdefault(net, []).append((name, bit_name))
            continue
        for pin, nets in pins.items():
            if nets:
                pin_nets[(name, pin)] = nets[0]
                if pin not in OUTPUT_PINS:
                    loads.setdefault(nets[0], []).append((name, pin))
    for source, target in module.aliases:
        loads.setdefault(source, []).append((None, target))

    scan_inputs = [bit for port in module.ports if module.directions.get(port) == "input" and "scan_in" in port
                   for bit in module.bits(port)]
    scan_outputs = {bit for port in module.ports if module.directions.get(port) == "output" and "scan_out" in port
                    for bit in module.bits(port)}
    if not scan_inputs:
        raise CheckError(f"{module.name}: no scan input port")

    def next_stages(net):
        """Scan stages reached from a net through buffers, inverters and aliases."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                if name is None:
                    pending.append((pin, inverted))
                    continue
                cell = module.instances[name][0]
                if cell in macros:
                    if pin in macros[cell][0]:
                        found.append(("macro", (name, pin), inverted))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                    output = pin_nets.get((name, "Y"))
                    if output:
                        pending.append((output, inverted ^ cell.startswith("INV")))
        return found

    chains = {}
    chained = set()
    for start in scan_inputs:
        net = start
        length = 0
        inverted = 0
        last = start
        while True:
            stages = next_stages(net)
            if not stages:
                raise CheckError(f"{module.name}: chain from {start} stops after {length} stages, at {last}: "
                                 f"no scan input or scan output is reached from net {net}")
            if len(stages) > 1:
                names = ", ".join(str(stage[1]) for stage in stages[:4])
                raise CheckError(f"{module.name}: chain from {start} forks after {length} stages, at {last}: "
                                 f"net {net} reaches {names}")
            kind, where, parity = stages[0]
            inverted ^= parity
            if kind == "port":
                chains[start] = (where, length, inverted)
                break
            if kind == "flop":
                if where in chained:
                    raise CheckError(f"{module.name}: chain from {start} meets {where} a second time")
                chained.add(where)
                length += 1
                inverted ^= 1
                last = where
                net = pin_nets.get((where, "QN"))
            else:
                name, pin = where
                table = macros[module.instances[name][0]][0]
                output, macro_length, macro_inverted = table[pin]
                length += macro_length
                inverted ^= macro_inverted
                last = f"{name}/{output}"
                net = pin_nets.get((name, output))
            if net is None:
                raise CheckError(f"{module.name}: chain from {start} ends at the open output of {last}")

    sequential = [name for name, (cell, pins) in module.instances.items() if is_sequential(cell)]
    outside = [name for name in sequential if name not in chained]
    if outside:
        raise CheckError(f"{module.name}: {len(outside)} of {len(sequential)} flops are on no chain, "
                         f"first {outside[0]} ({module.instances[outside[0]][0]})")
    return chains


# =============================================================================
# Simulation
# =============================================================================

def run(command, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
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


def simulation_copy(source, target):
    """Netlist with every cell on the kit's RVT model, scan flops on the bench's."""
    text = Path(source).read_text()
    text = re.sub(r"\b(SDFH\w+)_ASAP7_75t_(?:R|L|SL)\b", r"\1_sim", text)
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    Path(target).write_text(text)


def simulate(level, netlists, chains, work, jobs):
    if level == "tile":
        inputs = ["south_scan_in[0]", "south_scan_in[1]", "north_scan_in[0]", "north_scan_in[1]"]
        outputs = ["north_scan_out[0]", "north_scan_out[1]", "south_scan_out[0]", "south_scan_out[1]"]
    else:
        inputs = [f"scan_in[{index}]" for index in range(8)]
        outputs = [f"scan_out[{index}]" for index in range(8)]
    if sorted(chains) != sorted(inputs):
        raise CheckError(f"{level}: chains start at {sorted(chains)}, expected {inputs}")
    for start, output in zip(inputs, outputs):
        if chains[start][0] != output:
            raise CheckError(f"{level}: chain from {start} ends at {chains[start][0]}, not at {output}")

    sources = []
    for module, netlist in netlists:
        copy = work / f"sim_{module}.v"
        simulation_copy(netlist, copy)
        sources.append(str(copy))
    if level == "top":
        sources.append(str(SRAM_MODEL))
    models = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]

    top = f"tb_scan_{level}"
    build = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
        "-MAKEFLAGS", "OPT_FAST=-O1",
        "--top-module", top, "-Mdir", str(work / "obj"), "-o", "scan_sim",
        str(BENCH / "scan_shift_check.sv"), str(BENCH / "scan_flop_model.sv"), str(BENCH / f"{top}.sv"),
        *sources,
    ]
    for model in models:
        build += ["-v", str(model)]
    log = work / "build.log"
    print(f"building {top} with Verilator, log {log}", flush=True)
    if run(build, log):
        raise CheckError(f"Verilator failed, see {log}")

    longest = max(length for _, length, _ in chains.values())
    plusargs = [f"+pattern={longest + PATTERN_MARGIN}"]
    for index, start in enumerate(inputs):
        output, length, inverted = chains[start]
        plusargs += [f"+out{index}={outputs.index(output)}", f"+length{index}={length}", f"+invert{index}={inverted}"]
    log = work / "sim.log"
    print(f"shifting {longest + PATTERN_MARGIN} bits, log {log}", flush=True)
    status = run([str(work / "obj/scan_sim"), *plusargs], log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    if status or not lines or "SCAN PASS" not in lines:
        raise CheckError(f"shift simulation failed (exit {status}), see {log}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--tile", help="tile netlist or database, for the top")
    parser.add_argument("--work", help="work folder (default build/scan_shift_LEVEL)")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, no simulation")
    args = parser.parse_args()

    work = Path(args.work or PROJECT / f"build/scan_shift_{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        if args.level == "top" and not args.tile:
            raise CheckError("the top needs --tile")
        tile_netlist = netlist_of(args.tile or args.netlist, work, "vep_tile")
        tile = read_netlist(tile_netlist).get("vep_tile")
        if tile is None:
            raise CheckError(f"{tile_netlist} holds no module vep_tile")
        tile_chains = trace_module(tile, {})
        for start, (output, length, inverted) in sorted(tile_chains.items()):
            print(f"vep_tile chain {start} -> {output}: {length} flops, {'inverted' if inverted else 'not inverted'}")
        chains = tile_chains
        netlists = [("vep_tile", tile_netlist)]

        if args.level == "top":
            top_netlist = netlist_of(args.netlist, work, "gunma_vep")
            top = read_netlist(top_netlist).get("gunma_vep")
            if top is None:
                raise CheckError(f"{top_netlist} holds no module gunma_vep")
            chains = trace_module(top, {"vep_tile": (tile_chains, tile.ranges)})
            for start, (output, length, inverted) in sorted(chains.items()):
                print(f"gunma_vep chain {start} -> {output}: {length} flops, "
                      f"{'inverted' if inverted else 'not inverted'}")
            netlists = [("gunma_vep", top_netlist), ("vep_tile", tile_netlist)]

        if not args.trace_only:
            simulate(args.level, netlists, chains, work, args.jobs)
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        return 1
    print(f"SCAN {'TRACED' if args.trace_only else 'PASS'} {args.level}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
