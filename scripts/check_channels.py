#!/usr/bin/env python3
# Partition row and channels of the top

import argparse
import os
import sys

from design_files import PHYSICAL_CELL, STANDARD_CELL, ParseError, read_def_components, read_lef_macros

PARTITIONS = [f"u_port{index}" for index in range(6)]
CHANNEL_LIMIT_UM = 12.0
TURNED = {"E", "W", "FE", "FW"}


def box(component, macro, scale):
    width = round(macro["width"] * scale)
    height = round(macro["height"] * scale)
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    print(f"channels: six partitions u_port0..u_port5 in one row west to east, one master, "
          f"plain channels at most {CHANNEL_LIMIT_UM:.0f} um and free of logic cells")
    if not arguments.def_file or not os.path.exists(arguments.def_file):
        print(f"channels: FAIL  no top layout ({arguments.def_file or 'no DEF of dstt_top'} not found)")
        return 1
    try:
        scale, _, components = read_def_components(arguments.def_file)
        macros = read_lef_macros(arguments.lef)
    except (OSError, ParseError) as error:
        print(f"channels: FAIL  {error}")
        return 1
    print(f"channels: {arguments.def_file}, {len(components)} components")

    by_name = {component["name"]: component for component in components}
    failures = []

    # Find the partitions and their outlines
    boxes = {}
    masters = set()
    for name in PARTITIONS:
        component = by_name.get(name)
        if component is None:
            failures.append(f"no instance {name}")
            continue
        masters.add(component["master"])
        macro = macros.get(component["master"])
        if macro is None or macro["class"] != "BLOCK":
            failures.append(f"{name} is of {component['master']}, which no LEF gives as a block")
            continue
        if component["status"] not in {"PLACED", "FIXED"}:
            failures.append(f"{name} is not placed")
            continue
        boxes[name] = box(component, macro, scale)
    if len(masters) > 1:
        failures.append(f"the partitions have {len(masters)} masters: {' '.join(sorted(masters))}")
    if len(boxes) != len(PARTITIONS):
        for failure in failures:
            print(f"channels: FAIL  {failure}")
        return 1

    for name in PARTITIONS:
        x0, y0, x1, y1 = boxes[name]
        print(f"channels: {name} at ({x0 / scale:.3f}, {y0 / scale:.3f}) to ({x1 / scale:.3f}, {y1 / scale:.3f}) um")

    # Check one row, in order from west to east
    rows = {(boxes[name][1], boxes[name][3]) for name in PARTITIONS}
    if len(rows) > 1:
        spans = ", ".join(f"{name} y {boxes[name][1] / scale:.3f}" for name in PARTITIONS)
        failures.append(f"the partitions are not in one row ({spans})")
    row_low = max(boxes[name][1] for name in PARTITIONS)
    row_high = min(boxes[name][3] for name in PARTITIONS)

    # Measure each channel between neighbours
    channels = []
    for west, east in zip(PARTITIONS, PARTITIONS[1:]):
        gap = boxes[east][0] - boxes[west][2]
        if gap < 0:
            failures.append(f"{east} is not east of {west} (gap {gap / scale:.3f} um)")
            continue
        verdict = "pass" if gap <= CHANNEL_LIMIT_UM * scale else "FAIL"
        print(f"channels: {verdict}  {west} to {east}: {gap / scale:.3f} um")
        if verdict != "pass":
            failures.append(f"channel {west} to {east} is {gap / scale:.3f} um wide")
        channels.append((west, east, boxes[west][2], boxes[east][0]))

    # Find logic cells inside the channels, between the row's top and bottom edges
    # Taps, fill and decap may stand there. The band above the row and the strip
    # below it lie outside the channels.
    intruders = {}
    unplaced = 0
    for component in components:
        match = STANDARD_CELL.match(component["master"])
        if not match or PHYSICAL_CELL.match(component["master"]):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        macro = macros.get(component["master"])
        if macro is None:
            failures.append(f"no LEF for {component['master']}")
            break
        x0, y0, x1, y1 = box(component, macro, scale)
        if y1 <= row_low or y0 >= row_high:
            continue
        for west, east, low, high in channels:
            if x1 > low and x0 < high:
                intruders.setdefault((west, east), []).append(component["name"])
    if unplaced:
        print(f"channels: note  {unplaced} logic cells not placed yet, so not judged")
    for (west, east), names in intruders.items():
        failures.append(f"{len(names)} logic cells in the channel {west} to {east}: {' '.join(names[:3])}")
    if not intruders:
        print(f"channels: pass  no logic cell in the {len(channels)} channels")

    for failure in failures:
        print(f"channels: FAIL  {failure}")
    if failures:
        return 1
    print("channels: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
