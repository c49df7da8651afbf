#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = {"dstt_port": "port", "dstt_top": "top"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PARTITIONS = 6
SIGNAL_EDGES = {"N", "S", "W"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_LAYERS = {"M8", "M9"}

# Commands of the SDC standard that a written constraint file may hold
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_model", "set_wire_load_mode",
}


def say(text):
    print(f"manifest: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    return subprocess.run(["git", *words], cwd=root, capture_output=True, text=True,
                          check=True).stdout.strip()


def describe(relative):
    """Say what a handed file is, from its place and name."""
    name = os.path.basename(relative)
    folder = os.path.dirname(relative)
    if folder == "flat" or folder.startswith("flat/"):
        if name.endswith(".rst"):
            return "flat timing record"
        return {"summary.txt": "flat timing summary of every run",
                "summary.tsv": "flat timing slacks and budget shares of this run",
                "setup_worst.rpt": "flat timing worst setup paths of this run",
                "hold_worst.rpt": "flat timing worst hold paths of this run"}.get(name, "flat timing")
    level = folder
    match = re.fullmatch(rf"{level}_(SS|TT|FF)\.lib", name)
    if match:
        return f"Liberty timing model at {match.group(1)}"
    match = re.fullmatch(rf"{level}_(func|shift)\.sdc", name)
    if match:
        return f"constraints of mode {match.group(1)}"
    return {".gds": "GDS" + (f" with the {PARTITIONS} partitions merged" if level == "dstt_top" else ""),
            ".lef": "LEF abstract",
            ".v": "routed Verilog netlist",
            ".spef": "extracted wires (the one RC corner, for SS, TT and FF)"}[os.path.splitext(name)[1]]


def def_components(path):
    """Give {instance: master} of a DEF's COMPONENTS section."""
    found = {}
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1).replace("\\", "")] = match.group(2)
    return found


def netlist_instances(path):
    """Give {instance: master} of a flat Verilog netlist."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def compare_netlist(netlist, def_path):
    """Tell how a netlist differs from the DEF it was written with; empty when it does not."""
    placed = def_components(def_path)
    connected = netlist_instances(netlist)
    if not connected:
        return ["no instances found in the netlist"]
    problems = []
    missing = [name for name in connected if name not in placed]
    changed = [name for name in connected if name in placed and placed[name] != connected[name]]
    masters = set(connected.values())
    extra = [name for name, master in placed.items() if name not in connected and master in masters]
    if missing:
        problems.append(f"{len(missing)} netlist instances are not in the DEF (first {missing[0]})")
    if changed:
        problems.append(f"{len(changed)} instances have another cell in the DEF (first {changed[0]})")
    if extra:
        problems.append(f"{len(extra)} DEF instances of logic cells are not in the netlist (first {extra[0]})")
    return problems


def check_sdc(path, level, mode):
    problems = []
    with open(path) as source:
        text = source.read()
    lines = text.splitlines()
    head = f"# {level} hand-off constraints, mode {mode}: written by make handoff"
    if not lines or not lines[0].startswith(head):
        problems.append(f"{os.path.basename(path)} does not begin with '{head}'")
    statements = re.sub(r"\\\n", " ", text).splitlines()
    for statement in statements:
        words = statement.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            problems.append(f"{os.path.basename(path)} holds '{words[0]}', which is no SDC command")
            break
    for statement in statements:
        if re.search(r"(^|[\s{\"\[])/[A-Za-z]", statement):
            problems.append(f"{os.path.basename(path)} holds a path: {statement.strip()[:80]}")
            break
    if "-reference_pin" not in text:
        problems.append(f"{os.path.basename(path)} counts no budget from a reference pin")
    return problems


def check_top_lef(path, width, height):
    """Hold the top's abstract to its pin plan: signals on three edges up to M7, power on M8 and M9."""
    with open(path) as source:
        text = source.read()
    problems = []
    counts = {}
    supplies = set()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        power = re.search(r"USE (POWER|GROUND)", body) is not None
        for layer, rectangles in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]+;\n)+)", body):
            for rectangle in re.findall(r"RECT\s+([^;]+);", rectangles):
                x0, y0, x1, y1 = map(float, rectangle.split())
                if power:
                    supplies.add(name)
                    if layer not in POWER_LAYERS:
                        problems.append(f"supply pin {name} on {layer}")
                    continue
                edge = ("N" if abs(y1 - height) < 1e-3 else "S" if abs(y0) < 1e-3 else
                        "W" if abs(x0) < 1e-3 else "E" if abs(x1 - width) < 1e-3 else "inside")
                counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
                if edge not in SIGNAL_EDGES or layer not in SIGNAL_LAYERS:
                    problems.append(f"signal pin {name} on {layer} at the {edge} edge")
    if supplies != {"VDD", "VSS"}:
        problems.append(f"supply pins {sorted(supplies)}, not VDD and VSS")
    return problems[:5], counts


