#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# entry_check.py  Entries of each queue in a synthesized netlist
# -----------------------------------------------------------------------------
"""Count the fast_ready flops of each issue queue in a gate-level netlist
and fail unless every one of the eight queues holds the expected number of
entries, one flop for each index from 0 up.

Usage: entry_check.py NETLIST ENTRIES

A netlist that was synthesized with another entry count (the make file's
default of 20, say) fails, as does a netlist without the flops, an unreadable
file or a queue that is missing."""

import re
import sys

QUEUES = 8
FLOP = re.compile(r"^\s*(\S+)\s+\\u_queue(\d+)\.fast_ready\[(\d+)\]\S*\s*\(", re.M)


def main():
    if len(sys.argv) != 3 or not sys.argv[2].isdigit():
        sys.exit("usage: entry_check.py NETLIST ENTRIES")
    path, entries = sys.argv[1], int(sys.argv[2])
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"entry check: FAIL, {error}")
    found = {}
    for cell, queue, index in FLOP.findall(text):
        if not cell.startswith(("DFF", "SDF")):
            sys.exit(f"entry check: FAIL, u_queue{queue}.fast_ready[{index}] is a {cell}, not a flop")
        found.setdefault(int(queue), set()).add(int(index))
    faults = []
    for queue in range(QUEUES):
        indices = found.get(queue, set())
        if indices != set(range(entries)):
            faults.append(f"u_queue{queue} has {len(indices)} (indices {min(indices, default='-')}"
                          f" to {max(indices, default='-')})")
    extra = sorted(set(found) - set(range(QUEUES)))
    if extra:
        faults.append(f"queues beyond {QUEUES - 1}: {extra}")
    total = sum(len(indices) for indices in found.values())
    print(f"entry check: {path}: {total} fast_ready flops, expected {QUEUES} x {entries} = {QUEUES * entries}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print("entry check: FAIL")
        sys.exit(1)
    print("entry check: PASS")


if __name__ == "__main__":
    main()
