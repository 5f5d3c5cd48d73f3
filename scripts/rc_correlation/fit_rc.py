#!/usr/bin/env python3
"""Capacitance per micrometre of each routing layer, fitted to an extraction.

Reads the routed wires of every signal net from a DEF and the total
capacitance of each net from a nominal SPEF of the same layout, and fits
C(net) = sum over layers of c(layer) * length(net, layer) by least squares of
the relative error over the nets with enough wire, so that long nets, whose
slew the estimate must get right, weigh as much as short ones. Pin
capacitance is not in a SPEF net's total, so the fit has no constant term,
and the vias' capacitance is left in the wires'. Prints the table of
c(layer) in pF/um with the fit's error, for the flow's set_layer_rc.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_def_wires(path):
    """Length per layer (um) of each net's regular wiring."""
    units = None
    nets = {}
    in_nets = False
    current = None
    layer = None
    last = None
    token_re = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|[^\s()]+")
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if re.match(r"^NETS \d+", line):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = {name: 0.0 for name in LAYERS}
                layer = None
                continue
            if current is None:
                continue
            for token in token_re.finditer(stripped):
                text = token.group(0)
                if text in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = "expect"
                    last = None
                    continue
                if layer == "expect":
                    layer = text
                    continue
                if token.group(1) is not None:
                    x, y = token.group(1), token.group(2)
                    if last is None:
                        point = (float(x), float(y))
                    else:
                        point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                        if layer in LAYERS:
                            nets[current][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                    continue
                if text == ";":
                    layer = None
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return nets


def read_spef_totals(path):
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and line[1].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, index, total = line.split()
                totals[names.get(index, index)] = float(total) * scale
    if scale is None or not totals:
        sys.exit(f"{path}: no C_UNIT or no D_NET")
    return totals


def read_rules_resistance(path):
    """Resistance per um of each metal at its drawn width, from the first entry
    of each layer's RESOVER table of the extraction rules (kohm/um there)."""
    values = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line)
        if match:
            fields = lines[index + 2].split()
            values[LAYERS[int(match.group(1)) - 1]] = float(fields[-1])
    if len(values) != len(LAYERS):
        sys.exit(f"{path}: RESOVER found for {sorted(values)} only")
    return values


def read_cut_resistance(path):
    """Resistance of one cut of each via layer (ohm), from the technology LEF."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    values = {}
    for match in re.finditer(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", text, re.S):
        name, body = match.groups()
        if re.search(r"TYPE\s+CUT", body) and name != "Cont":
            ohms = re.search(r"RESISTANCE\s+([0-9.eE+-]+)", body)
            if ohms is None:
                sys.exit(f"{path}: cut layer {name} has no RESISTANCE")
            values[name] = float(ohms.group(1))
    if not values:
        sys.exit(f"{path}: no cut layers")
    return values


def read_slews(path):
    slews = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            net, _, slew = line.rstrip("\n").split("\t")
            slews[net] = float(slew)
    return slews


def fit(rows, caps):
    """Relative least squares of C = sum c(layer) length(layer)."""
    matrix = numpy.array(rows)
    used = [i for i in range(matrix.shape[1]) if matrix[:, i].sum() > 1000.0]
    weights = 1.0 / numpy.array(caps)
    solution, *_ = numpy.linalg.lstsq(matrix[:, used] * weights[:, None], numpy.ones(len(caps)), rcond=None)
    error = (matrix[:, used] @ solution - numpy.array(caps)) / numpy.array(caps)
    values = {LAYERS[i]: v for i, v in zip(used, solution)}
    if min(values.values()) <= 0:
        sys.exit(f"the fit gave a capacitance of zero or less: {values}")
    return values, error, {LAYERS[i]: matrix[:, i].sum() for i in used}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="nominal extraction of the same layout")
    parser.add_argument("--slews", required=True, help="net_slews.tcl table of the extracted layout")
    parser.add_argument("--worst", type=int, default=50, help="nets of worst extracted slew for the maximum fit")
    parser.add_argument("--min-length", type=float, default=100.0, help="um of wire for a net to count")
    parser.add_argument("--rules", required=True, help="the extraction rules that sign-off reads")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--source", required=True, help="the run whose layout is fitted, for the header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wires = read_def_wires(args.def_path)
    totals = read_spef_totals(args.spef)
    slews = read_slews(args.slews)
    by_name = {net.replace("\\", ""): wire for net, wire in wires.items()}

    def row(name):
        wire = by_name.get(name)
        if wire is None or name not in totals or sum(wire[layer] for layer in LAYERS) < args.min_length:
            return None
        return [wire[layer] for layer in LAYERS]

    every = [(row(name), totals[name]) for name in by_name if row(name) is not None]
    worst = []
    for name in sorted(slews, key=lambda net: -slews[net]):
        if row(name) is not None:
            worst.append((row(name), totals[name]))
        if len(worst) == args.worst:
            break
    if len(every) < 200 or len(worst) < args.worst:
        sys.exit(f"too few nets to fit: {len(every)} in all, {len(worst)} of the worst")
    mean_c, mean_error, mean_length = fit(*zip(*every))
    worst_c, worst_error, worst_length = fit(*zip(*worst))
    resistance = read_rules_resistance(args.rules)
    cuts = read_cut_resistance(args.tech_lef)

    def rms(error):
        return numpy.sqrt((error ** 2).mean()) * 100

    lines = [
        "# " + "=" * 78,
        f"# Wire RC of the flow's estimate, generated by scripts/rc_correlation/fit_rc.py",
        f"# from {args.source}.",
        "# Do not edit: run 'make LEVEL=<level> rc-fit' and commit the result.",
        "# " + "=" * 78,
        "#",
        "# Resistance (kohm/um) is the extraction rules' RESOVER at the drawn width,",
        "# and via resistance (kohm a cut) the technology LEF's, as sign-off extracts.",
        "# Capacitance (pF/um) is fitted to the nominal extraction of the layout,",
        f"# over every net with {args.min_length:.0f} um of wire or more ({len(every)} nets, rms error",
        f"# {rms(mean_error):.1f}%) for the minimum, and over the {args.worst} nets of worst extracted slew",
        f"# (rms error {rms(worst_error):.1f}%) for the maximum, where long wires run between",
        "# neighbours. Layers with less than 1 mm of wire in a fit take the other fit's",
        "# value, or the next layer's.",
        "",
    ]
    def complete(values, other):
        result = {}
        for layer in LAYERS:
            if layer in values:
                result[layer] = values[layer]
            elif layer in other:
                result[layer] = other[layer]
        for layer in LAYERS:
            if layer not in result:
                known = [result[name] for name in LAYERS if name in result]
                result[layer] = min(known)
        return result
    maximum = complete(worst_c, mean_c)
    minimum = complete(mean_c, worst_c)
    lines.append("#                layer      resistance    capacitance (max)  capacitance (min)")
    lines.append("set wire_rc_layers {")
    for layer in LAYERS:
        lines.append(f"  {layer:10s} {resistance[layer]:.4e}  {maximum[layer]:.4e}  {minimum[layer]:.4e}")
    lines.append("}")
    lines.append("set wire_rc_vias {")
    for name, ohms in cuts.items():
        lines.append(f"  {name:10s} {ohms / 1000.0:.4e}")
    lines.append("}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    for label, values, length in (("max", worst_c, worst_length), ("min", mean_c, mean_length)):
        print(label, " ".join(f"{layer} {value:.4e} ({length[layer]:.0f} um)" for layer, value in values.items()))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
