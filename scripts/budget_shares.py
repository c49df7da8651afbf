#!/usr/bin/env python3
"""Partition pin shares, router against flat timing"""

import argparse
import re
import statistics
import sys

from budget_view import partition_budgets


def fail(text):
    print(f"budget shares: FAIL {text}")
    sys.exit(1)


# Pin groups of the flat summary, with the offset that each steers
def pin_groups(budgets):
    north = budgets["north"]
    return [
        ("ing", r"ing_.*", "in", north, 0.0),
        ("t5g_time", r"t5g_time.*", "in", north, 0.0),
        ("cfg_in", r"cfg_valid|cfg_write|cfg_addr.*|cfg_wdata.*", "in", north, 0.0),
        ("rst_n", r"rst_n", "in", north, 0.0),
        ("cfg_out", r"cfg_rvalid|cfg_rdata.*", "out", north, 0.0),
        ("m_in", r"m_axis_tready", "in", budgets["tready_late"], budgets["tready_early"]),
        ("m_out", r"m_axis_tdata.*|m_axis_tkeep.*|m_axis_tlast|m_axis_tvalid", "out", budgets["south_out"], 0.0),
    ]


# Give the router's late and early share of each group and partition
def router_shares(path, groups):
    worst = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or "/" not in fields[0]:
            fail(f"{path} line {number} not understood: {line!r}")
        partition, name = fields[0].split("/", 1)
        bare = re.sub(r"\[\d+\]$", "", name)
        for group, pattern, direction, _, _ in groups:
            if re.fullmatch(pattern, bare):
                slacks = worst.setdefault((group, partition), [float("inf"), float("inf")])
                for index, text in enumerate(fields[2:]):
                    if text != "inf":
                        slacks[index] = min(slacks[index], float(text))
    shares = {}
    for group, _, _, late_budget, early_budget in groups:
        for (name, partition), (late, early) in worst.items():
            if name == group:
                shares[(group, partition)] = (late_budget - late, early_budget + early)
    if not shares:
        fail(f"{path} holds no partition pin of a known group")
    return shares


# Read the late and early shares of the flat summary's functional run at a corner
def flat_shares(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    head = f"{corner}_func: top side's share at each pin group"
    if not any(line.startswith(head) for line in lines):
        fail(f"{path} has no share table of {corner}_func")
    start = next(index for index, line in enumerate(lines) if line.startswith(head))
    partitions = lines[start + 1].split()[4:]
    shares = {}
    for line in lines[start + 2:]:
        if not line.strip():
            break
        group = line.split()[0]
        cells = re.findall(r"(-|-?[\d.]+) / (-?[\d.]+)", line)
        if len(cells) != len(partitions):
            fail(f"{path}: row {group} of {corner}_func not understood")
        for partition, (late, early) in zip(partitions, cells):
            shares[(group, partition)] = (None if late == "-" else float(late), float(early))
    return shares


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--constraints", required=True, help="the partition's constraints")
parser.add_argument("--summary", required=True, help="summary of flat timing")
parser.add_argument("corners", nargs="+",
                    help="CORNER=PINS=OFFSETS, the router's pin file and the four or five offsets")
args = parser.parse_args()
groups = pin_groups(partition_budgets(args.constraints))

for item in args.corners:
    parts = item.split("=")
    if len(parts) != 3 or len(parts[2].split()) not in (4, 5):
        fail(f"corner '{item}' wants the form CORNER=PINS='SETUP HOLD LATE EARLY [NORTH_HOLD]'")
    corner, pins, offsets = parts[0], parts[1], [float(value) for value in parts[2].split()]
    if len(offsets) == 4:
        offsets.append(offsets[1])
    router = router_shares(pins, groups)
    flat = flat_shares(args.summary, corner)
    print(f"budget shares: {corner}, router / flat / router less flat, late and early (ps)")
    gaps = {}
    for group, _, direction, _, _ in groups:
        row = []
        for partition in sorted({key[1] for key in router}):
            if (group, partition) not in router or (group, partition) not in flat:
                fail(f"{corner}: no share of {group} at {partition} on both sides")
            late, early = router[(group, partition)]
            flat_late, flat_early = flat[(group, partition)]
            gaps.setdefault((group, "late"), []).append(late - flat_late)
            gaps.setdefault((group, "early"), []).append(early - flat_early)
            row.append(f"{late:6.1f}/{flat_late:6.1f}/{late - flat_late:+5.1f}  "
                       f"{early:6.1f}/{flat_early:6.1f}/{early - flat_early:+5.1f}")
        print(f"  {group:9s} {direction:3s} " + " | ".join(row))

    # Move each offset by the mean gap of the group that it was correlated on
    # A late input share that reads high in the router takes a larger setup
    # offset, an early one a smaller hold offset, and the output offsets follow
    # the same rule through the partition's arcs.
    # The north inputs' hold offset follows the mean gap of their four groups.
    steer = [("input setup", ["m_in"], "late", 1), ("input hold", ["m_in"], "early", -1),
             ("output late", ["cfg_out"], "late", 1), ("output early", ["cfg_out"], "early", -1),
             ("north hold", ["ing", "t5g_time", "cfg_in", "rst_n"], "early", -1)]
    moved = []
    for (name, names, edge, sign), offset in zip(steer, offsets):
        values = [gap for group in names for gap in gaps[(group, edge)]]
        gap = statistics.mean(values)
        spread = max(values) - min(values)
        moved.append(offset + sign * gap)
        print(f"  {name:12s} offset {offset:6.1f}: {'/'.join(names)} {edge} shares read {gap:+.1f} ps in the router"
              f" (spread {spread:.1f} ps), {offset + sign * gap:.1f} would cancel it")
    print(f"budget shares: {corner} offsets in use {' '.join(f'{value:g}' for value in offsets)},"
          f" offsets from this layout {' '.join(f'{value:.1f}' for value in moved)}")
