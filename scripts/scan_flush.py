#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 16
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rd_out", "rdata_out"}


def fail(message):
    print(f"scan-flush: {message}", file=sys.stderr)
    sys.exit(1)


# kit models

def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise RuntimeError(f"cell models missing in {kit}")

    # the kit models only the RVT flavour, and the LVT cells have the same function
    # the scan flops come from tests/netlist instead, with a clock-to-QN delay
    target = work / "cells"
    target.mkdir(parents=True, exist_ok=True)
    models = [ROOT / "tests/netlist/asap7_scan_flops.v"]
    for source in sources:
        text = re.sub(r"module SDFHx\d_ASAP7_75t_R\b.*?endmodule", "", source.read_text(), flags=re.S)
        for flavour in ("R", "L"):
            copy = target / f"{flavour}_{source.name}"
            partial = copy.with_suffix(f".{os.getpid()}")
            partial.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            partial.replace(copy)
            models.append(copy)
    return models


def macro_models():
    models = sorted((ROOT / "tb/macros").glob("*.sv"))
    if len(models) != 3:
        raise RuntimeError("expected three SRAM models in tb/macros")
    return models


def compile_netlist(netlist, testbench, top, work, include=None):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(work / "sim.vvp")]
    if include:
        command += ["-I", str(include)]
    command += [str(testbench), str(netlist)]
    command += [str(path) for path in macro_models() + cell_models(work.parent)]
    start = time.monotonic()
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed, see {work / 'compile.log'}")
    return time.monotonic() - start


def simulate(work):
    start = time.monotonic()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=log,
                                stderr=subprocess.STDOUT, cwd=work)
    text = (work / "sim.log").read_text()
    return result.returncode, text, time.monotonic() - start


# netlist reading

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    drivers = {}
    pin_pattern = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=[,)])", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output"):
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            target, source = unescape(target), unescape(source)
            name = f"assign {target}"
            instances[name] = ("assign", {"Y": target, "A": source})
            drivers.setdefault(target, []).append((name, "Y"))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            continue
        cell, name = match.group(1), unescape(match.group(2))
        pins = {pin: unescape(net) for pin, net in pin_pattern.findall(statement[match.end() - 1:])}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))
    return instances, drivers


def read_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            current = int(words[1])
            chains[current] = {"clock": words[3], "length": int(words[5]), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return chains


# the net a buffer tree is fed from, since repair buffers the scan enable (66 deep to two chains in run 025)
def buffered_source(net, instances, drivers):
    for _ in range(1000):
        found = drivers.get(net, [])
        if len(found) != 1:
            return net
        cell, pins = instances[found[0][0]]
        if not (cell == "assign" or cell.startswith(("BUF", "HB"))):
            return net
        net = pins["A"]
    return net


# walk from scan_out back to scan_in
def trace_chain(chain, instances, drivers):
    flops = []
    inversions = 0
    problems = []
    net = f"scan_out[{chain}]"
    while net != f"scan_in[{chain}]":
        if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net):
            problems.append(f"chain is tied to {net}")
            break
        found = drivers.get(net, [])
        if len(found) != 1:
            names = ", ".join(f"{name} ({instances[name][0]})" for name, _ in found) or "nothing"
            problems.append(f"net {net} is driven by {names}")
            if not found:
                break
            found = [driver for driver in found if driver[0].startswith("assign ")] or found
        name, pin = found[0]
        cell, pins = instances[name]
        if cell == "assign" or cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("AND2") and not flops and "scan_en" in (
                buffered_source(pins["A"], instances, drivers), buffered_source(pins["B"], instances, drivers)):
            net = pins["B"] if buffered_source(pins["A"], instances, drivers) == "scan_en" else pins["A"]
        elif cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"]
            if len(flops) > 100000:
                problems.append("chain does not end")
                break
        else:
            problems.append(f"net {net} comes from {name} ({cell}), which is no scan element")
            break
    flops.reverse()
    return flops, inversions % 2, problems