def check_top_gds(top_gds, port_gds):
    """Check that the top's GDS holds the partition's GDS in all its places."""
    import klayout.db as kdb
    top = kdb.Layout()
    top.read(top_gds)
    port = kdb.Layout()
    port.read(port_gds)
    problems = []
    doubled = []
    cell = top.cell("dstt_top")
    partition = top.cell("dstt_port")
    if cell is None or partition is None:
        return ["the top's GDS lacks the cell dstt_top or dstt_port"], doubled
    places = sum(instance.size() for instance in cell.each_inst() if instance.cell.name == "dstt_port")
    if places != PARTITIONS:
        problems.append(f"dstt_port is placed {places} times in dstt_top, not {PARTITIONS}")

    def shapes(layout, one):
        found = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in one.shapes(index).each():
                found.append((info.layer, info.datatype, str(shape.polygon or shape.text or shape.box)))
        return found

    original = port.cell("dstt_port")
    for index in [original.cell_index()] + list(original.called_cells()):
        name = port.cell(index).name
        merged = top.cell(name)
        if merged is None:
            problems.append(f"cell {name} of the partition is missing from the top's GDS")
            continue
        ours = shapes(top, merged)
        theirs = shapes(port, port.cell(index))
        if set(ours) != set(theirs) or merged.child_instances() != port.cell(index).child_instances():
            problems.append(f"cell {name} differs from the partition's GDS")
        elif len(ours) != len(theirs):
            doubled.append(len(ours) / len(theirs))
    return problems[:5], doubled


