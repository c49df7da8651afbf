#!/usr/bin/env python3
"""Partition budget view"""

import argparse
import re
import sys


def fail(text):
    print(f"budget view: FAIL {text}")
    sys.exit(1)


def find(pattern, text, name):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"no {name} in the constraints")
    return match


# Read the budgets, period and uncertainty of the functional mode
def partition_budgets(path):
    text = open(path).read()
    period = find(r"^set period \[dict get \{[^}]*\bfunc (\d+)", text, "period")
    scan = find(r"^set scan_budget \[dict get \{[^}]*\bfunc (\d+)", text, "scan budget")
    values = {
        "period": float(period.group(1)),
        "scan": float(scan.group(1)),
        "setup": float(find(r"^set_clock_uncertainty -setup (\S+)", text, "setup uncertainty").group(1)),
        "hold": float(find(r"^set_clock_uncertainty -hold (\S+)", text, "hold uncertainty").group(1)),
    }
    for name in ("north", "tready_late", "tready_early", "south_out"):
        values[name] = float(find(rf"^set {name} (-?[\d.]+)", text, name).group(1))
    return values


# Read the top's cell derates, which also scale the partition's arcs
def top_derates(path):
    text = open(path).read()
    early = find(r"^set_timing_derate -early ([\d.]+) -cell_delay$", text, "early cell derate")
    late = find(r"^set_timing_derate -late ([\d.]+) -cell_delay$", text, "late cell derate")
    return float(early.group(1)), float(late.group(1))


# Late and early budget of a pin, or None for a pin timed as built
def pin_budget(name, budgets):
    north = budgets["north"]
    groups = [
        (r"ing_.*|t5g_time.*|cfg_valid|cfg_write|cfg_addr.*|cfg_wdata.*|rst_n", "in", north, 0.0),
        (r"m_axis_tready", "in", budgets["tready_late"], budgets["tready_early"]),
        (r"scan_in.*", "in", budgets["scan"], 0.0),
        (r"cfg_rvalid|cfg_rdata.*", "out", north, 0.0),
        (r"m_axis_tdata.*|m_axis_tkeep.*|m_axis_tlast|m_axis_tvalid", "out", budgets["south_out"], 0.0),
        (r"scan_out.*", "out", budgets["scan"], 0.0),
    ]
    for pattern, direction, late, early in groups:
        if re.fullmatch(pattern, name):
            return direction, late, early
    if name in ("clk", "scan_en", "test_mode"):
        return None
    fail(f"pin {name} belongs to no budget group")


# Set every entry of each values() table in a block to one figure
def flatten(block, figure):
    def table(match):
        rows = re.findall(r'"([^"]*)"', match.group(0))
        text = ",\\\n ".join('"' + ",".join(f"{figure:.2f}" for _ in row.split(",")) + '"' for row in rows)
        return f"values({text});"
    return re.sub(r"values\((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+\);", table, block)


# Give the end of the group that opens at a position
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the view")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--top-constraints", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--offsets", required=True,
                        help="input setup, input hold, output late and output early offsets in ps,"
                             " and the north inputs' hold offset where it differs")
    args = parser.parse_args()

    text = open(args.view).read()
    note = re.search(r"/\* mean register clock arrival behind clk: ([\d.]+) ps \*/", text)
    if not note:
        fail(f"{args.view} gives no mean register clock arrival")
    insertion = float(note.group(1))
    budgets = partition_budgets(args.constraints)
    early_derate, late_derate = top_derates(args.top_constraints)
    period = budgets["period"]
    offsets = [float(value) for value in args.offsets.split()]
    if len(offsets) not in (4, 5):
        fail(f"four or five offsets wanted, got '{args.offsets}'")
    input_setup, input_hold, output_late, output_early = offsets[:4]
    north_hold = offsets[4] if len(offsets) == 5 else input_hold
    print(f"budget view: {args.view}, registers {insertion:.2f} ps behind clk, offsets {args.offsets} ps")

    # Replace the arcs of each budgeted pin
    pieces = []
    position = 0
    counts = {"in": 0, "out": 0}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE):
        name = match.group(1)
        budget = pin_budget(name, budgets)
        if budget is None:
            continue
        direction, late, early = budget
        end = group_end(text, match.start())
        block = text[match.start():end]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            arcs.append((timing.start(), group_end(block, timing.start())))
        if not arcs:
            fail(f"pin {name} has no timing arc")

        # An output keeps two clock arcs, the earlier one for hold and the later
        # for setup. Derates of the top scale them, so they are divided out.
        # A check arc is not derated. Each arc and check then moves by its
        # offset, which brings the top's own timing of a pin into line with the
        # share that flat timing measures there.
        if direction == "out":
            late_arc = (period - budgets["setup"] - late + insertion - output_late) / late_derate
            early_arc = (insertion + budgets["hold"] - early + output_early) / early_derate
            edges = [(start, stop) for start, stop in arcs if "rising_edge" in block[start:stop]]
            if len(edges) != 2:
                fail(f"output {name} has {len(edges)} clock arcs, not 2")
            means = []
            for start, stop in edges:
                numbers = [float(value) for row in re.findall(r'cell_rise\([^)]*\)\s*\{\s*values\(([^;]*)\);', block[start:stop])
                           for value in re.findall(r"-?[\d.]+", row)]
                means.append(sum(numbers) / len(numbers))
            order = sorted(range(2), key=lambda index: means[index])
            figures = {edges[order[0]]: early_arc, edges[order[1]]: late_arc}
        else:
            # The north inputs start at the top's registers, whose paths the
            # router credits with the clock's common path, so their hold takes
            # an offset of its own.
            setup = period - budgets["setup"] - late - insertion - input_setup
            hold = insertion + early - budgets["hold"] - (north_hold if late == budgets["north"] else input_hold)
            figures = {}
            for start, stop in arcs:
                kind = re.search(r"timing_type\s*:\s*(\w+)", block[start:stop]).group(1)
                if kind == "setup_rising":
                    figures[(start, stop)] = setup
                elif kind == "hold_rising":
                    figures[(start, stop)] = hold
            if not figures:
                fail(f"input {name} has no setup or hold arc")

        # Write the block with the new tables, transitions kept
        rebuilt = []
        cursor = 0
        for (start, stop), figure in sorted(figures.items()):
            rebuilt.append(block[cursor:start])
            arc = block[start:stop]
            arc = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^}]*\})",
                         lambda table: flatten(table.group(1), figure), arc)
            rebuilt.append(arc)
            cursor = stop
        rebuilt.append(block[cursor:])
        pieces.append(text[position:match.start()])
        pieces.append("".join(rebuilt))
        position = end
        counts[direction] += 1
    pieces.append(text[position:])

    # Write the view under the same library and cell names
    with open(args.out, "w") as out:
        out.write("/* Budget view written by scripts/budget_view.py from the routed partition's view:\n")
        out.write("   every budgeted pin is timed at its budget, counted from the registers' mean clock arrival */\n")
        out.write("".join(pieces))
    print(f"budget view: wrote {args.out}, {counts['in']} inputs and {counts['out']} outputs at their budgets")


if __name__ == "__main__":
    main()
