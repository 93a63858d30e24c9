#!/usr/bin/env python3
"""Read the hand-off GDS back and hold it to the routed DEF."""

import argparse
import re
import sys

import klayout.db as db


def die_area(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"FAIL no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="kanab_fec")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macros", type=int, required=True, help="expected macro instances")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    results = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    results.append((tops == [args.top], f"one top cell {args.top}: {tops}"))
    top = layout.cell(args.top)
    outline = die_area(args.def_path)
    if top is not None:
        box = top.dbbox()
        drawn = [box.left, box.bottom, box.right, box.top]
        same = all(abs(a - b) < 0.0005 for a, b in zip(drawn, outline))
        results.append((same, f"extent {drawn} against the DEF outline {outline} um"))

        # Macros merged from their own GDS
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.macro)
        results.append((placed == args.macros, f"{placed} instances of {args.macro}, {args.macros} expected"))
    macro = layout.cell(args.macro)
    results.append((macro is not None and not macro.is_empty() and macro.dbbox().area() > 0,
                    f"{args.macro} holds its layout"))

    # Every cell holds shapes or other cells
    hollow = [cell.name for cell in layout.each_cell()
              if cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes())]
    results.append((not hollow, f"{len(hollow)} cells without shapes {hollow[:5]}"))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} gds: {text}")
    sys.exit(0 if all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    main()
