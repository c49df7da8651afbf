#!/usr/bin/env python3
# Scan chains of a stitched netlist, and their shift testbench

import argparse
import re
import sys
from collections import defaultdict

from design_files import ParseError, read_lef_macros, read_verilog

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
WINDOW = 256
CAPTURE = 8
PERIOD_NS = 10.0


class ChainFault(Exception):
    pass


class Tracer:
    """Follow scan_in[c] through scan data pins to scan_out[c] in a module."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.module = modules[top]
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance in self.module.instances:
            for pin, bits in instance.connections.items():
                direction = self.direction(instance.master, pin)
                for index, net in enumerate(bits):
                    if direction == "output":
                        self.drivers[net] = (instance, pin, index)
                    else:
                        self.loads[net].append((instance, pin, index))
        for left, right in self.module.assigns:
            self.loads[right].append((None, left, 0))
        self.partition_chains = {}

    def direction(self, master, pin):
        if master in self.cells:
            pins = self.cells[master]["pins"]
            if pin in pins:
                return pins[pin]
            for name, direction in pins.items():
                if name.startswith(pin + "["):
                    return direction
            raise ParseError(f"{master} has no pin {pin}")
        if master in self.modules:
            return self.modules[master].directions.get(pin, "input")
        raise ParseError(f"no LEF or netlist for {master}")

    def successors(self, net):
        """Find the chain elements that a net feeds through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^scan_out\[\d+\]$", net) and self.module.directions.get("scan_out") == "output":
                found.append(("port", net, inversions))
            for instance, pin, index in self.loads.get(net, []):
                if instance is None:
                    pending.append((pin, inversions))
                elif SCAN_FLOP.match(instance.master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif instance.master in self.modules and re.match(r"^scan_in(\[\d+\])?$", pin):
                    found.append(("partition", (instance, pin, index), inversions))
                elif BUFFER.match(instance.master) and pin == "A":
                    pending.extend((output, inversions) for output in instance.connections.get("Y", []))
                elif INVERTER.match(instance.master) and pin == "A":
                    pending.extend((output, inversions + 1) for output in instance.connections.get("Y", []))
        return found

    def partition_chain(self, master, bit):
        if master not in self.partition_chains:
            inner = Tracer(self.modules, self.cells, master)
            self.partition_chains[master] = inner.chains()
        chains = self.partition_chains[master]
        if bit not in chains:
            raise ChainFault(f"{master} has no scan chain {bit}")
        return chains[bit]

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        flops = set()
        parts = []
        while True:
            found = self.successors(net)
            if not found:
                raise ChainFault(f"chain {chain} stops at net {net} after {length} flops")
            if len(found) > 1:
                names = ", ".join(describe(element) for element in found[:3])
                raise ChainFault(f"chain {chain} forks at net {net}: {names}")
            kind, element, steps = found[0]
            inversions += steps
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    raise ChainFault(f"chain {chain} ends on {element}")
                return {"length": length, "inversions": inversions, "parts": parts}
            if kind == "flop":
                if element.name in flops:
                    raise ChainFault(f"chain {chain} loops at {element.name}")
                flops.add(element.name)
                length += 1
                inversions += 1
                net = single(element, "QN")
                continue

            # Pass through a partition's own chain of the same scan input
            instance, pin, index = element
            if pin == "scan_in":
                width = len(instance.connections["scan_in"])
                bit = width - 1 - index
                outputs = instance.connections.get("scan_out", [])
                if len(outputs) != width:
                    raise ChainFault(f"{instance.name} has {len(outputs)} scan outputs connected")
                output = outputs[width - 1 - bit]
            else:
                bit = int(pin[len("scan_in["):-1])
                output = single(instance, f"scan_out[{bit}]")
            inner = self.partition_chain(instance.master, bit)
            length += inner["length"]
            inversions += inner["inversions"]
            parts.append((instance.name, bit, inner["length"]))
            net = output

    def chains(self):
        width = len(self.module.bits("scan_in"))
        return {chain: self.trace(chain) for chain in range(width)}


def single(instance, pin):
    bits = instance.connections.get(pin, [])
    if len(bits) != 1:
        raise ChainFault(f"{instance.name} has no net on {pin}")
    return bits[0]


def describe(element):
    kind, item, _ = element
    if kind == "flop":
        return f"SI of {item.name}"
    if kind == "partition":
        return f"{item[1]} of {item[0].name}"
    return item


def testbench(module, chains, name):
    """Write a shift and capture testbench for one level from its ports and chain table."""
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + WINDOW
    lines = [
        "// Scan shift and capture test of " + module.name,
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {name};",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int WINDOW = {WINDOW};",
        f"  localparam int CAPTURE = {CAPTURE};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[c]['length']) for c in range(len(chains)))}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(chains[c]['inversions'] % 2) for c in range(len(chains)))}}};",
        "",
        "  logic apart = 1'b0;",
    ]
    clocks = [port for port in module.ports if port in ("clk", "pclk")]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    connections = []
    twin_connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.bits(port))
        declared = f"[{width - 1}:0] " if port in module.ranges else ""
        connections.append(f"    .{port}({port})")
        if direction == "output" or port == "scan_in":
            twin_connections.append(f"    .{port}(twin_{port})")
        else:
            twin_connections.append(f"    .{port}({port})")
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
            lines.append(f"  wire {declared}twin_{port};")
        elif port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
        elif port == "scan_in":
            lines.append(f"  logic {declared}{port} = '0;")
            lines.append(f"  wire {declared}twin_{port} = apart ? ~{port} : {port};")
        elif port in held:
            lines.append(f"  logic {port} = {held[port]};")
        else:
            lines.append(f"  logic {declared}{port} = '{'1' if port.endswith('tready') else '0'};")
    lines += [
        "",
        "  // Shift clocks at 10 ns, in phase",
        "  always #(" + f"{PERIOD_NS / 2:.1f}" + f") {clocks[0]} = ~{clocks[0]};",
    ]
    for clock in clocks[1:]:
        lines.append(f"  always @({clocks[0]}) {clock} = {clocks[0]};")
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Twin with the complemented scan inputs while apart",
        f"  {module.name} twin (",
        ",\n".join(twin_connections),
        "  );",
        "",
        "  bit pattern [CHAINS][CYCLES + 1];",
        "  int mismatches [CHAINS];",
        "  int checked [CHAINS];",
        "  int differences [CHAINS];",
        "  int compared [CHAINS];",
        "  int known [CHAINS];",
        "  bit failed;",
        "",
        "  // Compare the scan outputs of both copies",
        "  task automatic compare(string phase, int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      compared[chain]++;",
        "      if (scan_out[chain] !== twin_scan_out[chain]) begin",
        "        differences[chain]++;",
        "        if (differences[chain] <= 3) begin",
        "          $display(\"scan: chain %0d, %s cycle %0d: dut gives %b, twin %b\", chain, phase, cycle,",
        "                   scan_out[chain], twin_scan_out[chain]);",
        "        end",
        "      end",
        "      if (phase == \"unload\" && cycle < LENGTH[chain] && !$isunknown(scan_out[chain])) begin",
        "        known[chain]++;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    // Draw one pattern a chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "        pattern[chain][cycle] = $urandom_range(1);",
        "      end",
        "    end",
        "    $display(\"scan: shifting %0d cycles through %0d chains\", CYCLES, CHAINS);",
        "",
        "    // Check each output bit, then give the next input bit",
        "    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (edge_count > LENGTH[chain] && edge_count <= LENGTH[chain] + WINDOW) begin",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== (pattern[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain])) begin",
        "            mismatches[chain]++;",
        "            if (mismatches[chain] <= 3) begin",
        "              $display(\"scan: chain %0d after %0d edges gives %b, expected %b\", chain, edge_count,",
        "                       scan_out[chain], pattern[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain]);",
        "            end",
        "          end",
        "        end",
        "        scan_in[chain] = pattern[chain][edge_count];",
        "      end",
        "    end",
        "",
        "    // Give each chain's verdict",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan: chain %0d, %0d flops, %s: %0d of %0d bits wrong\", chain, LENGTH[chain],",
        "               INVERTS[chain] ? \"inverting\" : \"not inverting\", mismatches[chain], checked[chain]);",
        "      if (mismatches[chain] > 0 || checked[chain] != WINDOW) begin",
        "        $error(\"scan: FAIL  chain %0d\", chain);",
        "        failed = 1'b1;",
        "      end",
        "    end",
        "",
        "    // Capture with scan_en at 0 while the scan inputs of both copies differ",
        "    $display(\"scan: capturing %0d cycles with scan_en at 0, the twin's scan inputs complemented\", CAPTURE);",
        "    for (int cycle = 0; cycle < CAPTURE; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      compare(\"capture\", cycle);",
        "      scan_en = 1'b0;",
        "      apart = 1'b1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = $urandom_range(1);",
        "      end",
        "    end",
        "",
        "    // Unload both copies with equal scan inputs",
        "    $display(\"scan: unloading %0d cycles\", LONGEST);",
        "    for (int cycle = 0; cycle <= LONGEST; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      compare(\"unload\", cycle);",
        "      scan_en = 1'b1;",
        "      apart = 1'b0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = $urandom_range(1);",
        "      end",
        "    end",
        "",
        "    // Give each chain's capture verdict",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan: chain %0d, capture and unload: %0d of %0d bits differ, %0d of %0d captured bits known\",",
        "               chain, differences[chain], compared[chain], known[chain], LENGTH[chain]);",
        "      if (differences[chain] > 0 || compared[chain] != CAPTURE + LONGEST + 1) begin",
        "        $error(\"scan: FAIL  chain %0d differs between the copies after a capture with scan_en at 0\", chain);",
        "        failed = 1'b1;",
        "      end",
        "    end",
        "    if (!failed) begin",
        "      $display(\"scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    arguments = parser.parse_args()

    print(f"scan: chains of {arguments.top} in {' '.join(arguments.netlist)}")
    try:
        modules = read_verilog(arguments.netlist)
        cells = read_lef_macros(arguments.lef)
        if arguments.top not in modules:
            raise ParseError(f"no module {arguments.top}")
        chains = Tracer(modules, cells, arguments.top).chains()
    except (OSError, ParseError, ChainFault) as error:
        print(f"scan: FAIL  {error}")
        return 1

    # Each scan flop has only QN, so every flop inverts, and so does every inverter between
    print("scan: a chain inverts when its flops and inverters add to an odd count")
    for chain, table in chains.items():
        polarity = "inverting" if table["inversions"] % 2 else "not inverting"
        through = "".join(f", {length} in {name}" for name, _, length in table["parts"])
        print(f"scan: chain {chain}: {table['length']} flops{through}, {table['inversions']} inversions, {polarity}")
    with open(arguments.testbench, "w") as output:
        output.write(testbench(modules[arguments.top], chains, "dstt_scan_shift_tb"))
    print(f"scan: wrote {arguments.testbench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
