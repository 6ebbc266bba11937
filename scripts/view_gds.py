#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def summary(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"view_gds: {len(tops)} top cells, expected one")
    top = tops[0]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            shapes[(info.layer, info.datatype)] = count
    cells = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index())
    return top.name, top.bbox(), cells, shapes


def main():
    parser = argparse.ArgumentParser(description="the hand-off GDS: the final layout with the grade's cell name")
    parser.add_argument("--gds", required=True, help="the final layout")
    parser.add_argument("--cell", required=True, help="the cell name of the views")
    parser.add_argument("--out", help="write the view here")
    parser.add_argument("--check", help="a view to compare with the final layout")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    name, box, cells, shapes = summary(layout)
    if args.out:
        layout.top_cell().name = args.cell
        layout.write(args.out)
        args.check = args.out

    view = db.Layout()
    view.read(args.check)
    view_name, view_box, view_cells, view_shapes = summary(view)
    faults = []
    if view_name != args.cell:
        faults.append(f"top cell {view_name}, expected {args.cell}")
    if view_box != box:
        faults.append(f"outline {view_box}, the final layout's is {box}")
    if view_cells != cells:
        faults.append(f"{len(view_cells)} cells below the top, the final layout has {len(cells)}")
    for layer in sorted(set(shapes) | set(view_shapes)):
        if shapes.get(layer, 0) != view_shapes.get(layer, 0):
            faults.append(f"layer {layer[0]}/{layer[1]}: {view_shapes.get(layer, 0)} shapes, "
                          f"the final layout has {shapes.get(layer, 0)}")
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"view_gds: {args.check} differs from {args.gds}")
        return 1
    print(f"view_gds: {args.check} is {args.gds} with top cell {args.cell}: {len(cells)} cells, "
          f"{sum(shapes.values())} shapes on {len(shapes)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
