#!/usr/bin/env python3
import sys

import klayout.db as kdb


def check(path, expected):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return f"FAIL gds {path}: {str(error).splitlines()[0]}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [expected]:
        return f"FAIL gds {path}: top cells {', '.join(tops) or 'none'}, expected {expected} alone"
    cell = layout.cell(expected)
    layers = [index for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end()]
    if not layers:
        return f"FAIL gds {path}: {expected} has no shapes"
    box = cell.dbbox()
    return (f"PASS gds {path}: {expected} {box.width():.2f} x {box.height():.2f} um, "
            f"shapes on {len(layers)} layers, {layout.cells()} cells")


def main():
    failed = False
    for argument in sys.argv[1:]:
        path, expected = argument.rsplit("=", 1)
        line = check(path, expected)
        print(line, flush=True)
        failed |= line.startswith("FAIL")
    return 1 if failed or len(sys.argv) < 2 else 0


if __name__ == "__main__":
    sys.exit(main())
