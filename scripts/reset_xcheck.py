#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_flush import ROOT, compile_netlist, instance_span, read_netlist, simulate

RESETS = ("rst_core_n", "rst_fab_n", "rst_ring_n")


def fail(message):
    print(f"reset-xcheck: {message}", file=sys.stderr)
    sys.exit(1)


# tie high the reset input of the gate that drives the port
def cut_reset_gate(netlist, port, work):
    instances, drivers = read_netlist(netlist)
    net = port
    while True:
        found = drivers.get(net, [])
        if len(found) != 1:
            raise RuntimeError(f"{port} has no single driver")
        name, _ = found[0]
        cell, pins = instances[name]
        if cell == "assign" or cell.startswith("BUF"):
            net = pins["A"]
            continue
        break
    reset_pins = [pin for pin, value in pins.items() if value in RESETS]
    if not reset_pins:
        raise RuntimeError(f"{name} ({cell}), which drives {port}, has no reset input")

    text = netlist.read_text()
    start, end = instance_span(text, cell, name)
    statement = text[start:end]
    for pin in reset_pins:
        statement = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b1)", statement)
    cut = work / f"cut_reset_{port}.v"
    cut.write_text(text[:start] + statement + text[end:])
    print(f"reset-xcheck: wrote {cut} with {', '.join(pins[pin] for pin in reset_pins)} "
          f"at {name} ({cell}) tied high")
    return cut


def main():
    parser = argparse.ArgumentParser(description="simulate the reset of a netlist from an all-X start")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/netlist_checks/reset_xcheck")
    parser.add_argument("--cut-reset", metavar="PORT",
                        help="check a copy of the netlist whose gate driving this port ignores its reset")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} does not exist")
    args.work = args.work.absolute()
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    try:
        if args.cut_reset:
            netlist = cut_reset_gate(netlist, args.cut_reset, args.work)
        compile_seconds = compile_netlist(netlist, ROOT / "tests/netlist/reset_xcheck_tb.sv",
                                          "reset_xcheck_tb", args.work)
    except RuntimeError as error:
        fail(str(error))

    returncode, log, run_seconds = simulate(args.work)
    print(f"reset-xcheck: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    print("\n".join(line for line in log.splitlines()
                     if not line.startswith("RESET XCHECK") and "$finish" not in line))
    if returncode != 0 or "RESET XCHECK PASS" not in log:
        fail(f"FAIL on {netlist}, see {args.work / 'sim.log'}")
    print(f"reset-xcheck: PASS on {netlist}")


if __name__ == "__main__":
    main()
