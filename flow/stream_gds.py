#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Cut layers in the kit's GDS numbering
CUT_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="macros that have no layout in the kit")
    parser.add_argument("--max-layer", required=True, help="highest signal routing layer")
    return parser.parse_args()


# DEF CONTENTS
def read_def(path):
    """The vias that the DEF defines itself, the vias that its wires use, and the layers of its signal wires."""
    defined, used, signal_layers = set(), set(), set()
    section = None
    statement = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)")
    via = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][\w\[\]$]*)")
    keywords = ("RECT", "VIRTUAL", "MASK", "DO", "STEP", "NEW", "SHAPE", "STYLE")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                defined.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                used.update(name for name in via.findall(line) if name not in keywords)
                if section == "NETS":
                    signal_layers.update(statement.findall(line))
    return defined, used, signal_layers


def main():
    args = parse_arguments()
    errors = []
    def_file = Path(args.def_file).resolve()

    defined, used, signal_layers = read_def(def_file)
    layer_order = [f"M{number}" for number in range(1, 10)] + ["Pad"]
    limit = layer_order.index(args.max_layer)
    high = sorted(layer for layer in signal_layers if layer in layer_order and layer_order.index(layer) > limit)
    if high:
        errors.append(f"signal wires on {' '.join(high)}, above {args.max_layer}")
    print(f"DEF: {len(defined)} vias defined, {len(used)} via names used, signal layers {' '.join(sorted(signal_layers)) or 'none'}")

    # TECHNOLOGY
    # The platform's .lyt names its LEF files relative to the DEF's folder.
    # Absolute paths are given here instead, and no LEF is picked up from the
    # DEF's folder, so the result does not depend on where the DEF lies.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    missing = [lef for lef in lef_files if not Path(lef).is_file()]
    if missing:
        errors.append(f"LEF files not found: {' '.join(missing)}")
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    # DEF
    layout = db.Layout()
    layout.read(str(def_file), options)
    if not layout.has_cell(args.top):
        print(f"stream: the DEF has no cell {args.top}")
        return 1
    top_index = layout.cell(args.top).cell_index()

    # Every via that a wire uses must have come in with its shapes, or the
    # GDS loses it silently.
    via_cells = {cell.name: cell for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    lost = sorted(name for name in used if f"VIA_{name}" not in via_cells or via_cells[f"VIA_{name}"].is_empty())
    if lost:
        errors.append(f"{len(lost)} vias have no shapes: {' '.join(lost[:10])}")

    # Cells from the LEF abstracts are emptied and filled from the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        if not Path(gds).is_file():
            errors.append(f"GDS file not found: {gds}")
            continue
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # CHECKS
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    abstract = [name for name in empty if name in args.abstract]
    missing_layout = [name for name in empty if name not in args.abstract]
    for name in abstract:
        print(f"stream: {name} has no layout in the kit and stays an empty abstract")
    if missing_layout:
        errors.append(f"{len(missing_layout)} cells have no GDS: {' '.join(missing_layout[:10])}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        errors.append(f"orphan cells: {' '.join(orphans[:10])}")
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        errors.append(f"top cells are {' '.join(tops)}, expected {args.top}")

    # Cuts of the top's own wiring, outside the standard cells and macros
    cells = [cell.cell_index() for cell in merged.each_cell() if cell.name != args.top and not cell.name.startswith("VIA_")]
    cuts = {}
    for name, number in CUT_LAYERS.items():
        index = merged.find_layer(number, 0)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(cells)
        count = sum(1 for _ in shapes.each())
        if count:
            cuts[name] = count
    print("cut shapes by layer: " + " ".join(f"{layer} {count}" for layer, count in cuts.items()))
    if not cuts:
        errors.append("the GDS has no vias outside the cells")

    merged.write(args.out)
    print(f"stream: wrote {args.out}, top cell {args.top}, {sum(1 for _ in merged.each_cell())} cells")

    for error in errors:
        print(f"stream: ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
