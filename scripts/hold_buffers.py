#!/usr/bin/env python3
# Hold buffers by the pin they end at

import argparse
import collections
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLASSES = ("scan input", "register data", "memory input", "partition pin", "other", "several classes")


def read_def(path):
    """Read each component's master and each net's pins from a DEF."""
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    masters[match.group(1)] = match.group(2)
            else:
                head = text.split("+", 1)[0].split()
                if len(head) < 2 or head[0] != "-":
                    raise SystemExit(f"hold: FAIL  unparsed net in {path}: {text[:80]}")
                nets[head[1]] = PIN.findall(text.split("+", 1)[0])
    if not masters or not nets:
        raise SystemExit(f"hold: FAIL  no components or nets in {path}")
    return masters, nets


def end_class(master, pin, partition):
    if master.startswith("SDF") and pin == "SI":
        return "scan input"
    if REGISTER.match(master) and pin == "D":
        return "register data"
    if master.startswith("fake"):
        return "memory input"
    if master == partition:
        return "partition pin"
    return "other"


def classify(masters, nets, partition):
    """Follow each hold buffer through buffers to the pins it ends at."""
    outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin == "Y":
                outputs[inst] = net
    holds = [inst for inst in outputs if inst.startswith("hold")]
    counts = collections.Counter()
    for inst in holds:
        ends = set()
        pending = [outputs[inst]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in nets.get(net, []):
                if load == inst:
                    continue
                master = masters.get(load, "")
                if load == "PIN":
                    ends.add("other")
                elif pin == "A" and REPEATER.match(master) and load in outputs:
                    pending.append(outputs[load])
                else:
                    ends.add(end_class(master, pin, partition))
        if not ends:
            raise SystemExit(f"hold: FAIL  {inst} drives nothing")
        counts[ends.pop() if len(ends) == 1 else "several classes"] += 1
    return len(holds), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", default="dstt_port")
    args = parser.parse_args()
    print(f"hold: reading {args.def_file}")
    masters, nets = read_def(args.def_file)
    total, counts = classify(masters, nets, args.partition)
    cells = sum(1 for master in masters.values()
                if not re.match(r"^(FILLER|DECAP|TAPCELL|fake|dstt_port$)", master))
    print(f"hold: {total} hold buffers in {cells} cells")
    for name in CLASSES:
        print(f"hold: {name:16s} {counts.get(name, 0)}")


if __name__ == "__main__":
    main()
