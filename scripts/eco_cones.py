#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import hashlib
import re
import sys

from design_files import ParseError, open_text, read_lef_macros, read_verilog

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^BUF")
CLOCK_PINS = {"CLK"}
SAMPLES = 16384
MASK = (1 << SAMPLES) - 1


def leaf_value(leaf):
    """Random but repeatable state of a leaf, drawn from its name."""
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    seed = hashlib.sha256("/".join(leaf).encode()).digest()
    blocks = b"".join(hashlib.sha256(seed + index.to_bytes(4, "big")).digest()
                      for index in range(SAMPLES // 256))
    return int.from_bytes(blocks, "big") & MASK


def read_functions(paths):
    """Compile the output functions of the combinational cells in some Liberty files."""
    functions = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)", text, re.M | re.S):
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", cell.group(2), re.S):
                expression = pin.group(2).strip()
                if expression in {"0", "1"}:
                    functions[(cell.group(1), pin.group(1))] = (lambda value: lambda v: value)(
                        MASK if expression == "1" else 0)
                    continue
                if re.search(r"\bI?QN?\b|\bIQ", expression):
                    continue
                python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                python = python.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell.group(1), pin.group(1))] = eval(f"lambda v: {python}")
    return functions


class Netlist:
    def __init__(self, path, top, macros):
        modules = read_verilog([path])
        if top not in modules:
            raise ParseError(f"{path}: no module {top}")
        self.module = modules[top]
        self.macros = macros
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        alias = dict(self.module.assigns)
        for name, direction in self.module.directions.items():
            if direction == "input":
                for bit in self.module.bits(name):
                    self.drivers[bit] = ("port", bit, None)
        for instance in self.module.instances:
            if instance.master not in macros:
                raise ParseError(f"{path}: cell {instance.master} of {instance.name} is in no LEF")
            self.cells[instance.name] = instance
            pins = macros[instance.master]["pins"]
            connections = {}
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    connections[pin] = bits
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = [bit]
            instance.connections = connections
            for pin, bits in connections.items():
                if pin not in pins:
                    raise ParseError(f"{path}: {instance.master} has no pin {pin}")
                net = alias.get(bits[0], bits[0])
                instance.connections[pin] = [net]
                if pins.get(pin) == "output":
                    self.drivers[net] = ("cell", instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        self.values = {}

    def kind(self, name):
        master = self.cells[name].master
        if BOUNDARY.match(master) or self.macros[master]["class"] == "BLOCK":
            return "boundary"
        if TIE.match(master):
            return "tie"
        return "logic"

    def endpoints(self):
        """Every data input of a register, gate or macro, and every output port bit."""
        points = {}
        for name, instance in self.cells.items():
            if self.kind(name) != "boundary":
                continue
            pins = self.macros[instance.master]["pins"]
            for pin, bits in instance.connections.items():
                if pins.get(pin) == "input" and pin not in CLOCK_PINS:
                    points[(name, pin)] = bits[0]
        for name, direction in self.module.directions.items():
            if direction == "output":
                for bit in self.module.bits(name):
                    points[("port", bit)] = bit
        return points

    def leaf(self, net):
        """Leaf reference of a net that a cone does not copy, or None for logic."""
        if net.startswith("const:"):
            return ("const", net[6:])
        driver = self.drivers.get(net)
        if driver is None:
            raise ParseError(f"net {net} has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        if self.kind(driver[1]) == "boundary":
            return ("pin", driver[1], driver[2])
        return None

    def value(self, net, functions):
        """Simulated value of a net over SAMPLES random leaf states, which name the leaves."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = leaf_value(leaf)
                stack.pop()
                continue
            _, name, out_pin = self.drivers[top]
            instance = self.cells[name]
            inputs = {pin: bits[0] for pin, bits in instance.connections.items()
                      if self.macros[instance.master]["pins"].get(pin) != "output"}
            waiting = [bits for bits in inputs.values() if bits not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = functions.get((instance.master, out_pin))
            if function is None:
                raise ParseError(f"no function for {instance.master}/{out_pin}")
            self.values[top] = function({pin: self.values[bits] for pin, bits in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def through(self, net):
        """The net ahead of any buffers that drive a net: the layout buffers on its own."""
        while self.leaf(net) is None:
            instance = self.cells[self.drivers[net][1]]
            if not BUFFER.match(instance.master):
                return net
            net = instance.connections["A"][0]
        return net

    def cone(self, net, cells):
        """Add the logic cells behind a net to a set, buffers left out."""
        stack = [self.through(net)]
        while stack:
            top = self.through(stack.pop())
            if self.leaf(top) is not None:
                continue
            name = self.drivers[top][1]
            if name in cells:
                continue
            cells.add(name)
            instance = self.cells[name]
            for pin, bits in instance.connections.items():
                if self.macros[instance.master]["pins"].get(pin) != "output":
                    stack.append(bits[0])


def tcl_word(text):
    if re.search(r"[{}\s\\]", text):
        raise ParseError(f"name '{text}' cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the cones of changed registers as a patch for the layout")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    macros = read_lef_macros(args.lef)
    functions = read_functions(args.lib)
    print(f"eco: reading {args.old} and {args.new}")
    old = Netlist(args.old, args.top, macros)
    new = Netlist(args.new, args.top, macros)

    # Compare the cones behind every end by simulation from the same random leaf states
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        raise ParseError(f"ends gone from the new netlist: {removed[:5]}")
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points or old.value(old_points[point], functions) != new.value(net, functions):
            changed.append(point)
    new_registers = sorted({point[0] for point in changed if point[0] != "port" and point[0] not in old.cells})
    if any(point[0] == "port" for point in changed):
        raise ParseError(f"output ports changed: {[point[1] for point in changed if point[0] == 'port']}")
    print(f"eco: {len(new_points)} ends, {len(changed)} changed, {len(new_registers)} new registers")

    # Collect the logic of the changed cones
    cells = set()
    for point in changed:
        new.cone(new_points[point], cells)
    print(f"eco: {len(cells)} logic cells in the changed cones")

    def reference(net):
        net = new.through(net)
        leaf = new.leaf(net)
        if leaf is None:
            return "new " + tcl_word(args.prefix + net)
        if leaf[0] == "pin":
            return f"pin {tcl_word(leaf[1])} {leaf[2]}"
        if leaf[0] == "port":
            return f"port {tcl_word(leaf[1])}"
        if leaf[1] not in {"0", "1"}:
            raise ParseError(f"constant {leaf[1]} in a changed cone")
        return f"const {leaf[1]}"

    # Write the patch
    lines = ["# Functional ECO patch, written by scripts/eco_cones.py",
             f"# old netlist {args.old}", f"# new netlist {args.new}", ""]
    lines.append("set eco_registers {")
    for name in new_registers:
        lines.append(f"  {{{tcl_word(name)} {new.cells[name].master}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cells):
        instance = new.cells[name]
        pins = []
        for pin, bits in sorted(instance.connections.items()):
            if macros[instance.master]["pins"].get(pin) == "output":
                pins.append(f"{pin} {{new {tcl_word(args.prefix + bits[0])}}}")
            else:
                pins.append(f"{pin} {{{reference(bits[0])}}}")
        lines.append(f"  {{{tcl_word(args.prefix + name)} {instance.master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_ends {")
    for point in changed:
        lines.append(f"  {{{tcl_word(point[0])} {point[1]} {{{reference(new_points[point])}}}}}")
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    for point in changed:
        size = set()
        new.cone(new_points[point], size)
        state = "new" if point[0] in new_registers else "changed"
        print(f"eco: {state} end {point[0]}/{point[1]}, {len(size)} cells")
    print(f"eco: patch written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        print(f"eco: error: {error}", file=sys.stderr)
        sys.exit(1)
