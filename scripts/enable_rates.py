#!/usr/bin/env python3
"""Memory enable rates of a bench run"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LINE = re.compile(r"^enables: (\S+) (\S+)\.u_(read|write)_enables (\d+) of (\d+) cycles$")
PORT = re.compile(r"\.u_port(\d+)\.")


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path)
    args = parser.parse_args()
    if not args.log.is_file():
        print(f"enables: FAIL  cannot read {args.log}")
        return 1

    # Gather each memory's counts, then group the copies in the six ports
    counts = defaultdict(dict)
    kinds = {}
    verdict = None
    for line in args.log.read_text().splitlines():
        match = LINE.match(line)
        if match:
            kind, memory, side, enabled, cycles = match.groups()
            counts[memory][side] = (int(enabled), int(cycles))
            kinds[memory] = kind
        elif line.startswith("BENCH "):
            verdict = line
    if not counts:
        print(f"enables: FAIL  no enable counts in {args.log}")
        return 1
    broken = [memory for memory, sides in counts.items() if set(sides) != {"read", "write"}]
    if broken:
        print(f"enables: FAIL  {broken[0]} lacks a read or a write count")
        return 1

    # Group the copies of one memory in the six ports, then every memory of a kind
    groups = defaultdict(list)
    for memory, sides in counts.items():
        place = PORT.sub(".u_portN.", memory).split(".u_portN.")[-1] if PORT.search(memory) else memory
        groups[place].append(sides)
        groups[f"every {kinds[memory]}"].append(sides)

    print(f"Memory enables in {args.log} (per cent of clock cycles, over the {len(counts)} memories)")
    header = ["memory", "copies", "read mean", "read min", "read max", "write mean", "write min", "write max"]
    rows = []
    for place in sorted(groups, key=lambda name: (name.startswith("every"), name)):
        row = [place, str(len(groups[place]))]
        for side in ("read", "write"):
            rates = [sides[side][0] / sides[side][1] for sides in groups[place] if sides[side][1]]
            enabled = sum(sides[side][0] for sides in groups[place])
            cycles = sum(sides[side][1] for sides in groups[place])
            row += [percent(enabled, cycles), f"{100 * min(rates):.2f}", f"{100 * max(rates):.2f}"]
        rows.append(row)
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i]) for i, cell in enumerate(row)))

    print()
    print("Each memory")
    for memory in sorted(counts):
        read, write = counts[memory]["read"], counts[memory]["write"]
        print(f"  {memory}  read {read[0]} of {read[1]} ({percent(*read)} %), write {write[0]} of {write[1]} ({percent(*write)} %)")
    print(f"enables: bench verdict {verdict or 'missing'}")
    return 0 if verdict == "BENCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
