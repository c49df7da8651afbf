#!/usr/bin/env python3
"""Recovery tables of a level"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

HOLD_ORDER = ["scan", "register", "memory", "partition", "logic", "control", "port"]
HOLD_NAMES = {
    "scan": "scan input (SI of a scan flop)",
    "register": "register data (D)",
    "memory": "memory input",
    "partition": "partition pin",
    "logic": "other: a logic cell input",
    "control": "other: another register pin",
    "port": "other: an output port",
}
CLASS_NAMES = {
    "register": "registers",
    "clock": "clock buffers and gates",
    "hold": "hold buffers",
    "logic": "logic and other repair buffers",
}
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]


class Failure(Exception):
    pass


def say(text):
    print(f"recovery: {text}", flush=True)


def table(title, sources, header, rows):
    print()
    print(title)
    for source in sources:
        print(f"  from {source}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    for row in [header, None] + rows:
        if row is None:
            print(line)
            continue
        cells = [str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        print("  ".join(cells).rstrip())
    print(line)


def read_tsv(path):
    if not path.is_file():
        raise Failure(f"cannot read {path}")
    with path.open(newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_config(path):
    """Read a sign-off configuration with the files it includes."""
    if not path.is_file():
        raise Failure(f"cannot read {path}")
    config = tomllib.loads(path.read_text())
    merged = {}
    include = config.get("include")
    if include:
        merged = read_config(Path(include))
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def figure(report, name, path):
    value = report["figures"].get(name)
    if value is None:
        raise Failure(f"{path} has no figure {name}")
    return value


# Energy of each memory clock pin a toggle, in pJ
def clock_energies(paths):
    energies = {}
    for path in paths:
        text = path.read_text()
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            raise Failure(f"{path}: energies are not in pF V^2")
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            raise Failure(f"{path}: no cell")
        for pin, body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            values = [float(v) for group in re.findall(r'values\s*\(\s*"([^"]*)"', body) for v in group.split(",")]
            if len(set(values)) != 1:
                raise Failure(f"{path}: the energy of {pin} depends on slew, which is not handled")
            energies[(cell.group(1), pin)] = values[0]
    if not energies:
        raise Failure("no memory clock pin energies in " + ", ".join(str(p) for p in paths))
    return energies


def read_activity(path, wanted):
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with path.open() as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = float(match.group(2))
    missing = wanted - found.keys()
    if missing:
        raise Failure(f"{path} has no activity for {sorted(missing)[0]} and {len(missing) - 1} more")
    return found


def power_table(args, config, cells, report_path, report):
    signoff = args.signoff
    instances_path = signoff / "power" / "instances.tsv"
    activity_path = signoff / "activity" / "activity.tcl"
    macro_libs = sorted((signoff / "power").glob("macro*.lib"))
    kinds = {row["instance"]: row for row in cells}

    # Add up each group from the sign-off command's own instance power
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    counts = Counter()
    memories = []
    partitions = []
    rows = read_tsv(instances_path)
    for row in rows:
        name = row["instance"]
        internal, switching, leak = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        cell = kinds.get(name)
        if cell is None:
            if internal + switching + leak != 0.0:
                raise Failure(f"{instances_path}: {name} has power but is not in the netlist")
            continue
        group = cell["class"]
        counts[group] += 1
        if group == "memory":
            memories.append((name, row["cell"], internal, switching))
        elif group == "partition":
            partitions.append(name)
        dynamic[group] += internal + switching
        leakage[group] += leak
    say(f"read {len(rows)} instances from {instances_path}")

    # Split the memories' clock pins from their other pins by the views' energies
    clock_pins = 0.0
    if memories:
        energies = clock_energies(macro_libs)
        wanted = {f"{name}.{pin}" for name, cell, _, _ in memories for (lib_cell, pin) in energies if lib_cell == cell}
        activity = read_activity(activity_path, wanted)
        for name, cell, internal, _ in memories:
            pins = [pin for (lib_cell, pin) in energies if lib_cell == cell]
            if not pins:
                raise Failure(f"no clock pin energy for {cell}")
            share = sum(activity[f"{name}.{pin}"] * energies[(cell, pin)] * 1e-9 for pin in pins)
            if share > internal * (1 + 1e-6):
                raise Failure(f"{name}: clock pins take {share:.4f} mW of {internal:.4f} mW internal")
            clock_pins += share

    # Add the fixed estimates of each memory, or each partition's own run
    macro_mw = config.get("power", {}).get("macro_mw", {})
    fixed = 0.0
    fixed_counts = Counter(cell for _, cell, _, _ in memories)
    for cell, count in fixed_counts.items():
        fixed += count * float(macro_mw.get(cell, 0.0))
    partition_mw = 0.0
    if partitions:
        partition_report = args.partition_signoff / "report.json"
        if not partition_report.is_file():
            raise Failure(f"cannot read {partition_report}")
        partition_mw = figure(json.loads(partition_report.read_text()), "power_mw", partition_report)

    lines = []
    if partitions:
        lines.append([f"partitions, each {partition_mw:.1f} mW of its own run", len(partitions), len(partitions) * partition_mw])
    if memories:
        lines += [
            ["memories, fixed estimates (power.macro_mw)", len(memories), fixed],
            ["memories, clock pins", len(memories), clock_pins],
            ["memories, other pins", len(memories), dynamic["memory"] - clock_pins],
            ["memories, leakage", len(memories), leakage["memory"]],
        ]
    for group in ("register", "clock", "logic"):
        lines.append([CLASS_NAMES[group] if group != "logic" else "logic, with repair and hold buffers", counts[group], dynamic[group]])
    standard = sum(counts[group] for group in ("register", "clock", "logic"))
    lines.append(["standard-cell leakage", standard, sum(leakage[group] for group in ("register", "clock", "logic"))])
    total = sum(line[2] for line in lines)
    lines.append(["total", "", total])
    lines.append(["report.json power_mw", "", figure(report, "power_mw", report_path)])
    table(f"Power at TT on the workload, {args.level} (mW)",
          [instances_path, activity_path] + macro_libs + [args.config, report_path],
          ["group", "cells", "mW"], [[name, count, f"{value:.3f}"] for name, count, value in lines])

    # Compare each group with the sign-off command's own totals
    checks = {
        "power_mw": total,
        "macro_power_mw": fixed + dynamic["memory"] + leakage["memory"] + len(partitions) * partition_mw,
        "clock_power_mw": dynamic["clock"] + leakage["clock"],
        "sequential_power_mw": dynamic["register"] + leakage["register"],
        "combinational_power_mw": dynamic["logic"] + leakage["logic"],
    }
    for name, value in checks.items():
        expected = figure(report, name, report_path)
        if abs(value - expected) > max(0.005, 1e-4 * abs(expected)):
            raise Failure(f"{name} adds up to {value:.4f} mW here and {expected:.4f} mW in {report_path}")
    say("power groups agree with " + ", ".join(checks) + f" in {report_path}")


def hold_table(args, cells):
    path = args.measured / "hold.tsv"
    holds = read_tsv(path)
    area = {row["instance"]: float(row["area_um2"]) for row in cells}
    buffers = Counter()
    chains = Counter()
    areas = defaultdict(float)
    mixed = 0
    for row in holds:
        ends = row["ends"].split(",")
        unknown = set(ends) - set(HOLD_ORDER)
        if unknown:
            raise Failure(f"{path}: {row['instance']} ends at unknown class {sorted(unknown)[0]}")
        if len(ends) > 1:
            mixed += 1
        end = next(kind for kind in HOLD_ORDER if kind in ends)
        buffers[end] += 1
        chains[end] += row["first"] == "1"
        areas[end] += area[row["instance"]]
    kinds = [kind for kind in HOLD_ORDER if kind != "partition" or args.level == "dstt_top"]
    rows = [[HOLD_NAMES[kind], buffers[kind], chains[kind], f"{areas[kind]:.2f}"] for kind in kinds]
    rows.append(["total", sum(buffers.values()), sum(chains.values()), f"{sum(areas.values()):.2f}"])
    table(f"Hold buffers of {args.level} by the pin their chain ends at", [path, args.measured / "cells.tsv"],
          ["ends at", "buffers", "chains", "area um2"], rows)
    print(f"  {mixed} buffers feed ends of more than one class and count under the first in the order above")


def cell_table(args, cells, report_path, report):
    groups = Counter()
    areas = defaultdict(float)
    for row in cells:
        group = "hold" if row["hold"] == "hold" else row["class"]
        groups[group] += 1
        areas[group] += float(row["area_um2"])
    rows = [[CLASS_NAMES[group], groups[group], f"{areas[group]:.2f}"] for group in ("register", "clock", "hold", "logic")]
    count = sum(groups[group] for group in CLASS_NAMES)
    area = sum(areas[group] for group in CLASS_NAMES)
    rows.append(["standard cells", count, f"{area:.2f}"])
    if report.get("verdict") == "PARTIAL" and "placed_cells" not in report.get("figures", {}):
        rows.append(["report.json placed_cells, cell_area_um2", "not in this partial run", "not compared"])
    else:
        rows.append(["report.json placed_cells, cell_area_um2", figure(report, "placed_cells", report_path),
                     f"{figure(report, 'cell_area_um2', report_path):.2f}"])
    for group in ("memory", "partition"):
        if groups[group]:
            rows.append([{"memory": "memories", "partition": "partitions"}[group], groups[group], f"{areas[group]:.2f}"])
    table(f"Placed cells of {args.level}, without fill, tap and decap (Liberty area)",
          [args.measured / "cells.tsv", report_path], ["group", "cells", "area um2"], rows)


def clock_pin_table(args):
    corners = {}
    for corner in ("SS", "FF"):
        corners[corner] = {row["pin"]: row for row in read_tsv(args.measured / f"clock_pins_{corner}.tsv")}
    pins = sorted(corners["SS"])
    if not pins or set(pins) != set(corners["FF"]):
        raise Failure("the memory clock pins differ between SS and FF, or there are none")
    rows = []
    for pin in pins:
        slow, fast = corners["SS"][pin], corners["FF"][pin]
        rows.append([pin, slow["arrival_ps"], slow["slew_ps"], fast["arrival_ps"], fast["slew_ps"],
                     f"{float(slow['arrival_ps']) - float(slow['feed_arrival_ps']):.1f}",
                     f"{float(fast['arrival_ps']) - float(fast['feed_arrival_ps']):.1f}",
                     slow["driver"], slow["driver_cell"].replace("_ASAP7_75t", ""), slow["driver_slew_ps"], fast["driver_slew_ps"]])
    table(f"Memory clock pins of {args.level}, func mode, extracted wires, late rising edge (ps)",
          [args.measured / "clock_pins_SS.tsv", args.measured / "clock_pins_FF.tsv"],
          ["pin", "SS arrival", "SS slew", "FF arrival", "FF slew", "SS from feed", "FF from feed", "driver", "cell",
           "SS out slew", "FF out slew"], rows)
    for corner in ("SS", "FF"):
        arrivals = [float(row["arrival_ps"]) for row in corners[corner].values()]
        slews = [float(row["slew_ps"]) for row in corners[corner].values()]
        feeds = [float(row["arrival_ps"]) - float(row["feed_arrival_ps"]) for row in corners[corner].values()]
        print(f"  {corner}: {len(arrivals)} pins, arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps, slew up to {max(slews):.1f} ps, "
              f"{min(feeds):.1f} to {max(feeds):.1f} ps from the tree point that feeds the driver")


def slack_table(args, report_path, report):
    rows = []
    for mode in MODES:
        for side in ("setup", "hold"):
            rows.append([f"{side}, {mode}"] + [f"{figure(report, f'{side}_slack_{mode}_{corner}_ns', report_path) * 1e3:.1f}"
                                               for corner in CORNERS])
    table(f"Worst slack of {args.level} by mode and corner (ps)", [report_path], ["check"] + CORNERS, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--partition-signoff", type=Path, required=True)
    parser.add_argument("--measured", type=Path, required=True)
    args = parser.parse_args()
    try:
        report_path = args.signoff / "report.json"
        if not report_path.is_file():
            raise Failure(f"cannot read {report_path}")
        report = json.loads(report_path.read_text())
        if report.get("top") != args.level:
            raise Failure(f"{report_path} signs off {report.get('top')}, not {args.level}")
        say(f"{args.level}: sign-off verdict {report.get('verdict')}, {report_path}")
        config = read_config(args.config)
        cells = read_tsv(args.measured / "cells.tsv")
        power_table(args, config, cells, report_path, report)
        hold_table(args, cells)
        cell_table(args, cells, report_path, report)
        if args.level == "dstt_port":
            clock_pin_table(args)
        slack_table(args, report_path, report)
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"recovery: FAIL  {error}", flush=True)
        return 1
    print()
    say(f"{args.level}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
