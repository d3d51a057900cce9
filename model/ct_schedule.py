import sys
from collections import Counter

ROTATIONS = 11
PAIRS = 32
BEATS = 16
ROWS = 64
READ_OFFSET = 7
WRITE_OFFSET = 4
PASS_CYCLES = 160
ROUND_BEATS = 2 * BEATS


# corner-turn address and bank, as in ksp_pkg

def rotate_left(value, amount):
    value &= 0x7FF
    return ((value << amount) | (value >> (11 - amount))) & 0x7FF


def physical_address(row, pair, rotation):
    return rotate_left(row << 5 | pair, (5 * rotation) % 11)


def bank(address):
    bits = [address >> i & 1 for i in range(11)]
    return sum((sum(bits[j::3]) & 1) << j for j in range(3))


def read_banks(rotation, pair, beat):
    return [bank(physical_address(4 * beat + i, pair, rotation)) for i in range(4)]


def write_banks(rotation, row, beat):
    return [bank(physical_address(row, 2 * beat + half, rotation)) for half in range(2)]


# one swap

def swap_beats(read_rotation, y_pair, x_pair):
    beats = []
    for slot in range(2):
        for beat in range(BEATS):
            reads = set(read_banks(read_rotation, y_pair, beat)) if y_pair is not None else set()
            writes = set()
            if x_pair is not None:
                writes = set(write_banks((read_rotation + 1) % ROTATIONS, 2 * x_pair + slot, beat))
            beats.append((reads, writes))
    return beats


def swap_conflicts(beats):
    """Issue the beats in order and count the cycles left empty by bank conflicts."""
    reads_by_cycle = {}
    cycle = 0
    conflicts = 0
    for reads, writes in beats:
        while writes & reads_by_cycle.get(cycle - (READ_OFFSET - WRITE_OFFSET), set()):
            cycle += 1
            conflicts += 1
        reads_by_cycle[cycle] = reads
        cycle += 1
    return conflicts


def check_banks():
    read_clashes = 0
    write_clashes = 0
    for rotation in range(ROTATIONS):
        for pair in range(PAIRS):
            for beat in range(BEATS):
                read_clashes += len(set(read_banks(rotation, pair, beat))) != 4
        for row in range(ROWS):
            for beat in range(BEATS):
                write_clashes += len(set(write_banks(rotation, row, beat))) != 2
    return read_clashes, write_clashes


def conflict_table():
    table = {}
    for rotation in range(ROTATIONS):
        for y_pair in range(1, PAIRS):
            table[rotation, y_pair] = swap_conflicts(swap_beats(rotation, y_pair, y_pair - 1))
    return table


# sequencer rounds for a stream of planes

def stream_cycles(planes, conflicts, x_pairs=None):
    """Cycle count of a stream, split by cause, with the egress never waiting.

    The ingress pair buffer holds both rows of an x pair before the swap that loads
    it, so ingress headers and repaired packets cost no swap cycle. Only the first
    x_pairs x pairs of the stream arrive (all when None), as for a source that stops
    or a hold at a plane boundary. The sequencer then runs what is ready and stops.
    """
    totals = Counter()
    unloaded = Counter()
    available = planes * PAIRS if x_pairs is None else x_pairs
    write_plane, x_next = 0, 0
    read_plane, y_next = None, PAIRS
    resident = None
    while True:
        x_ready = (write_plane < planes and x_next < PAIRS and write_plane * PAIRS + x_next < available
                   and (read_plane is None or y_next > x_next))
        y_ready = read_plane is not None and y_next < PAIRS
        if x_ready:
            load = ("x", write_plane, x_next)
            x_next += 1
        elif y_ready:
            load = ("y", read_plane, y_next)
            y_next += 1
        else:
            load = None
        if load is None and resident is None:
            break

        # swap
        totals["swap beats"] += ROUND_BEATS
        if resident is not None and resident[0] == "y":
            totals["egress headers"] += 2
            unloaded[resident[1]] += 1
        if load is not None and load[0] == "y" and resident is not None and resident[0] == "x":
            assert resident[2] == load[2] - 1
            totals["bank conflicts"] += conflicts[load[1] % ROTATIONS, load[2]]
        if load is not None:
            totals["passes"] += PASS_CYCLES
            totals["pencils"] += 2

        # a written plane becomes the read plane
        if resident is not None and resident[0] == "x" and resident[2] == PAIRS - 1 and y_next == PAIRS:
            read_plane, y_next = resident[1], 0
            write_plane, x_next = write_plane + 1, 0
        resident = load
        if load is not None and load[0] == "x" and load[1] * PAIRS + load[2] == available - 1:
            totals["last x load"] = sum(totals[name] for name in CAUSES)

    totals["cycles"] = sum(totals[name] for name in CAUSES)
    return totals, unloaded


