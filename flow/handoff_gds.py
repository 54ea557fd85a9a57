#!/usr/bin/env python3
"""GDS of a level for the hand-off, written again without time stamps.

The stream writer stamps every library and structure with the time of writing, so two
builds of one layout differ in those bytes alone. With the stamps left out, a rebuild
gives the same file. With --empty, the named cells keep their names and lose their
contents, and what only they used is dropped: the top alone, with each partition as an
empty cell to be filled from that partition's own GDS.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--empty", nargs="*", default=[])
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.source}: {len(tops)} top cells, expected one")
    top = tops[0]

    for name in args.empty:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"{args.source}: no cell {name}")
        cell.clear()
    if args.empty:
        kept = set(top.called_cells()) | {top.cell_index()}
        unused = [index for index in range(layout.cells()) if layout.is_valid_cell_index(index)
                  and index not in kept]
        layout.delete_cells(unused)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.target, options)


if __name__ == "__main__":
    main()
