#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--counts", required=True, help="the view counts written with the LEF abstract")
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout in the kit")
    return parser.parse_args()


def main():
    args = parse_arguments()
    counts = {}
    with open(args.counts) as stream:
        for line in stream:
            name, value = line.split()
            counts[name] = float(value)

    errors = []
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"readback: {args.gds} does not read: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"readback: top cells are {' '.join(tops) or 'none'}, expected {args.top}")
        return 1
    top = layout.cell(args.top)

    # The outline must lie within the die, and the pins reach its edges.
    box = top.dbbox()
    width, height = counts["die_width_um"], counts["die_height_um"]
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        errors.append(f"shapes reach {box}, outside the die of {width} x {height} um")
    if box.width() < width - 0.5 or box.height() < height - 0.5:
        errors.append(f"shapes span only {box.width():.3f} x {box.height():.3f} um of the {width} x {height} um die")

    # Every empty cell must be a known abstract, which chip integration merges.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unknown = [name for name in empty if name not in args.abstract]
    if unknown:
        errors.append(f"{len(unknown)} cells have no layout: {' '.join(unknown[:10])}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in empty:
            placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)

    for error in errors:
        print(f"readback: {args.gds}: {error}")
    if errors:
        return 1
    merge = ", ".join(f"{name} {placed.get(name, 0)}" for name in empty) or "none"
    print(f"readback: {args.gds.split('/')[-1]} reads: top {args.top}, {sum(1 for _ in layout.each_cell())} cells, "
          f"shapes {box.width():.3f} x {box.height():.3f} um, empty abstracts to merge: {merge}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
