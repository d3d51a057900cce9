#!/usr/bin/env python3
"""Count cells per threshold flavour in a netlist and a DEF or GDS, and fail on any SLVT cell."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(SL|R|L|SRAM)\b")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP")


def netlist_cells(path):
    """Instances in a structural Verilog netlist, one per cell statement."""
    counts = Counter()
    statement = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|R|L|SRAM))\s+\\?\S+\s*\(", re.M)
    for match in statement.finditer(path.read_text()):
        counts[match.group(1)] += 1
    return counts


def def_cells(path):
    """Placed components of a DEF."""
    counts = Counter()
    text = path.read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\w+)", section.group(1), re.M):
        counts[match.group(1)] += 1
    return counts


def gds_cells(path):
    """Cell instances under the top cell of a GDS, counted flat."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    counts = Counter()
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        counts[layout.cell(iterator.inst_cell().cell_index()).name] += 1
        iterator.next()
    return counts


def flavour_table(counts):
    table = Counter()
    for cell, number in counts.items():
        match = SUFFIX.search(cell)
        if not match:
            continue
        table[FLAVOURS[match.group(2)]] += number
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("layout", type=Path, nargs="?", help="DEF or GDS of the same design")
    arguments = parser.parse_args()

    sources = [("netlist", arguments.netlist, netlist_cells)]
    if arguments.layout:
        reader = gds_cells if arguments.layout.suffix.lower() in (".gds", ".gds2") else def_cells
        sources.append(("layout", arguments.layout, reader))

    failed = False
    for label, path, reader in sources:
        if not path.is_file():
            print(f"check_vt: {path} does not exist", file=sys.stderr)
            return 1
        counts = reader(path)
        logic = Counter({cell: number for cell, number in counts.items() if not cell.startswith(UNCOUNTED)})
        table = flavour_table(logic)
        total = sum(table.values())
        if total == 0:
            print(f"check_vt: {path} holds no ASAP7 cell", file=sys.stderr)
            return 1

        print(f"{label}: {path}")
        print(f"  {'flavour':8s} {'cells':>8s} {'share':>7s}")
        for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
            if table[flavour] or flavour in ("RVT", "LVT", "SLVT"):
                print(f"  {flavour:8s} {table[flavour]:8d} {100.0 * table[flavour] / total:6.1f}%")
        print(f"  {'total':8s} {total:8d}")
        fillers = sum(number for cell, number in counts.items() if cell.startswith(UNCOUNTED))
        if fillers:
            print(f"  taps, filler and decap: {fillers} (not in the shares)")

        slvt = {cell: number for cell, number in counts.items() if cell.endswith("_ASAP7_75t_SL")}
        if slvt:
            failed = True
            worst = ", ".join(f"{cell} x{number}" for cell, number in sorted(slvt.items())[:8])
            print(f"check_vt: FAIL, {sum(slvt.values())} SLVT instances in {path}: {worst}", file=sys.stderr)

    if failed:
        return 1
    print("check_vt: no SLVT instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
