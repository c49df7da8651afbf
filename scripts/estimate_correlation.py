#!/usr/bin/env python3
"""Wire estimate against extraction"""

import argparse
import re
import statistics
import sys


def fail(text):
    print(f"correlation: FAIL {text}")
    sys.exit(1)


# Read one timing file of flow/common/report_correlation.tcl
def read_timing(path):
    clocks, ends = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 5:
                clocks[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                continue
            if fields[0] == "end" and len(fields) == 5:
                ends[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                continue
        except (IndexError, ValueError):
            pass
        fail(f"{path} line {number} not understood: {line!r}")
    if not clocks or not ends:
        fail(f"{path} holds no clock pins or no ends")
    return clocks, ends


def clock_group(pin, ref, partition):
    if ref == partition:
        return "partition clock pins"
    if pin.startswith("u_distribute.u_band_"):
        return "band registers"
    return "other registers"


def end_class(pin, ref, partition):
    if ref == partition:
        return "partition pin"
    if ref.startswith("fake"):
        return "memory input"
    name = pin.rsplit("/", 1)[-1]
    if name == "SI":
        return "scan input SI"
    if name == "D":
        return "register data"
    return "other"


def mean(values):
    return statistics.mean(values) if values else float("nan")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--partition", required=True, help="cell name of the partition")
parser.add_argument("--tolerance", type=float, required=True,
                    help="largest difference of a group's mean clock arrival, as a share of extraction")
parser.add_argument("--hold-margin", type=float, required=True, help="hold margin of the repair in ps")
parser.add_argument("corners", nargs="+", help="CORNER=PREFIX, with PREFIX.estimate and PREFIX.extracted")
args = parser.parse_args()

failures = []
for item in args.corners:
    corner, _, prefix = item.partition("=")
    if not prefix:
        fail(f"corner '{item}' wants the form CORNER=PREFIX")
    est_clocks, est_ends = read_timing(prefix + ".estimate")
    ext_clocks, ext_ends = read_timing(prefix + ".extracted")
    if set(est_clocks) != set(ext_clocks):
        fail(f"{corner}: the two files hold different clock pins")

    # Compare the mean clock arrival of each group of sinks
    groups = {}
    for pin, (ref, arrival, _) in ext_clocks.items():
        groups.setdefault(clock_group(pin, ref, args.partition), []).append(pin)
    print(f"correlation: {corner} clock arrival, mean of each group (ps)")
    print(f"  {'group':28s} {'pins':>6s} {'estimate':>9s} {'extracted':>9s} {'difference':>10s}")
    for name in ("band registers", "partition clock pins", "other registers"):
        pins = groups.get(name, [])
        if not pins:
            fail(f"{corner}: no {name} found")
        estimate = mean([est_clocks[pin][1] for pin in pins])
        extracted = mean([ext_clocks[pin][1] for pin in pins])
        share = (estimate - extracted) / extracted
        print(f"  {name:28s} {len(pins):6d} {estimate:9.1f} {extracted:9.1f} {estimate - extracted:+10.1f}"
              f" ({100 * share:+.1f}%)")
        if abs(share) > args.tolerance:
            failures.append(f"{corner} {name}: estimate {estimate:.1f} ps against {extracted:.1f} ps extracted,"
                            f" {100 * share:+.1f}% (limit {100 * args.tolerance:.0f}%)")
    partition_pins = groups["partition clock pins"]
    band_pins = groups["band registers"]
    for label, clocks in (("estimate", est_clocks), ("extracted", ext_clocks)):
        lead = mean([clocks[pin][1] for pin in band_pins]) - min(clocks[pin][1] for pin in partition_pins)
        print(f"  band registers after the earliest partition clock pin, {label}: {lead:.1f} ps")

    # Count the ends under the hold margin by their class
    print(f"correlation: {corner} ends under the {args.hold_margin:g} ps hold margin")
    print(f"  {'class':16s} {'ends':>6s} {'estimate':>9s} {'extracted':>9s} {'estimate only':>13s}"
          f" {'mean difference':>15s}")
    classes = {}
    for pin, (ref, _, early) in ext_ends.items():
        if pin in est_ends and abs(early) < 1e6 and abs(est_ends[pin][2]) < 1e6:
            classes.setdefault(end_class(pin, ref, args.partition), []).append(pin)
    for name in ("scan input SI", "register data", "memory input", "partition pin", "other"):
        pins = classes.get(name, [])
        if not pins:
            continue
        under_est = sum(est_ends[pin][2] < args.hold_margin for pin in pins)
        under_ext = sum(ext_ends[pin][2] < args.hold_margin for pin in pins)
        only = sum(est_ends[pin][2] < args.hold_margin <= ext_ends[pin][2] for pin in pins)
        gap = mean([est_ends[pin][2] - ext_ends[pin][2] for pin in pins])
        print(f"  {name:16s} {len(pins):6d} {under_est:9d} {under_ext:9d} {only:13d} {gap:+15.1f}")

    # Show the tightest ends of each kind on both wire models
    print(f"correlation: {corner} tightest ends, slack estimate / extracted (ps)")
    for kind, column in (("setup", 1), ("hold", 2)):
        for name in ("band registers", "partition pin", "scan input SI"):
            if name == "band registers":
                pins = [pin for pin in ext_ends if pin.startswith("u_distribute.u_band_")
                        and end_class(pin, ext_ends[pin][0], args.partition) == "register data"]
            else:
                pins = classes.get(name, [])
            pins = [pin for pin in pins if pin in est_ends and abs(ext_ends[pin][column]) < 1e6]
            if not pins:
                continue
            pin = min(pins, key=lambda pin: ext_ends[pin][column])
            print(f"  {kind:5s} {name:16s} {est_ends[pin][column]:8.1f} / {ext_ends[pin][column]:8.1f}  {pin}")

for text in failures:
    print(f"correlation: FAIL {text}")
if failures:
    sys.exit(1)
print(f"correlation: PASS every group's mean clock arrival lies within {100 * args.tolerance:.0f}% of extraction")