CAUSES = ("swap beats", "egress headers", "bank conflicts", "passes")


def hold_drain(conflicts, plane, row):
    """Cycles from the swap that loads the pair of row to the drained state, with hold
    set after that row: the ingress still takes the rest of the plane."""
    upto, _ = stream_cycles(plane + 1, conflicts, x_pairs=plane * PAIRS + row // 2 + 1)
    whole, unloaded = stream_cycles(plane + 1, conflicts)
    assert unloaded[plane] == PAIRS
    return whole["cycles"] - upto["last x load"]


def pause_check(conflicts, plane):
    """For a source that stops before row 2K+1 of plane, every K: the rounds run
    meanwhile and whether the plane before leaves in full."""
    results = []
    for pair in range(PAIRS):
        totals, unloaded = stream_cycles(plane + 1, conflicts, x_pairs=plane * PAIRS + pair)
        results.append((pair, totals["cycles"] - totals["last x load"], unloaded[plane - 1] == PAIRS))
    return results


def main(planes=33):
    out = sys.stdout
    out.write("Generated by model/ct_schedule.py (python3 model/ct_schedule.py > model/report.txt).\n\n")

    read_clashes, write_clashes = check_banks()
    out.write("Corner-turn bank schedule\n")
    out.write(f"  beats with two reads in one bank: {read_clashes} of {ROTATIONS * PAIRS * BEATS}\n")
    out.write(f"  beats with two writes in one bank: {write_clashes} of {ROTATIONS * ROWS * BEATS}\n")

    conflicts = conflict_table()
    worst = max(conflicts.values())
    mean = sum(conflicts.values()) / len(conflicts)
    worst_at = [key for key, value in conflicts.items() if value == worst]
    out.write(f"  y rounds enumerated: {len(conflicts)} (rotations 0-10, y pairs 1-31 with x pair K-1)\n")
    out.write(f"  conflict cycles per y round: worst {worst}, mean {mean:.2f}\n")
    out.write("  worst at rotation, y pair: " + ", ".join(f"{r},{k}" for r, k in worst_at[:8]))
    out.write(" ..." if len(worst_at) > 8 else "")
    out.write("\n  distribution (cycles: rounds): ")
    out.write(", ".join(f"{cycles}: {count}" for cycles, count in sorted(Counter(conflicts.values()).items())))
    out.write("\n  mean by rotation: ")
    out.write(", ".join(f"{sum(conflicts[r, k] for k in range(1, PAIRS)) / (PAIRS - 1):.2f}"
                        for r in range(ROTATIONS)))
    out.write("\n\n")

    # steady state over a full cycle of eleven rotations
    base = 11
    first, _ = stream_cycles(base, conflicts)
    last, _ = stream_cycles(base + ROTATIONS, conflicts)
    steady = {name: last[name] - first[name] for name in last}
    whole, _ = stream_cycles(planes, conflicts)
    out.write("Cycle budget (egress never waits, ingress headers and repairs cost no swap cycle)\n")
    out.write(f"  {'cause':<18}{'per plane':>12}{'per pencil':>12}\n")
    pencils = steady["pencils"]
    plane_count = ROTATIONS
    for name in ("passes", "swap beats", "egress headers", "bank conflicts", "cycles"):
        out.write(f"  {name:<18}{steady[name] / plane_count:>12.1f}{steady[name] / pencils:>12.2f}\n")
    out.write(f"  steady state: {steady['cycles'] / pencils:.2f} cycles per pencil (target 104)\n")
    out.write(f"  stream of {planes} planes from the first load to the last unload: "
              f"{whole['cycles']} cycles, {whole['cycles'] / whole['pencils']:.2f} per pencil\n\n")

    # hold at the plane boundary and a source that stops inside a plane
    plane = 5
    out.write("Hold and pauses (plane 5 of a sustained stream)\n")
    for row in (1, 19, 41, 63):
        out.write(f"  hold after row {row}: drained {hold_drain(conflicts, plane, row)} cycles after the swap "
                  f"that loads it, with the rest of the plane taken\n")
    pauses = pause_check(conflicts, plane)
    drained = [cycles for _, cycles, complete in pauses if complete]
    out.write(f"  source stopped before row 2K+1: plane 4 leaves in full for {len(drained)} of {PAIRS} values of K, "
              f"in {min(drained)} to {max(drained)} cycles after the last x load\n")


if __name__ == "__main__":
    main()
