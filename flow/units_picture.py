import collections
import os
import subprocess
import sys

import numpy
from openroad import Design, Tech

build = os.environ.get("BUILD_DIR", "build/krh")
reports = os.environ.get("REPORTS_DIR", f"{build}/reports")
database = sys.argv[1] if len(sys.argv) > 1 else f"{build}/5_place.odb"
picture = sys.argv[2] if len(sys.argv) > 2 else f"{reports}/units_place.png"

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# UNITS
# Parts are the instances one or two levels down, as the placed names give
# them. Each part is drawn in the colour of its unit.
parts = [
    ("correlator", "u_core.u_correlator."),
    ("network engine", "u_core.u_engine."),
    ("correlation requantizer", "u_core.u_rq0."),
    ("output stage", "u_core.u_output."),
    ("sequencer", "u_core.u_sequencer."),
    ("tile gather", "u_front.u_gather."),
    ("AXI reader", "u_front.u_reader."),
    ("match queue", "u_front.u_queue."),
    ("tile buffers", "u_front.u_buffers."),
    ("weight store", "u_weights."),
    ("registers", "u_regs."),
    ("pass-through", "u_noc."),
    ("reset synchronizers", "u_core_reset."),
    ("reset synchronizers", "u_ctl_reset."),
]
unit_of_part = {
    "correlator": "correlator",
    "network engine": "network engine",
    "tile gather": "front end",
    "AXI reader": "front end",
    "match queue": "front end",
    "tile buffers": "front end",
    "registers": "registers",
    "pass-through": "pass-through",
}
colours = {
    "correlator": (214, 39, 40),
    "network engine": (31, 119, 180),
    "front end": (44, 160, 44),
    "registers": (148, 103, 189),
    "pass-through": (255, 127, 14),
    "other": (120, 120, 120),
}
units = list(colours)
read_pin_colour = (230, 0, 230)


def part_of_name(name):
    for part, prefix in parts:
        if name.replace("\\", "").startswith(prefix):
            return part
    return None


# NETLIST GRAPH
# Only flops, clock gates and a few named cells keep their hierarchy after
# flattening. Every other cell takes the part that most of its neighbours
# have, spreading out from the named cells one logic level at a time. Clock,
# scan and wide control nets are left out, because they join every unit.
fanout_limit = 32
skipped_pins = {"CLK", "GCLK", "SE", "SI"}

cells = []
index = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    index[inst.getId()] = len(cells)
    cells.append(inst)

label = [part_of_name(inst.getName()) for inst in cells]
named = sum(1 for part in label if part)
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = set()
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() in skipped_pins:
            continue
        position = index.get(iterm.getInst().getId())
        if position is not None:
            members.add(position)
    if len(members) < 2 or len(members) > fanout_limit:
        continue
    members = list(members)
    for member in members:
        neighbours[member].append(members)

frontier = {i for i, part in enumerate(label) if part}
while frontier:
    candidates = set()
    for i in frontier:
        for members in neighbours[i]:
            candidates.update(j for j in members if label[j] is None)
    chosen = {}
    for j in candidates:
        votes = collections.Counter()
        for members in neighbours[j]:
            votes.update(label[k] for k in members if label[k] is not None)
        if votes:
            chosen[j] = max(sorted(votes), key=lambda part: votes[part])
    for j, part in chosen.items():
        label[j] = part
    frontier = set(chosen)
label = [part or "other" for part in label]


def unit_of(part):
    return unit_of_part.get(part, "other")


# GEOMETRY
def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


core = box_um(block.getCoreArea())
die = box_um(block.getDieArea())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
tiles = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
halo = 1.08
row_x0 = min(box_um(inst.getBBox())[0] for inst in tiles)
row_y0 = min(box_um(inst.getBBox())[1] for inst in tiles)
row_y1 = max(box_um(inst.getBBox())[3] for inst in tiles)

# REGIONS
# The same regions as the placement report: bands above and below the tile
# row, the west part, and the channel between the halves of each tile.
regions = [
    ("north band", (row_x0 - halo, row_y1 + halo, core[2], core[3])),
    ("south band", (row_x0 - halo, core[1], core[2], row_y0 - halo)),
    ("west part", (core[0], core[1], row_x0 - halo, core[3])),
]
for left in sorted(tiles, key=lambda inst: inst.getBBox().xMin()):
    if left.getOrient() != "MY":
        continue
    x0 = box_um(left.getBBox())[2]
    x1 = min([box_um(inst.getBBox())[0] for inst in tiles if box_um(inst.getBBox())[0] >= x0] + [core[2]])
    regions.append((f"channel {left.getName()}", (x0, row_y0, x1, row_y1)))
