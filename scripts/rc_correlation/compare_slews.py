#!/usr/bin/env python3
"""Estimated against extracted slew, net by net.

Reads two tables written by net_slews.tcl, one from the global route's
estimate and one from extracted parasitics, and prints the nets with the worst
extracted slew beside their estimate, with the ratio and its spread.
"""
import argparse
import statistics
import sys


def read_table(path):
    nets = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line: {line!r}")
            nets[fields[0]] = (fields[1], float(fields[2]))
    if header is None or not nets:
        sys.exit(f"{path}: no parasitics header or no nets")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    estimate_header, estimate = read_table(args.estimate)
    extracted_header, extracted = read_table(args.extracted)
    worst = sorted(extracted, key=lambda net: -extracted[net][1])
    rows = []
    missing = []
    for net in worst:
        if len(rows) == args.count:
            break
        if net not in estimate:
            missing.append(net)
            continue
        rows.append((net, extracted[net][0], estimate[net][1], extracted[net][1]))
    if len(rows) < args.count:
        sys.exit(f"only {len(rows)} of the worst nets are in both tables")

    print(f"slew correlation {args.title}".rstrip())
    print(f"estimate:  {estimate_header[2:]}")
    print(f"extracted: {extracted_header[2:]}")
    print(f"{'net':48s} {'estimate':>9s} {'extracted':>9s} {'ratio':>6s}")
    ratios = []
    for net, pin, estimated, extracted_slew in rows:
        ratio = extracted_slew / estimated
        ratios.append(ratio)
        print(f"{net[:48]:48s} {estimated:9.3f} {extracted_slew:9.3f} {ratio:6.3f}")
    print(f"worst {args.count} nets by extracted slew: ratio mean {statistics.mean(ratios):.3f}, "
          f"median {statistics.median(ratios):.3f}, min {min(ratios):.3f}, max {max(ratios):.3f}")
    if missing:
        print(f"left out, not in the estimate's netlist: {len(missing)} ({', '.join(missing[:5])})")


if __name__ == "__main__":
    main()
