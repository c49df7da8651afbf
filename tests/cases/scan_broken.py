#!/usr/bin/env python3
# Scan netlist with one broken chain

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["enable", "cut"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", type=int, default=1000)
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# Find the chosen scan flop in file order
flops = list(re.finditer(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) <= arguments.flop:
    sys.exit(f"scan_broken: only {len(flops)} scan flops")
flop = flops[arguments.flop]
body = flop.group(2)

# Tie its scan enable low, so it loads D in shift, or cut its scan data input
if arguments.mode == "enable":
    broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
else:
    broken = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
print(f"scan_broken: {arguments.mode} on {flop.group(1)}, flop {arguments.flop} of {len(flops)}")
with open(arguments.output, "w") as output:
    output.write(text[:flop.start(2)] + broken + text[flop.end(2):])