regions.append(("core", core))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


row_area = collections.Counter()
for row in block.getRows():
    for name, region in regions:
        row_area[name] += overlap(box_um(row.getBBox()), region)

cell_area = collections.Counter()
unit_area = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = box_um(inst.getBBox())
    position = index.get(inst.getId())
    unit = unit_of(label[position]) if position is not None else None
    for name, region in regions:
        area = overlap(box, region)
        cell_area[name] += area
        if unit:
            unit_area[name][unit] += area

print("Density of each region (cell area over row area, taps included)")
print()
header = "".join(f"{unit:>16}" for unit in units)
print(f"{'region':<52}{'cells um2':>10}{'rows um2':>10}{'density':>9}{header}")
for name, region in regions:
    rows = row_area[name]
    density = 100.0 * cell_area[name] / rows if rows else 0.0
    shares = "".join(f"{unit_area[name][unit]:>16.1f}" for unit in units)
    print(f"{name:<52}{cell_area[name]:>10.1f}{rows:>10.1f}{density:>8.1f}%{shares}")
print()

# UNIT EXTENTS
# The bounding box is set by a few outliers, so the box that holds the
# middle 80% of the cell area in x and in y is given as well.


def extent(members):
    xs = numpy.array([(box_um(inst.getBBox())[0] + box_um(inst.getBBox())[2]) / 2 for inst in members])
    ys = numpy.array([(box_um(inst.getBBox())[1] + box_um(inst.getBBox())[3]) / 2 for inst in members])
    areas = numpy.array([inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                         for inst in members])

    def quantile(values, fraction):
        order = numpy.argsort(values)
        cumulative = numpy.cumsum(areas[order]) / areas.sum()
        return values[order][numpy.searchsorted(cumulative, fraction)]

    return {
        "cells": len(members),
        "area": areas.sum(),
        "box": (xs.min(), ys.min(), xs.max(), ys.max()),
        "middle": (quantile(xs, 0.1), quantile(ys, 0.1), quantile(xs, 0.9), quantile(ys, 0.9)),
        "centroid": ((xs * areas).sum() / areas.sum(), (ys * areas).sum() / areas.sum()),
    }


def print_extents(title, groups):
    print(title)
    print()
    print(f"{'':<26}{'cells':>7}{'um2':>9}   {'bounding box (um)':<30}{'middle 80% (um)':<30}{'centroid (um)':<16}")
    for name, members in groups:
        if not members:
            continue
        figures = extent(members)
        box = "{:.1f} {:.1f} {:.1f} {:.1f}".format(*figures["box"])
        middle = "{:.1f} {:.1f} {:.1f} {:.1f}".format(*figures["middle"])
        centroid = "{:.1f} {:.1f}".format(*figures["centroid"])
        print(f"{name:<26}{figures['cells']:>7}{figures['area']:>9.1f}   {box:<30}{middle:<30}{centroid:<16}")
    print()


print(f"Cells by unit ({named} of {len(cells)} cells named in the netlist, the rest by connection)")
print()
print_extents("Units", [(unit, [cells[i] for i in range(len(cells)) if unit_of(label[i]) == unit])
                        for unit in units])
part_names = list(dict.fromkeys([part for part, _ in parts] + ["other"]))
print_extents("Parts", [(part, [cells[i] for i in range(len(cells)) if label[i] == part])
                        for part in part_names])
flops = [i for i in range(len(cells)) if cells[i].getMaster().isSequential()]
print_extents("Flops and clock gates by unit", [(unit, [cells[i] for i in flops if unit_of(label[i]) == unit])
                                for unit in units])

# TILE READ PINS
# The cells that load a tile SRAM's read data are the first stage of the
# correlator, so they show where the data flow wants it.
read_pins = []
first_stage = collections.defaultdict(list)
for inst in tiles:
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("rd_out") or iterm.getNet() is None:
            continue
        read_pins.append((inst, box_um(iterm.getBBox())))
        for load in iterm.getNet().getITerms():
            position = index.get(load.getInst().getId())
            if position is not None:
                first_stage[inst.getName()].append(cells[position])
print("Tile read pins and the cells that load them")
print()
for inst in sorted(tiles, key=lambda inst: inst.getBBox().xMin()):
    pins = [box for owner, box in read_pins if owner is inst]
    loads = first_stage[inst.getName()]
    by_part = collections.Counter(label[index[load.getId()]] for load in loads)
    figures = extent(loads) if loads else None
    pin_x = sum((box[0] + box[2]) / 2 for box in pins) / len(pins)
    pin_y = (min(box[1] for box in pins), max(box[3] for box in pins))
    centroid = "{:.1f} {:.1f}".format(*figures["centroid"]) if figures else "none"
    print(f"{inst.getName():<52} {inst.getOrient():<3} pins x {pin_x:.1f} y {pin_y[0]:.1f} to {pin_y[1]:.1f}, "
          f"{len(loads)} loads at {centroid} ({', '.join(f'{part} {count}' for part, count in by_part.most_common())})")
