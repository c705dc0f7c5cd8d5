#!/usr/bin/env python3
# Empty cells of the hand-off GDS: only the SRAM macros, whose kit views have no layout, may be empty
# Run: $PYTHON_EXE scripts/check_gds_cells.py --gds minyar_ce.gds --top minyar_ce --allowed NAME... --output list.txt

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError as error:
        print(f"FAIL GDS cell check could not run: {error}")
        return 1
    if not os.path.isfile(args.gds):
        print(f"FAIL GDS cell check could not run: {args.gds} is missing")
        return 1

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL GDS: top cells are {tops}, expected {args.top}")
        return 1

    used = set()
    for index in layout.cell(args.top).called_cells():
        used.add(layout.cell(index).name)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in args.allowed]
    unused = [name for name in empty if name not in used]

    print(f"GDS {os.path.basename(args.gds)}: {layout.cells()} cells, {len(empty)} empty: {' '.join(empty)}")
    failures = [f"cell {name} is empty and is no SRAM macro" for name in unexpected]
    failures += [f"empty cell {name} is not placed under {args.top}" for name in unused]
    for failure in failures:
        print(f"FAIL GDS: {failure}")
    if failures:
        return 1

    with open(args.output, "w") as handle:
        handle.write("".join(f"{name}\n" for name in empty))
    print("GDS cells: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
