#!/usr/bin/env python3
# ==============================================================================
# make_cases.py : TopMetal2 line pairs for the spacing check
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Each case is a list of TopMetal2 boxes (x0, y0, x1, y1 in um) and the
# outcome that the check must give. Lines run upright from y = 0.
#   name                    boxes                                            outcome
CASES = {
    "wide_3um_60um":        ([(0, 0, 10, 60), (13, 0, 23, 60)],             "FAIL"),
    "wide_narrow_3um_60um": ([(0, 0, 10, 60), (13, 0, 15, 60)],             "FAIL"),
    "wide_5p01um_60um":     ([(0, 0, 5.01, 60), (8.01, 0, 13.02, 60)],      "FAIL"),
    "wide_6um_60um":        ([(0, 0, 10, 60), (16, 0, 26, 60)],             "PASS"),
    "wide_3um_40um":        ([(0, 0, 10, 60), (13, 20, 23, 80)],            "PASS"),
    "wide_3um_50um":        ([(0, 0, 10, 60), (13, 10, 23, 70)],            "PASS"),
    "wide_5um_60um":        ([(0, 0, 5, 60), (8, 0, 13, 60)],               "PASS"),
    "notch_3um_60um":       ([(0, 0, 10, 70), (13, 0, 23, 70), (0, 0, 23, 10)], "FAIL"),
    "narrow_3um_60um":      ([(0, 0, 4, 60), (7, 0, 11, 60)],               "PASS"),
    "top_grid_55um":        ([(30, 0, 40, 1000), (95, 0, 105, 1000),
                              (160, 0, 170, 1000), (225, 0, 235, 1000)],    "PASS"),
    "no_topmetal2":         ([],                                             "PASS"),
}

TOP = "tm2_case"


def kit_layer(lyp, name):
    text = open(lyp).read()
    found = re.search(r"<name>%s</name>\s*<source>(\d+)/(\d+)" % re.escape(name), text)
    if not found:
        sys.exit("make_cases: %s not in %s" % (name, lyp))
    return int(found.group(1)), int(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", action="store_true",
                        help="print the outcome the check must give and write nothing")
    args = parser.parse_args()

    boxes, outcome = CASES[args.case]
    if args.expected:
        print(outcome)
        return

    lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(TOP)
    topmetal2 = layout.layer(*kit_layer(lyp, "TopMetal2.drawing"))
    topmetal1 = layout.layer(*kit_layer(lyp, "TopMetal1.drawing"))

    for box in boxes:
        cell.shapes(topmetal2).insert(db.DBox(*box))

    # A TopMetal1 strap under every case, so that an empty TopMetal2 layer is
    # told apart from a file that was not read.
    cell.shapes(topmetal1).insert(db.DBox(0, 0, 5, 100))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print("make_cases: %s (%d TopMetal2 boxes) written to %s" % (args.case, len(boxes), args.out))


if __name__ == "__main__":
    main()
