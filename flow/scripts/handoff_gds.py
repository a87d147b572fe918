#!/usr/bin/env python3
import argparse
import shutil
import sys

import klayout.db as db


def fail(message):
    print("handoff_gds: " + message, file=sys.stderr)
    sys.exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell()
                  if shape_count(layout, cell) == 0 and cell.child_instances() == 0)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("%s: %s" % (path, error))
    return layout


# A macro cell that the top's GDS only references takes its layout from the
# macro's own GDS. Both files draw the kit's cells alike, so a cell of the
# same name is taken from the macro's file as it stands.
def merge(layout, name, macro_path):
    macro_layout = read(macro_path)
    source = macro_layout.cell(name)
    if source is None:
        fail("%s has no cell %s" % (macro_path, name))
    if shape_count(macro_layout, source) == 0 and source.child_instances() == 0:
        fail("%s: cell %s is empty there too" % (macro_path, name))
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(macro_path, options)


def main():
    parser = argparse.ArgumentParser(description="Hand-off GDS of a block with its macros' layouts")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=GDS",
                        help="macro whose layout is merged when the block's GDS holds it empty")
    parser.add_argument("--abstract-only", action="append", default=[], metavar="CELL",
                        help="macro that the kit ships without layout; it may stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = read(args.gds)
    merged = []
    for item in args.macro:
        name, _, path = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            fail("%s has no cell %s" % (args.gds, name))
        if shape_count(layout, cell) > 0 or cell.child_instances() > 0:
            print("handoff_gds: %s already holds %s: %d shapes, %d instances"
                  % (args.gds, name, shape_count(layout, cell), cell.child_instances()))
            continue
        merge(layout, name, path)
        merged.append(name)
    if merged:
        layout.write(args.out)
        print("handoff_gds: %s with %s merged" % (args.out, " ".join(merged)))
    else:
        shutil.copyfile(args.gds, args.out)
        print("handoff_gds: %s copied" % args.out)

    # CHECK THE FILE WRITTEN
    written = read(args.out)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [args.top]:
        fail("%s: top cells %s, expected %s" % (args.out, " ".join(tops[:10]), args.top))
    empty = empty_cells(written)
    left = [name for name in empty if name not in args.abstract_only]
    if left:
        fail("%s: %d empty cells: %s" % (args.out, len(left), " ".join(left[:10])))
    for name in args.abstract_only:
        if name in empty:
            print("handoff_gds: %s stays empty, the kit has no layout of it" % name)
    print("handoff_gds: %s: %d cells, top %s, no other empty cell" % (args.out, written.cells(), args.top))

if __name__ == "__main__":
    main()