print()

# CONNECTIONS BETWEEN PARTS
# Signal nets that join two parts (or a part and an SRAM pin group), which
# is what pulls a part towards its neighbours in placement.
links = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    touched = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            touched.add(f"{inst.getMaster().getName()} {iterm.getMTerm().getName().split('[')[0]}")
        elif iterm.getMTerm().getName() not in skipped_pins and inst.getId() in index:
            touched.add(label[index[inst.getId()]])
    if net.getBTerms():
        touched.add("ports")
    touched = sorted(touched)
    for a in range(len(touched)):
        for b in range(a + 1, len(touched)):
            links[touched[a], touched[b]] += 1
print("Nets between parts (at least 8)")
print()
for focus in ("correlator", "tile gather", "AXI reader"):
    for (a, b), count in sorted(links.items(), key=lambda item: -item[1]):
        if count >= 8 and focus in (a, b):
            print(f"{focus:<24}{b if a == focus else a:<32}{count:>6}")
    print()

# WIRELENGTH
hpwl = 0.0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    box = net.getTermBBox()
    if box is not None and (len(net.getITerms()) + len(net.getBTerms())) > 1:
        hpwl += (box.dx() + box.dy()) / dbu
print(f"HPWL of signal and clock nets {hpwl:.0f} um")
print()

# PICTURE
# Drawn at 8 pixels per micron and scaled down, so that every cell shows.
scale = 8.0
width = int(round(die[2] * scale))
height = int(round(die[3] * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    x0 = int(numpy.floor(box[0] * scale))
    x1 = max(x0 + 1, int(numpy.ceil(box[2] * scale)))
    y0 = int(numpy.floor(box[1] * scale))
    y1 = max(y0 + 1, int(numpy.ceil(box[3] * scale)))
    image[height - y1:height - y0, x0:x1] = colour


def outline(box, colour, thickness=0.25):
    fill((box[0], box[1], box[2], box[1] + thickness), colour)
    fill((box[0], box[3] - thickness, box[2], box[3]), colour)
    fill((box[0], box[1], box[0] + thickness, box[3]), colour)
    fill((box[2] - thickness, box[1], box[2], box[3]), colour)


fill(core, (236, 236, 236))
for i, inst in enumerate(cells):
    fill(box_um(inst.getBBox()), colours[unit_of(label[i])])
for inst in macros:
    box = box_um(inst.getBBox())
    fill(box, (185, 185, 185))
    outline(box, (60, 60, 60), 0.4)

# Pins are a few tens of nanometres, so each is drawn as a tick reaching
# 1.5 um out of the macro edge.
for inst in macros:
    box = box_um(inst.getBBox())
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_um(iterm.getBBox())
        centre_y = (pin[1] + pin[3]) / 2
        if abs(pin[0] - box[0]) < abs(pin[2] - box[2]):
            tick = (pin[0] - 1.5, centre_y - 0.06, pin[0] + 0.3, centre_y + 0.06)
        else:
            tick = (pin[2] - 0.3, centre_y - 0.06, pin[2] + 1.5, centre_y + 0.06)
        reading = iterm.getMTerm().getName().startswith("rd_out")
        fill(tick, read_pin_colour if reading else (0, 0, 0))

for name, region in regions[:3]:
    outline(region, (0, 0, 110))

os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
raw = f"{picture}.ppm"
with open(raw, "wb") as stream:
    stream.write(f"P6 {width} {height} 255\n".encode())
    stream.write(image.tobytes())

# LEGEND
legend = ["-background", "white", "-gravity", "south", "-splice", "0x34", "-gravity", "northwest",
          "-font", "DejaVu-Sans", "-pointsize", "14"]
top = int(round(die[3] * scale * 1000 / width)) + 10
x = 8
for unit in units + ["read pins"]:
    colour = colours.get(unit, read_pin_colour)
    legend += ["-fill", "rgb({},{},{})".format(*colour), "-draw", f"rectangle {x},{top} {x + 14},{top + 14}",
               "-fill", "black", "-annotate", f"+{x + 19}+{top - 2}", unit]
    x += 26 + 8 * len(unit)
subprocess.run(["convert", raw, "-filter", "Box", "-resize", "1000x"] + legend + ["-colors", "128", picture],
               check=True)
os.remove(raw)
print(f"picture: {picture}")
