#!/usr/bin/env python3

import json
import sys


def load_json(path):
    with open(path) as stream:
        text = stream.read()
    return json.loads(text[text.index("{"):])


def main(stat_path, instances_path, top):
    stat = load_json(stat_path)["modules"]
    netlist = load_json(instances_path)["modules"]
    modules = {name.lstrip("\\"): figures for name, figures in stat.items()}

    # Child instances of every module, by the cells of design module types
    children = {}
    for name, body in netlist.items():
        children[name] = sorted(
            (cell_name, cell["type"])
            for cell_name, cell in body.get("cells", {}).items()
            if cell["type"] in modules
        )

    # Own cells and flops, without the child instances
    own = {}
    for name, figures in modules.items():
        by_type = figures.get("num_cells_by_type", {})
        cells = sum(count for kind, count in by_type.items() if kind.lstrip("\\") not in modules)
        flops = sum(
            count for kind, count in by_type.items()
            if kind.startswith(("DFF", "SDF"))
        )
        own[name] = (cells, flops)

    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        cells, flops = own[name]
        for _, kind in children.get(name, []):
            child_cells, child_flops = total(kind)
            cells += child_cells
            flops += child_flops
        totals[name] = (cells, flops)
        return totals[name]

    rows = []

    # Slang gives every instance its own module, named MODULE$PATH. Equal
    # siblings, such as the lanes, are shown once with their count.
    def walk(name, label, depth):
        cells, flops = total(name)
        rows.append(("  " * depth + label, name.split("$")[0], cells, flops))
        groups = {}
        for child, kind in children.get(name, []):
            key = (kind.split("$")[0], total(kind))
            groups.setdefault(key, []).append((child.lstrip("\\"), kind))
        for members in groups.values():
            child, kind = members[0]
            if len(members) > 1:
                child = f"{child} (1 of {len(members)})"
            walk(kind, child, depth + 1)

    walk(top, top, 0)

    print("Cells and flops of each instance and everything below it, after mapping and before flattening")
    print()
    print(f"{'instance':<44} {'module':<20} {'cells':>8} {'flops':>7}")
    for label, module, cells, flops in rows:
        print(f"{label:<44} {module:<20} {cells:>8} {flops:>7}")
    top_cells, top_flops = total(top)
    print()
    print(f"total cells {top_cells}, flops {top_flops}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: report_units.py STAT_JSON INSTANCES_JSON TOP")
    main(*sys.argv[1:])
