import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
reports = os.environ["REPORTS_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.path.dirname(os.path.abspath(__file__))}/floorplan.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def to_dbu(value):
    return int(round(value * dbu))


def snap_down(value, grid, origin=0.0):
    return origin + grid * math.floor((value - origin) / grid + 1e-9)


core = block.getCoreArea()
die = block.getDieArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
die_x1, die_y1 = die.xMax() / dbu, die.yMax() / dbu

# FLOORPLAN RULES
halo = 1.08             # keep-out around every macro, 4 rows
north_band = 16.0       # rows above the tile row for the pass-through
channel = 12.0          # between the two halves of a tile, pin edges facing
west_gap = 16.0         # rows between the west edge and the queue SRAM
site = 0.054
macro_y_grid = 2.16     # rows and M4 tracks, so the left-edge pins stay on track

# MACROS BY MASTER AND NAME
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def by_master(name):
    return [inst for inst in macros if inst.getMaster().getName() == name]


tile_rams = by_master("fakeram_256x128")
weight_rams = by_master("fakeram7_64x256")
queue_rams = by_master("fakeram7_128x64")
if len(tile_rams) != 6 or len(weight_rams) != 1 or len(queue_rams) != 1 or len(macros) != 8:
    fail(f"expected 6 fakeram_256x128, 1 fakeram7_64x256 and 1 fakeram7_128x64, "
         f"found {sorted(inst.getName() for inst in macros)}")

# The tile buffers hold tiles 0 and 1 (image B) and 2 (image A), each split
# into a low half (channels 0 to 15) and a high half (16 to 31).
tile_pattern = re.compile(r"g_tile\\?\[(\d)\\?\]\.u_(low|high)\.")
tile_names = {"0": "b0", "1": "b1", "2": "a"}
tiles = {}
for inst in tile_rams:
    match = tile_pattern.search(inst.getName())
    if not match or match.group(1) not in tile_names:
        fail(f"cannot tell tile and half from instance name {inst.getName()}")
    tiles[tile_names[match.group(1)], match.group(2)] = inst
if len(tiles) != 6:
    fail(f"tile instances do not form three pairs: {sorted(tiles)}")


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


# TILE ROW
# Pairs run B0, B1, A from west to east. In each pair the low half is mirrored
# (MY) so that both pin edges face the channel. The backs of neighbouring
# pairs sit two halos apart, which leaves no sliver of rows between them.
tile_width = tile_rams[0].getMaster().getWidth() / dbu
tile_height = tile_rams[0].getMaster().getHeight() / dbu
row_y = snap_down(core_y1 - north_band - tile_height, macro_y_grid)
right_edge = core_x1 - halo
placed = []
for name in ["a", "b1", "b0"]:
    high_x = snap_down(right_edge - tile_width, site, core_x0)
    low_x = snap_down(high_x - channel - tile_width, site, core_x0)
    place(tiles[name, "high"], high_x, row_y, "R0")
    place(tiles[name, "low"], low_x, row_y, "MY")
    placed.append((name, low_x, high_x))
    right_edge = low_x - 2 * halo
row_x = placed[-1][1]
row_top = row_y + tile_height
if row_y - core_y0 < 30.0 or row_x - core_x0 < 60.0:
    fail(f"core {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um leaves too little room "
         f"beside the tile row (south band {row_y - core_y0:.1f} um, west part {row_x - core_x0:.1f} um)")

# WEIGHT SRAM
# West of the row, pins facing west towards the network engine, top aligned
# with the row.
weight = weight_rams[0]
weight_width = weight.getMaster().getWidth() / dbu
weight_height = weight.getMaster().getHeight() / dbu
weight_x = snap_down(row_x - 2 * halo - weight_width, site, core_x0)
weight_y = snap_down(row_top - weight_height, macro_y_grid)
place(weight, weight_x, weight_y, "R0")

# PINS
m4_pitch = 0.048
m5_pitch = 0.048
track_offset = 0.012
pin_depth = 0.24
pin_width = 0.024


def bits(pattern):
    terms = [term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]

    def index(term):
        found = re.search(r"\[(\d+)\]$", term.getName())
        return (re.sub(r"\[\d+\]$", "", term.getName()), int(found.group(1)) if found else -1)

    return sorted(terms, key=index)


def on_track(value, pitch):
    return track_offset + pitch * round((value - track_offset) / pitch)


def place_pin(term, layer, x, y):
    if layer == "M4":
        size = f"{pin_depth} {pin_width}"
    else:
        size = f"{pin_width} {pin_depth}"
    name = term.getName().replace("[", "\\[").replace("]", "\\]")
    design.evalTclString(f"place_pin -pin_name {name} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}} -force_to_die_boundary")


def spread(groups, low, high, pitch, min_tracks):
    # One slot for every pin and two empty slots between groups, evenly over
    # the segment, each on a track.
    count = sum(len(group) for group in groups) + 2 * (len(groups) - 1)
    step = max(min_tracks * pitch, pitch * math.floor((high - low) / count / pitch))
    if step * count > high - low + 1e-6:
        fail(f"{count} pin slots do not fit in {high - low:.1f} um at {step:.3f} um")
    start = on_track(low + (high - low - step * (count - 1)) / 2, pitch)
    positions = []
    slot = 0
    for group in groups:
        for term in group:
            positions.append((term, start + slot * step))
            slot += 1
        slot += 2
    return positions, step


# West edge, south to north: match streams, scan outputs, clocks and resets
# in the middle, scan inputs, register interface.
west_groups = [bits(r"match_out_.*"), bits(r"match_in_.*"), bits(r"scan_out(\[\d+\])?"),
               bits(r"clk|rst_n|ctl_clk|ctl_rst_n"), bits(r"scan_en|scan_in(\[\d+\])?"),
               bits(r"s_axil_.*")]
west, west_step = spread(west_groups, core_y0 + 1.0, core_y1 - 1.0, m4_pitch, 3)
for term, y in west:
    place_pin(term, "M4", 0.0, y)

# East edge: the AXI4 read master in the south band, under the tile row.
east_groups = [bits(r"m_axi_ar.*"), bits(r"m_axi_r.*")]
east, east_step = spread(east_groups, core_y0 + 1.0, row_y - halo - 1.0, m4_pitch, 2)
for term, y in east:
    place_pin(term, "M4", die_x1, y)

# North and south: each pass-through bit leaves straight below where it
# enters, over the tile row.
noc_in = bits(r"noc_in\[\d+\]")
noc_out = bits(r"noc_out\[\d+\]")
if len(noc_in) != len(noc_out):
    fail(f"noc_in has {len(noc_in)} bits and noc_out {len(noc_out)}")
north, noc_step = spread([noc_in], row_x, core_x1 - 1.0, m5_pitch, 4)
for (term, x), out_term in zip(north, noc_out):
    place_pin(term, "M5", x, die_y1)
    place_pin(out_term, "M5", x, 0.0)

unplaced = [term.getName() for term in block.getBTerms()
            if term.getFirstPinPlacementStatus() == "NONE" and term.getSigType() not in ("POWER", "GROUND")]
if unplaced:
    fail(f"ports without a side: {unplaced[:10]}")

# QUEUE SRAM
# Near the west edge beside the match ports, pins facing them.
queue = queue_rams[0]
queue_height = queue.getMaster().getHeight() / dbu
match_y = [y for term, y in west if term.getName().startswith("match_")]
queue_x = snap_down(core_x0 + west_gap, site, core_x0)
queue_y = snap_down((min(match_y) + max(match_y)) / 2 - queue_height / 2, macro_y_grid)
lowest = snap_down(core_y0 + west_gap, macro_y_grid) + macro_y_grid
place(queue, queue_x, max(queue_y, lowest), "R0")

# HALOS
for inst in macros:
    odb.dbBox_create(inst, -to_dbu(halo), -to_dbu(halo), to_dbu(halo), to_dbu(halo))

# SOFT BLOCKAGES AT THE CHANNEL MOUTHS
# The placer would otherwise pack logic into the ends of each channel, where
# the channel's wires enter and leave.
mouth = 4.0
for name, low_x, high_x in placed:
    left = low_x + tile_width
    for edge in (row_y, row_top):
        blockage = odb.dbBlockage_create(block, to_dbu(left), to_dbu(edge - mouth),
                                         to_dbu(high_x), to_dbu(edge + mouth))
        blockage.setSoft()

# ROWS AND TAPS
# Rows are cut back to the halos. Taps 25 um apart in a checkerboard leave
# every cell within 13 um of a tap on each of its wells.
design.evalTclString(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R "
                     f"-endcap_master TAPCELL_ASAP7_75t_R -halo_width_x {halo} -halo_width_y {halo}")

# REPORT
os.makedirs(reports, exist_ok=True)
rows = block.getRows()
with open(f"{reports}/floorplan.txt", "w") as report:
    report.write(f"die {die.xMin() / dbu:.3f} {die.yMin() / dbu:.3f} {die_x1:.3f} {die_y1:.3f}\n")
    report.write(f"core {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")
    report.write(f"rows {len(rows)}\n")
    report.write(f"tile row x {row_x:.3f} to {placed[0][2] + tile_width:.3f}, y {row_y:.3f} to {row_top:.3f}\n")
    report.write(f"north band {core_y1 - row_top:.3f} um, south band {row_y - core_y0:.3f} um\n")
    report.write(f"pin pitch west {west_step:.3f} um, east {east_step:.3f} um, north and south {noc_step:.3f} um\n")
    for inst in sorted(macros, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        report.write(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
                     f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n")

design.writeDb(f"{build}/2_floorplan.odb")