# bad input for the failure demonstration

def instance_span(text, cell, name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        head = re.compile(rf"^\s*{re.escape(cell)}\s+{re.escape(name)}\s*\(", re.M)
    else:
        head = re.compile(rf"^\s*{re.escape(cell)}\s+\\{re.escape(name)}\s+\(", re.M)
    match = head.search(text)
    if not match:
        raise RuntimeError(f"instance {name} ({cell}) not found")
    return match.start(), text.index(";", match.end())


def cut_chain(netlist, chain, chains, work):
    victim = chains[chain]["flops"][chains[chain]["length"] // 2]
    text = netlist.read_text()
    found = re.search(r"(\S+)\s+\\" + re.escape(victim) + r"\s", text)
    if not found:
        raise RuntimeError(f"flop {victim} not found in {netlist}")
    cell = found.group(1)
    start, end = instance_span(text, cell, victim)
    statement = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    cut = work / f"cut_chain_{chain}.v"
    cut.write_text(text[:start] + statement + text[end:])
    print(f"scan-flush: wrote {cut} with the SI of {victim} (chain {chain}) tied low")
    return cut


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, default=ROOT / "build/ksp_slice/scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/netlist_checks/scan_flush")
    parser.add_argument("--cut-chain", type=int, metavar="CHAIN",
                        help="check a copy of the netlist with this chain cut in the middle")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} does not exist")
    args.work = args.work.absolute()
    args.work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{args.chains} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    netlist = args.netlist
    if args.cut_chain is not None:
        try:
            netlist = cut_chain(netlist, args.cut_chain, chains, args.work)
        except RuntimeError as error:
            fail(str(error))

    # structure
    start = time.monotonic()
    instances, drivers = read_netlist(netlist)
    errors = []
    inverts = []
    print(f"{'chain':>5} {'clock':<9} {'listed':>6} {'traced':>6} {'inverts':>7}")
    for chain in range(CHAIN_COUNT):
        listed = chains[chain]
        flops, inversion, problems = trace_chain(chain, instances, drivers)
        inverts.append(inversion)
        print(f"{chain:>5} {listed['clock']:<9} {listed['length']:>6} {len(flops):>6} {inversion:>7}")
        if len(listed["flops"]) != listed["length"]:
            errors.append(f"chain {chain}: {len(listed['flops'])} flops listed under length {listed['length']}")
        if flops != listed["flops"]:
            errors.append(f"chain {chain}: traced order differs from {args.chains.name}")
        errors += [f"chain {chain}: {problem}" for problem in problems]
    print(f"scan-flush: traced {len(instances)} instances in {time.monotonic() - start:.0f} s")

    # simulation
    with open(args.work / "scan_chains.svh", "w") as header:
        for function, values in (("chain_length", [chains[chain]["length"] for chain in range(CHAIN_COUNT)]),
                                 ("chain_inverts", inverts)):
            header.write(f"function automatic int {function}(int chain);\n  case (chain)\n")
            header.writelines(f"    {chain}: return {value};\n" for chain, value in enumerate(values))
            header.write("    default: return -1;\n  endcase\nendfunction\n\n")
    try:
        compile_seconds = compile_netlist(netlist, ROOT / "tests/netlist/scan_flush_tb.sv",
                                          "scan_flush_tb", args.work, include=args.work)
    except RuntimeError as error:
        errors.append(str(error))
    else:
        returncode, log, run_seconds = simulate(args.work)
        print(f"scan-flush: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
        reports = [line for line in log.splitlines() if line.startswith(("chain", "scan_en"))]
        print("\n".join(reports))
        if returncode != 0 or "SCAN FLUSH PASS" not in log:
            errors.append(f"simulation failed, see {args.work / 'sim.log'}")

    for error in errors:
        print(f"scan-flush: {error}")
    if errors:
        fail(f"FAIL on {netlist}")
    print(f"scan-flush: PASS on {netlist}")


if __name__ == "__main__":
    main()
