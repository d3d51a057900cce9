#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

UNITS = ("u_fft_engine", "u_corner_turn", "u_ingress", "u_egress", "u_sequencer", "u_ring_node", "u_feedthrough")
UNIT_MODULES = {unit: "ksp_" + unit[2:] for unit in UNITS}
LANE = re.compile(r"^u_fft_engine\.g_lane\[(\d+)\]\.u_lane\.")

# cells that the back end adds, by the names that the flow's tools give them
ADDED = (
    ("clock tree buffers", re.compile(r"^(clkbuf_|delaybuf_)")),
    ("hold delay cells", re.compile(r"^(hold|eco_hold_)\d+$")),
    ("port buffers", re.compile(r"^port_buffer_\d+$")),
    ("repair buffers", re.compile(r"^(place|wire|load_slew|rebuffer)\d+$")),
    ("gate clones", re.compile(r"^clone\d+$")),
    ("scan output gates", re.compile(r"^u_scan_out_\d+$")),
)

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[\w\[\]'.]+")


def fail(message):
    print(f"cell_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.exists():
        fail(f"{path} does not exist")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_liberty(kit):
    outputs = {}
    sequential = set()
    files = sorted((kit / "lib").glob("*_SS_*.lib*")) + sorted((kit / "lib").glob("fake*.lib"))
    if not files:
        fail(f"no liberty in {kit / 'lib'}")
    for path in files:
        text = read_text(path)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            pins = re.findall(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*\"?(\w+)", body)
            outputs[name] = {pin for pin, direction in pins if direction == "output"}
            if re.search(r"^\s*(ff|latch|ff_bank|clock_gating_integrated_cell)\b", body, re.M) or name.startswith("fake"):
                sequential.add(name)
    return outputs, sequential


def read_netlist(path, traced):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            modules += 1
            continue
        if re.match(r"^(input|output|inout|wire|assign)\b", statement):
            # the lane is traced through cells alone, so a synthesis netlist must join no nets by assignment
            if statement.startswith("assign") and traced:
                fail(f"{path}: assignments are not traced: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            pins[pin] = NET.findall(nets)
        instances[name.lstrip("\\")] = (master, pins)
    if modules != 1:
        fail(f"{path}: expected one flat module, found {modules}")
    if not instances:
        fail(f"{path}: no instances")
    return instances


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS else "rest"


def lane_cells(instances, outputs, sequential, lane):
    driver = {}
    loads = collections.defaultdict(set)
    for name, (master, pins) in instances.items():
        if not outputs.get(master):
            fail(f"no liberty cell {master} with an output pin")
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = name
                else:
                    loads[net].add(name)

    registers = {name for name in instances if (match := LANE.match(name)) and int(match.group(1)) == lane}
    if not registers:
        fail(f"no registers of lane {lane}")
    if any(instances[name][0] not in sequential for name in registers):
        fail(f"lane {lane} has named cells that are not registers")

    # combinational cone behind the lane's registers
    cone = set()
    work = list(registers)
    while work:
        master, pins = instances[work.pop()]
        for pin, nets in pins.items():
            if pin in outputs[master]:
                continue
            for net in nets:
                source = driver.get(net)
                if source and source not in cone and source not in registers and instances[source][0] not in sequential:
                    cone.add(source)
                    work.append(source)

    # a cell counts for the lane only if every load it drives is the lane's
    own = set(registers)
    changed = True
    while changed:
        changed = False
        for name in cone - own:
            master, pins = instances[name]
            driven = [load for pin, nets in pins.items() if pin in outputs[master] for net in nets for load in loads[net]]
            if driven and all(load in own for load in driven):
                own.add(name)
                changed = True
    return len(registers), len(own) - len(registers), len(cone) + len(registers) - len(own)


def module_counts(path):
    counts = {}
    module = None
    for line in read_text(path).splitlines():
        match = re.match(r"^=== (\w+)\$ksp_slice\.(\w+) ===$", line)
        if match:
            module = match.group(2)
            continue
        match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
        if match and module:
            counts[module] = int(match.group(1))
            module = None
    return counts


def count_physical(def_path):
    text = read_text(def_path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{def_path}: no COMPONENTS section")
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    taps = sum(count for master, count in masters.items() if master.startswith("TAPCELL"))
    fillers = sum(count for master, count in masters.items() if master.startswith(("FILLER", "DECAP")))
    return taps, fillers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build folder with 1_synth.v, 6_final.v and 6_final.def")
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--run", default="", help="run named in the table's comment line")
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.kit)
    synth = read_netlist(args.build / "1_synth.v", traced=True)
    final = read_netlist(args.build / "6_final.v", traced=False)
    macros = {name for name, (master, _) in synth.items() if master.startswith("fake")}

    synth_units = collections.Counter(unit_of(name) for name in synth if name not in macros)
    final_units = collections.Counter()
    added = collections.Counter()
    for name, (master, _) in final.items():
        if name in macros:
            continue
        if name in synth:
            final_units[unit_of(name)] += 1
            continue
        for label, pattern in ADDED:
            if pattern.match(name):
                added[label] += 1
                break
        else:
            fail(f"6_final.v: {name} ({master}) is neither a synthesis cell nor one the flow adds by name")
    if len([name for name in final if name in macros]) != len(macros):
        fail("the final netlist lost a macro")

    # the kept hierarchy's report counts macros with their unit
    stat = args.build / "reports" / "synth_modules.txt"
    reported = module_counts(stat)
    for unit in UNITS:
        with_macros = synth_units[unit] + sum(1 for name in macros if unit_of(name) == unit)
        if reported.get(unit) != with_macros:
            fail(f"{unit}: {with_macros} cells in 1_synth.v, {reported.get(unit)} in {stat}")

    lanes = sorted({int(match.group(1)) for name in synth if (match := LANE.match(name))})
    lane_rows = [(lane, *lane_cells(synth, outputs, sequential, lane)) for lane in lanes]
    scan_flops = sum(1 for master, _ in final.values() if master.startswith("SDFH"))
    taps, fillers = count_physical(args.build / "6_final.def")

    rows = []
    for unit in UNITS:
        rows.append((f"``{UNIT_MODULES[unit]}``", synth_units[unit], final_units[unit]))
    rows.append(("top level and reset synchronizers", synth_units["rest"], final_units["rest"]))
    for label, _ in ADDED:
        rows.append((label, 0, added[label]))
    synth_total = sum(synth_units.values())
    final_total = sum(final_units.values()) + sum(added.values())
    rows.append(("total", synth_total, final_total))

    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width} ========== =========="
    comment = f".. generated by scripts/cell_breakdown.py{' from ' + args.run if args.run else ''}"
    print(comment)
    print()
    print(rule)
    print(f"{'Cells':<{width}} {'Synthesis':>10} {'Sign-off':>10}")
    print(rule)
    for label, at_synth, at_final in rows:
        print(f"{label:<{width}} {at_synth:>10,} {at_final:>10,}")
    print(rule)
    print()
    print(f"macros: {len(macros)} (not counted above)")
    print(f"scan flip-flops at sign-off: {scan_flops:,} (with their units)")
    print(f"taps: {taps:,}, fillers: {fillers:,} (6_final.def, not counted above)")
    for lane, registers, own, shared in lane_rows:
        print(f"lane {lane}: {registers + own:,} cells at synthesis ({registers} registers, {own:,} logic), "
              f"{shared} more shared with the engine")


if __name__ == "__main__":
    main()
