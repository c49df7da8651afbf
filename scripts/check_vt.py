#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import sys
from collections import Counter

from design_files import PHYSICAL_CELL, STANDARD_CELL, ParseError, read_def_components, read_verilog

LIMIT_PCT = 25.0


def count_masters(masters):
    counts = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            counts["macro"] += 1
        elif PHYSICAL_CELL.match(master):
            counts["physical"] += 1
        else:
            counts[match.group("vt")] += 1
    return counts


def netlist_masters(path, top):
    modules = read_verilog([path])
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return [instance.master for instance in modules[top].instances]


def def_masters(path):
    return [component["master"] for component in read_def_components(path)[2]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("TOP", "FILE"))
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("TOP", "FILE"))
    parser.add_argument("--no-layout", action="append", default=[], metavar="TOP")
    arguments = parser.parse_args()

    print(f"vt: SLVT cells (master *_SL) over all standard cells, macros, taps, fill and decap "
          f"left out, limit {LIMIT_PCT:.0f}%")
    inputs = [("netlist", top, path) for top, path in arguments.netlist]
    inputs += [("DEF", top, path) for top, path in arguments.defs]
    for top in arguments.no_layout:
        print(f"vt: note  {top} has no placed DEF yet, so only its netlist is checked")
    if not inputs:
        print("vt: FAIL  no netlist or DEF given")
        return 1

    failures = 0
    for kind, top, path in inputs:
        try:
            masters = netlist_masters(path, top) if kind == "netlist" else def_masters(path)
        except (OSError, ParseError) as error:
            print(f"vt: FAIL  {top} {kind}: {error}")
            failures += 1
            continue
        counts = count_masters(masters)
        cells = counts["L"] + counts["R"] + counts["SL"] + counts["SRAM"]
        if cells == 0:
            print(f"vt: FAIL  {top} {kind} {path}: no standard cells")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        print(f"vt: {verdict}  {top} {kind} {path}: SLVT {counts['SL']} of {cells} cells = {share:.1f}% "
              f"(LVT {counts['L']}, RVT {counts['R']}; {counts['macro']} macros, "
              f"{counts['physical']} physical cells left out)")
        if verdict != "pass":
            failures += 1

    if failures:
        print(f"vt: {failures} of {len(inputs)} inputs failed")
        return 1
    print(f"vt: all {len(inputs)} inputs within {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