def rc_corners(rules):
    with open(rules) as source:
        for line in source:
            match = re.match(r"\s*DensityRate\s+(\d+)", line)
            if match:
                return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--flat-verdict", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report of a level, relative to the root")
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="folder of a level's signed-off layout and views, relative to the root")
    parser.add_argument("--title", default="Kariba-DSTT hand-off")
    args = parser.parse_args()
    unsigned_allowed = os.environ.get("HANDOFF_UNSIGNED", "0") not in ("", "0")
    reports = {level: f"build/signoff/{level}/report.json" for level in LEVELS}
    finals = {level: f"build/pnr/{short}/final" for level, short in LEVELS.items()}
    for option, table in (("--report", reports), ("--final", finals)):
        for entry in getattr(args, option[2:]):
            level, _, path = entry.partition("=")
            if level not in LEVELS or not path:
                parser.error(f"{option} {entry}: give LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
            table[level] = path.rstrip("/")
    root = args.root
    out = args.out
    faults = []
    unsigned = []

    # List the handed files, none missing and none stray
    with open(args.files) as source:
        listed = sorted(line.strip() for line in source if line.strip())
    present = sorted(os.path.join(folder, name) for folder, _, names in os.walk(out)
                     for name in names if os.path.join(folder, name) != os.path.join(out, "MANIFEST.txt"))
    for path in sorted(set(listed) - set(present)):
        faults.append(f"missing from the hand-off: {path}")
    for path in sorted(set(present) - set(listed)):
        faults.append(f"not listed for the hand-off: {path}")
    say(f"{len(listed)} files listed")

    # Size and checksum of each
    sums = {}
    for path in listed:
        if os.path.exists(path):
            sums[path] = (os.path.getsize(path), sha256(path))
    say("checksums taken")

    # Commit and tree state
    commit = git(root, "rev-parse", "HEAD")
    changed = [line for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines() if line]
    tree = "clean tree" if not changed else f"tree with uncommitted changes in {len(changed)} files"

    # Sign-off of each level, and the files it judged
    signoff = {}
    for level in LEVELS:
        report_path = os.path.join(root, reports[level])
        handed = os.path.join(out, level)
        lines = []
        try:
            with open(report_path) as source:
                report = json.load(source)
        except (OSError, json.JSONDecodeError) as error:
            unsigned.append(f"{level} has no readable sign-off report ({error})")
            signoff[level] = [f"report {reports[level]}: none ({error.__class__.__name__})"]
            continue
        verdict = report.get("verdict", "none")
        lines.append(f"report {reports[level]}, sign-off {report.get('version', '?')}: "
                     f"SIGNOFF {verdict}, checks not run: {', '.join(report.get('not_run', [])) or 'none'}")
        if verdict != "PASS":
            unsigned.append(f"{level} sign-off verdict is SIGNOFF {verdict}")
        inputs = report.get("inputs") or {}
        if not inputs:
            lines.append("the report lists no inputs, so the handed files could not be matched to it")
            unsigned.append(f"{level} sign-off report lists no inputs")
        judged = {
            f"{finals[level]}/{level}.gds": os.path.join(handed, f"{level}.gds"),
        }
        if level == "dstt_top":
            port_final = finals["dstt_port"]
            judged[f"{port_final}/dstt_port.gds"] = os.path.join(out, "dstt_port", "dstt_port.gds")
            judged[f"{port_final}/dstt_port.lef"] = os.path.join(out, "dstt_port", "dstt_port.lef")
            for corner in CORNERS:
                judged[f"{port_final}/dstt_port_{corner}.lib"] = os.path.join(
                    out, "dstt_port", f"dstt_port_{corner}.lib")
        for key, path in (judged.items() if inputs else []):
            relative = os.path.relpath(path, out)
            if key not in inputs:
                lines.append(f"{relative}: the report lists no {key}")
                unsigned.append(f"{level} sign-off report does not list {key}")
            elif path not in sums or sums[path][1] != inputs[key]:
                lines.append(f"{relative}: NOT the file sign-off judged ({key})")
                unsigned.append(f"{relative} is not the file that {level} sign-off judged")
            else:
                lines.append(f"{relative}: the file sign-off judged ({key})")

        # The report lists the routed DEF; the netlist must be the DEF's
        def_key = f"{finals[level]}/{level}.def"
        netlist = os.path.join(handed, f"{level}.v")
        if inputs and def_key in inputs:
            def_path = os.path.join(root, def_key)
            if not os.path.exists(def_path) or sha256(def_path) != inputs[def_key]:
                lines.append(f"{level}/{level}.v: the DEF that sign-off judged ({def_key}) is no longer there")
                unsigned.append(f"{level}: the judged DEF has changed, so the netlist cannot be matched")
            else:
                problems = compare_netlist(netlist, def_path)
                if problems:
                    lines.append(f"{level}/{level}.v: differs from the DEF sign-off judged: {'; '.join(problems)}")
                    unsigned.append(f"{level}/{level}.v is not the netlist of the layout that sign-off judged")
                else:
                    lines.append(f"{level}/{level}.v: every instance and cell as in the DEF sign-off judged "
                                 f"({def_key})")
        elif inputs:
            unsigned.append(f"{level} sign-off report does not list {def_key}")
        signoff[level] = lines
        say(f"{level}: SIGNOFF {verdict}")

    # Constraints: own header, resolved references, plain SDC
    for level in LEVELS:
        for mode in MODES:
            path = os.path.join(out, level, f"{level}_{mode}.sdc")
            if os.path.exists(path):
                faults.extend(check_sdc(path, level, mode))
    say("constraints read")

    # Top abstract and merged GDS
    top_lef = os.path.join(out, "dstt_top", "dstt_top.lef")
    pins = {}
    if os.path.exists(top_lef):
        size = re.search(r"SIZE (\S+) BY (\S+) ;", open(top_lef).read())
        problems, pins = check_top_lef(top_lef, float(size.group(1)), float(size.group(2)))
        faults.extend(f"dstt_top.lef: {problem}" for problem in problems)
    say("top abstract read")
    doubled = []
    top_gds = os.path.join(out, "dstt_top", "dstt_top.gds")
    port_gds = os.path.join(out, "dstt_port", "dstt_port.gds")
    if os.path.exists(top_gds) and os.path.exists(port_gds):
        problems, doubled = check_top_gds(top_gds, port_gds)
        faults.extend(f"dstt_top.gds: {problem}" for problem in problems)
    say("top GDS compared with the partition's")

    # Liberty views name their cell and corner
    for level in LEVELS:
        for corner in CORNERS:
            path = os.path.join(out, level, f"{level}_{corner}.lib")
            if not os.path.exists(path):
                continue
            with open(path) as source:
                head = source.read()
            if not re.search(rf"library\s*\(\s*\"?{level}_{corner.lower()}\"?\s*\)", head) or \
                    not re.search(rf"cell\s*\(\s*\"?{level}\"?\s*\)", head):
                faults.append(f"{level}_{corner}.lib does not hold the cell {level} in library {level}_{corner.lower()}")

    corners = rc_corners(args.rules)
    flat_verdict = []
    if os.path.exists(args.flat_verdict):
        flat_verdict = [line.strip() for line in open(args.flat_verdict) if line.strip()]
    pending_path = os.path.join(root, "signoff", "pending")
    pending = [line.rstrip() for line in open(pending_path) if line.strip()] if os.path.exists(pending_path) else []

    if faults:
        for fault in faults:
            print(f"manifest: FAIL {fault}")
        sys.exit(1)
    if unsigned and not unsigned_allowed:
        for reason in unsigned:
            print(f"manifest: FAIL {reason}")
        print("manifest: FAIL not signed off; HANDOFF_UNSIGNED=1 writes the hand-off marked as unsigned")
        sys.exit(1)

    # Write the manifest, status first
    text = [args.title]
    if unsigned:
        text.append("NOT SIGNED OFF: these views are not the signed-off layout (HANDOFF_UNSIGNED=1).")
        text.extend(f"  {reason}" for reason in unsigned)
    else:
        text.append("Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists "
                    "are the ones sign-off judged.")
    text.append(f"Commit {commit} ({tree}).")
    text.append(f"Written by make handoff at {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.")
    text.append("")
    text.append("Sign-off")
    text.append("--------")
    for level, lines in signoff.items():
        text.append(f"{level}:")
        text.extend(f"  {line}" for line in lines)
    text.append("")
    text.append("Corners")
    text.append("-------")
    if corners == 1:
        text.append("The kit's extraction rules (the ASAP7 platform's rcx_patterns.rules) hold one RC corner")
        text.append("only. Each level therefore has one SPEF, sign-off's own extraction, which serves the SS, TT and FF Liberty corners;")
        text.append("no RC corner was made up.")
    else:
        text.append(f"The kit's extraction rules hold {corners} RC corners, and each level has one SPEF, of the first.")
    text.append("Timing corners SS, TT and FF are the ASAP7 NLDM Liberty corners. The memories have one")
    text.append("typical view, derated by 10% in the constraints.")
    text.append("")
    text.append("Views")
    text.append("-----")
    text.append(f"The top's abstract has its signal pins on the north, south and west edges "
                f"({', '.join(f'{count} on {layer} {edge}' for (edge, layer), count in sorted(pins.items()))}),")
    text.append("and VDD and VSS as M9 pins over the M8 and M9 power grid; every layer is blocked over the die.")
    text.append(f"The top's GDS places dstt_port {PARTITIONS} times, and every cell of the partition's GDS is in it")
    repeated = "each of their shapes twice" if set(doubled) <= {2.0} else "some of their shapes more than once"
    text.append(f"with the same shapes. {len(doubled)} of those cells (standard cells and vias, defined both in the")
    text.append(f"kit's GDS and the partition's) hold {repeated}, which changes no layer.")
    text.append("The Liberty views were written one corner per session from constraints without driving cells.")
    text.append("Each SDC was written from the routed database after the project constraints of its mode were")
    text.append("read on the propagated clock tree, and counts port budgets from a -reference_pin register.")
    text.append("Timed alone in OpenSTA, shift mode needs the kit's sequential Liberty without the condition on")
    text.append("the clock gates' clock arc (as make flat-timing uses it), or the gated registers go untimed.")
    text.append("")
    text.append("Flat timing")
    text.append("-----------")
    text.extend(flat_verdict or ["no verdict line from the flat timing summary"])
    text.append("")
    text.append("Open items (signoff/pending)")
    text.append("----------------------------")
    text.extend(pending or ["none"])
    text.append("")
    text.append("Files")
    text.append("-----")
    width = max(len(os.path.relpath(path, out)) for path in listed)
    for path in listed:
        size, digest = sums[path]
        relative = os.path.relpath(path, out)
        text.append(f"{relative:<{width}}  {size:>11}  {digest}  {describe(relative)}")
    with open(os.path.join(out, "MANIFEST.txt"), "w") as target:
        target.write("\n".join(text) + "\n")
    say(f"wrote {os.path.join(out, 'MANIFEST.txt')}")
    print("\n".join(text[:4]))


if __name__ == "__main__":
    main()
