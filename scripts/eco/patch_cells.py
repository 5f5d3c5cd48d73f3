#!/usr/bin/env python3
# ============================================================================
# patch_cells.py : ECO patch netlist from Yosys JSON to Tcl
# ============================================================================
"""Write the cells of a mapped patch module as a Tcl list for the ECO stage.

Each net bit of the patch becomes a name: the port bit that it belongs to
(kept_count[3]), or n<bit> for an internal net. A constant bit or an output
bit that is also an input fails, since the ECO has no tie cell to give it.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="Yosys write_json output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]

    # Port bits
    names = {}
    directions = {}
    for port, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                sys.exit(f"patch_cells: port bit {port}[{index}] is the constant {bit}")
            name = port if len(bits) == 1 else f"{port}[{index}]"
            if bit in names:
                sys.exit(f"patch_cells: {name} and {names[bit]} are one net")
            names[bit] = name
            directions[name] = entry["direction"]

    # Cells
    cells = []
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"].startswith("$"):
            sys.exit(f"patch_cells: {cell_name} is not mapped ({cell['type']})")
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1 or isinstance(bits[0], str):
                sys.exit(f"patch_cells: {cell_name}/{pin} is not one net bit")
            bit = bits[0]
            pins.append((pin, names.get(bit, f"n{bit}")))
        cells.append((cell["type"], pins))

    used = {net for _, pins in cells for _, net in pins}
    for name, direction in directions.items():
        if name not in used:
            sys.exit(f"patch_cells: {direction} {name} drives or reads no cell")

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/eco/patch_cells.py from {args.json}\n")
        handle.write("set patch_ports {\n")
        for name in sorted(directions):
            handle.write(f"  {{{name}}} {directions[name]}\n")
        handle.write("}\n")
        handle.write("set patch_cells {\n")
        for master, pins in cells:
            pin_text = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            handle.write(f"  {{{master} {{{pin_text}}}}}\n")
        handle.write("}\n")
    print(f"patch_cells: {len(cells)} cells, {len(directions)} port bits")


if __name__ == "__main__":
    main()
