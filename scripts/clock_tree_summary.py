#!/usr/bin/env python3
# ============================================================================
# clock_tree_summary.py
# Register arrivals of a tree by unit and gate
# ============================================================================
#
# scripts/clock_tree_summary.py arrivals.tsv  (from clock_tree_arrivals.tcl)

import collections
import statistics
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_tree_summary.py ARRIVALS")
    rows = []
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in ("buffer", "gate", "sink"):
                sys.exit(f"TREE_SUMMARY FAIL line {number} unread: {line.strip()}")
            rows.append(fields)
    registers = [row for row in rows if row[0] == "sink" and not row[2].startswith("RM_")]
    if not registers:
        sys.exit("TREE_SUMMARY FAIL no register sink")
    times = sorted(float(row[5]) for row in registers)
    depths = collections.Counter(int(row[3]) for row in registers)
    buffers = collections.Counter(row[2] for row in rows if row[0] == "buffer")

    print(f"registers {len(registers)}, arrival {times[0]:.3f} to {times[-1]:.3f} ns, "
          f"spread {times[-1] - times[0]:.3f} ns, mean {statistics.mean(times):.3f} ns")
    for percent in (1, 50, 99):
        print(f"  {percent:3d}th percentile {times[int(percent / 100 * (len(times) - 1))]:.3f} ns")
    print("depth  " + "  ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
    print("tree cells  " + "  ".join(f"{name} {count}" for name, count in sorted(buffers.items())))

    groups = collections.defaultdict(list)
    for row in registers:
        unit = row[1].split(".")[0] if "." in row[1] else "(top)"
        groups[(row[4], unit)].append(float(row[5]))
    print(f"{'gate':<42} {'unit':<22} {'pins':>5} {'min':>6} {'max':>6} {'mean':>6}")
    for (gate, unit), values in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"{gate:<42} {unit:<22} {len(values):5d} {min(values):6.3f} {max(values):6.3f} "
              f"{statistics.mean(values):6.3f}")
    for row in rows:
        if row[0] == "gate" or row[2].startswith("RM_"):
            print(f"{row[0] if row[0] == 'gate' else 'sram':<5} {row[1]:<46} depth {row[3]:>2} {float(row[5]):6.3f} ns")


if __name__ == "__main__":
    main()
