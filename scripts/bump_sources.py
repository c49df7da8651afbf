#!/usr/bin/env python3
# Bump feed points of the top

import argparse
import re
import sys

PAD_UM = 16.0
EDGE_UM = 8.0
ROW_PITCH_UM = 50.0
MAX_PITCH_UM = 50.0
POINTS_PER_STRAP = 5
PARTITION = "dstt_port"
RAILS = ("VDD", "VSS")


def partition_width(lef_path):
    """Give the partition's width from its LEF."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef_path).read(), re.M)
    if not size:
        sys.exit(f"bump_sources: no SIZE in {lef_path}")
    return float(size[1])


def read_def(def_path):
    """Give the die, the partitions' lower left corners and the M9 wires of each rail, in um."""
    die, units = None, 1000.0
    partitions = []
    wires = {rail: [] for rail in RAILS}
    net = None
    special = False
    with open(def_path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("- ") and f" {PARTITION} " in line:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place or place[3] not in ("N", "FS"):
                    sys.exit(f"bump_sources: {line.split()[1]} is not placed upright in {def_path}")
                partitions.append((float(place[1]) / units, float(place[2]) / units))
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                special = False
            elif special and line.startswith("- "):
                net = line.split()[1]
            elif special and net in wires:
                wire = re.search(r"\b(?:ROUTED|NEW) M9 (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if wire:
                    half = float(wire[1]) / units / 2
                    x1, y1 = float(wire[2]) / units, float(wire[3]) / units
                    x2 = x1 if wire[4] == "*" else float(wire[4]) / units
                    y2 = y1 if wire[5] == "*" else float(wire[5]) / units
                    if x1 == x2:
                        wires[net].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    if die is None or len(partitions) < 2:
        sys.exit(f"bump_sources: {def_path} has no die area or fewer than two partitions")
    return die, sorted(partitions), wires


def bump_plan(die, partitions, width):
    """Place the bumps, a quarter of the partition pitch apart on each rail, a column of each rail either side of every partition's centre line."""
    centre = partitions[0][0] + width / 2
    pitch = (partitions[1][0] - partitions[0][0]) / 4
    if pitch > MAX_PITCH_UM:
        sys.exit(f"bump_sources: the partition pitch gives bumps {pitch:g} um apart, over {MAX_PITCH_UM:g}")
    low = die[0] + EDGE_UM + PAD_UM / 2
    high = die[2] - EDGE_UM - PAD_UM / 2
    columns = []
    for rail, shift in (("VDD", -pitch / 4), ("VSS", pitch / 4)):
        x = centre + shift
        while x - pitch >= low:
            x -= pitch
        while x <= high:
            columns.append((rail, round(x, 3)))
            x += pitch
    rows = int((die[3] - die[1] - 2 * EDGE_UM - PAD_UM) // ROW_PITCH_UM) + 1
    bottom = (die[1] + die[3]) / 2 - (rows - 1) * ROW_PITCH_UM / 2
    return pitch, [(rail, x, round(bottom + row * ROW_PITCH_UM, 3)) for row in range(rows) for rail, x in sorted(columns, key=lambda c: c[1])]


def feed_points(bumps, wires):
    """List points along every M9 strap of the bump's rail that lies under its pad, and the bumps with no strap under their centre."""
    points = {rail: [] for rail in RAILS}
    bare = []
    for rail, x, y in bumps:
        under = [wire for wire in wires[rail] if x - PAD_UM / 2 <= wire[0] and wire[2] <= x + PAD_UM / 2
                 and wire[1] <= y - PAD_UM / 2 and y + PAD_UM / 2 <= wire[3]]
        if not any(wire[0] <= x <= wire[2] for wire in under):
            bare.append((rail, x, y))
        for x0, _, x1, _ in sorted(under):
            reach = PAD_UM / 2 - (x1 - x0) / 2
            spread = [reach * (2 * index / (POINTS_PER_STRAP - 1) - 1) for index in range(POINTS_PER_STRAP)]
            points[rail].append([(round((x0 + x1) / 2, 3), round(y + dy, 3)) for dy in spread])
    return points, bare


def misplaced(points, wires):
    """List the points that lie on no M9 wire of their own rail, or on one of the other rail."""
    found = []
    for rail, straps in points.items():
        other = "VSS" if rail == "VDD" else "VDD"
        for x, y in (point for strap in straps for point in strap):
            own = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in wires[rail])
            wrong = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in wires[other])
            if wrong or not own:
                found.append(f"{rail} ({x:g}, {y:g})" + (f" on a {other} wire" if wrong else ""))
    return found


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def power_table(points, pitch):
    lines = [
        "# Bump feed points along the M9 straps under each pad",
        f"# Written by scripts/bump_sources.py: {PAD_UM:g} um pads, {number(pitch)} um apart on each rail",
        "# and 50 um from row to row. Run it again after any change of the die or of the M9 straps.",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for strap in points[rail]:
            lines.append("  " + ", ".join(f'["M9", {number(x)}, {number(y)}]' for x, y in strap) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def replace_table(toml_path, table):
    """Put the table in place of the file's [power] table and the comments above it, or at the end."""
    lines = open(toml_path).read().splitlines(keepends=True)
    header = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    if header is None:
        kept, rest = lines, []
    else:
        start = header
        while start > 0 and lines[start - 1].startswith("#"):
            start -= 1
        end = next((index for index in range(header + 1, len(lines)) if lines[index].startswith("[")), len(lines))
        while end > header + 1 and (lines[end - 1].startswith("#") or not lines[end - 1].strip()):
            end -= 1
        kept, rest = lines[:start], lines[end:]
    while kept and not kept[-1].strip():
        kept.pop()
    with open(toml_path, "w") as target:
        target.write("".join(kept) + "\n" + table + ("\n" + "".join(rest) if rest else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF, with its final grid")
    parser.add_argument("--lef", default="build/pnr/port/final/dstt_port.lef", help="the partition's LEF")
    parser.add_argument("--write", metavar="TOML", help="replace the [power] table of this configuration")
    arguments = parser.parse_args()

    die, partitions, wires = read_def(arguments.def_path)
    print(f"bump_sources: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(partitions)} partitions, "
          f"{len(wires['VDD'])} VDD and {len(wires['VSS'])} VSS M9 straps in {arguments.def_path}")
    pitch, bumps = bump_plan(die, partitions, partition_width(arguments.lef))
    points, bare = feed_points(bumps, wires)
    for rail in RAILS:
        pads = [bump for bump in bumps if bump[0] == rail]
        count = sum(len(strap) for strap in points[rail])
        print(f"bump_sources: {rail}: {len(pads)} pads, {count} points, columns {pitch:g} um apart "
              f"from x = {min(b[1] for b in pads):g} to {max(b[1] for b in pads):g}, "
              f"rows at y = {', '.join(sorted({f'{b[2]:g}' for b in pads}, key=float))}")

    faults = [f"{rail} pad at ({x:g}, {y:g}) has no M9 strap of {rail} under its centre" for rail, x, y in bare]
    faults += [f"point {point}" for point in misplaced(points, wires)]
    for fault in faults[:20]:
        print(f"bump_sources: {fault}")
    if faults:
        print(f"bump_sources: FAIL  {len(faults)} faults")
        return 1
    print("bump_sources: every pad has a strap of its rail under its centre, and every point lies on an M9 strap of its rail")

    table = power_table(points, pitch)
    if arguments.write:
        replace_table(arguments.write, table)
        print(f"bump_sources: wrote the [power] table of {arguments.write}")
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
