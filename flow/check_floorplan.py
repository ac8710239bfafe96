import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_stitch import clock_domain, is_buffer

# TARGETS
# The outline fixed at RTL freeze (specification, Floorplan, Outline), in um:
# the die from the origin, and the core 2.16 um inside it on every side.
die_target = (247.536, 155.520)
core_target = (2.16, 2.16, 245.376, 153.36)
utilization_target = 54.0
utilization_tolerance = 3.0
min_halo = 1.0
channel_range = (10.0, 14.0)
north_band_range = (14.0, 20.0)
max_chain = 400
top_signal_layer = "M7"
supply_pin_layer = "M9"
clock_ports = {"clk", "ctl_clk", "rst_n", "ctl_rst_n"}
sides = [
    (r"match_.*|s_axil_.*|scan_.*|clk|ctl_clk|rst_n|ctl_rst_n", "west"),
    (r"m_axi_.*", "east"),
    (r"noc_in\[\d+\]", "north"),
    (r"noc_out\[\d+\]", "south"),
]

failures = []


def check(condition, message):
    print(f"{'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)
    return condition


def setting(name):
    value = os.environ.get(name)
    if value is None:
        check(False, f"setting {name} is not in the environment, so it cannot be checked")
    return value


build = os.environ.get("BUILD_DIR", "build/krh")
database = sys.argv[1] if len(sys.argv) > 1 else f"{build}/4_stitched.odb"
floorplan_database = sys.argv[2] if len(sys.argv) > 2 else f"{build}/3_scan.odb"
for path in (database, floorplan_database):
    if not os.path.isfile(path):
        print(f"FAIL database {path} does not exist")
        sys.exit(1)
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

def um(value):
    return value / dbu


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# FAULT
# FLOORPLAN_FAULT=outline narrows die and core in memory by 0.432 um, one
# step of the width's grid: the die of 247.104 um that a netlist 36 um2
# smaller would get if the outline followed the netlist. The outline checks
# must fail.
fault = os.environ.get("FLOORPLAN_FAULT", "")
if fault not in ("", "outline"):
    print(f"FAIL unknown FLOORPLAN_FAULT {fault}")
    sys.exit(1)
if fault == "outline":
    step = int(round(0.432 * dbu))
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() - step, die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - step, core.yMax()))
    core = block.getCoreArea()
    die = block.getDieArea()
    print(f"     fault: die and core narrowed by {step / dbu:g} um in memory")

# SETTINGS
layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    value = setting(name)
    if value is not None:
        check(value in layers and layers.index(value) <= layers.index(top_signal_layer),
              f"{name} is {value}, signals stay on M1 to {top_signal_layer}")

# OUTLINE AND UTILIZATION
# Exact in database units.
def dbu_of(value):
    return int(round(value * dbu))


die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
check(die_box == (0, 0, dbu_of(die_target[0]), dbu_of(die_target[1])),
      f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um from ({um(die.xMin()):g}, {um(die.yMin()):g}), "
      f"fixed at {die_target[0]:.3f} x {die_target[1]:.3f} um from the origin")
check(core_box == tuple(dbu_of(value) for value in core_target),
      f"core ({um(core.xMin()):.3f}, {um(core.yMin()):.3f}) to ({um(core.xMax()):.3f}, {um(core.yMax()):.3f}) um, "
      f"fixed at ({core_target[0]:.3f}, {core_target[1]:.3f}) to ({core_target[2]:.3f}, {core_target[3]:.3f})")


def utilization_of(design_block):
    # Cells and macros over the core, taps and end caps left out.
    area = 0.0
    for inst in design_block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or master.isEndCap():
            continue
        area += um(master.getWidth()) * um(master.getHeight())
    return 100.0 * area / (um(design_block.getCoreArea().dx()) * um(design_block.getCoreArea().dy()))


# The starting utilization is judged on the scan netlist at the floorplan,
# before placement adds buffers.
floorplan_db = odb.dbDatabase.create()
odb.read_db(floorplan_db, floorplan_database)
utilization = utilization_of(floorplan_db.getChip().getBlock())
check(abs(utilization - utilization_target) <= utilization_tolerance,
      f"utilization {utilization:.1f}% at the floorplan ({floorplan_database}), "
      f"target {utilization_target:g}% within {utilization_tolerance:g} points")
print(f"     utilization {utilization_of(block):.1f}% in {database}")

# MACROS AND KEEP-OUTS
# Rows keep every legal cell out of the halos. Cells themselves are judged
# only once they are legalized, since global placement ignores halos.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 8, f"{len(macros)} macros, expected 8")
site = block.getRows()[0].getSite()
cell_boxes = [(inst, box_of(inst.getBBox())) for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.isPlaced()]
legalized = all((box[0] - core.xMin()) % site.getWidth() == 0 and (box[1] - core.yMin()) % site.getHeight() == 0
                for inst, box in cell_boxes)
if not legalized:
    print("NOT JUDGED cells in keep-outs: the placement is not legalized")
row_boxes = [box_of(row.getBBox()) for row in block.getRows()]
for inst in macros:
    name = inst.getName()
    box = box_of(inst.getBBox())
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is fixed ({inst.getPlacementStatus()})")
    check(core.xMin() <= box[0] and core.yMin() <= box[1] and box[2] <= core.xMax() and box[3] <= core.yMax(),
          f"{name} lies inside the core")
    halo = inst.getHalo()
    if not check(halo is not None, f"{name} has a halo"):
        continue
    halo_box = box_of(halo)
    margins = [-halo_box[0], -halo_box[1], halo_box[2], halo_box[3]]
    check(min(margins) >= min_halo * dbu, f"{name} halo {um(min(margins)):.2f} um, at least {min_halo:g} um")
    keep_out = (box[0] - margins[0], box[1] - margins[1], box[2] + margins[2], box[3] + margins[3])
    if legalized:
        intruders = [cell.getName() for cell, cell_box in cell_boxes if overlaps(cell_box, keep_out)]
        check(not intruders, f"{name} keep-out holds no cell{': ' + ', '.join(intruders[:5]) if intruders else ''}")
    check(not any(overlaps(row, keep_out) for row in row_boxes), f"{name} keep-out holds no row")

# ORIENTATION
# Each tile's two halves face each other across a channel: the west one
# mirrored (MY), the east one as drawn (R0), so both pin edges line the
# channel. The other SRAMs face west, towards their logic.
tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"),
               key=lambda inst: inst.getBBox().xMin())
if check(len(tiles) == 6, f"{len(tiles)} tile SRAMs, expected 6 in three pairs"):
    row_y = {inst.getBBox().yMin() for inst in tiles}
    check(len(row_y) == 1, "tile SRAMs stand in one row")
    for west, east in zip(tiles[0::2], tiles[1::2]):
        gap = um(east.getBBox().xMin() - west.getBBox().xMax())
        check(west.getOrient() == "MY" and east.getOrient() == "R0",
              f"{west.getName()} {west.getOrient()} faces {east.getName()} {east.getOrient()}")
        check(channel_range[0] <= gap <= channel_range[1],
              f"channel {gap:.2f} um between {west.getName()} and {east.getName()}")
    check(re.search(r"g_tile\\?\[2\\?\]\.", tiles[-1].getName()) is not None,
          f"the image-A tile is at the east end of the row ({tiles[-1].getName()})")
    north_band = um(core.yMax() - tiles[0].getBBox().yMax())
    check(north_band_range[0] <= north_band <= north_band_range[1],
          f"north band {north_band:.2f} um above the tile row")
for inst in macros:
    if inst.getMaster().getName() != "fakeram_256x128":
        check(inst.getOrient() == "R0", f"{inst.getName()} is R0, pins facing west")

# Macro pins on M4 tracks, and macros on the placement grid
track_grid = block.findTrackGrid(block.getTech().findLayer("M4"))
origin, count, step = track_grid.getGridPatternY(0)
for inst in macros:
    x, y = inst.getLocation()
    check((x - core.xMin()) % site.getWidth() == 0 and (y - core.yMin()) % site.getHeight() == 0,
          f"{inst.getName()} on the placement grid")
    off_track = 0
    for term in inst.getITerms():
        if term.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        box = term.getBBox()
        if ((box.yMin() + box.yMax()) // 2 - origin) % step:
            off_track += 1
    check(off_track == 0, f"{inst.getName()} signal pins on M4 tracks ({off_track} off)")

# PINS
pin_layers = Counter()
side_misses = []
middle_misses = []
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [shape for pin in term.getBPins() for shape in pin.getBoxes()]
    if not boxes:
        side_misses.append(f"{name} unplaced")
        continue
    shape = boxes[0]
    pin_layers[shape.getTechLayer().getName()] += 1
    distance = {
        "west": shape.xMin() - die.xMin(), "east": die.xMax() - shape.xMax(),
        "south": shape.yMin() - die.yMin(), "north": die.yMax() - shape.yMax(),
    }
    side = min(distance, key=distance.get)
    expected = next((edge for pattern, edge in sides if re.fullmatch(pattern, name)), None)
    if expected != side:
        side_misses.append(f"{name} on {side}, expected {expected}")
    if name in clock_ports:
        centre = (shape.yMin() + shape.yMax()) / 2
        if not die.yMin() + die.dy() / 3 <= centre <= die.yMin() + 2 * die.dy() / 3:
            middle_misses.append(name)
check(not side_misses, f"every port on its interface's edge{': ' + '; '.join(side_misses[:8]) if side_misses else ''}")
check(not middle_misses, f"clocks and resets in the middle third of the west edge{': ' + ', '.join(middle_misses) if middle_misses else ''}")
high = [layer for layer in pin_layers if layers.index(layer) > layers.index(top_signal_layer)]
check(not high, f"signal pins on {', '.join(sorted(pin_layers))}, none above {top_signal_layer}")

# SUPPLY PINS
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    pin_shape_layers = {shape.getTechLayer().getName() for term in (net.getBTerms() if net else [])
                        for pin in term.getBPins() for shape in pin.getBoxes()}
    check(supply_pin_layer in pin_shape_layers,
          f"{supply} block pins on {supply_pin_layer} (found {', '.join(sorted(pin_shape_layers)) or 'none'})")

# ROUTED SIGNALS
routed_high = Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layers.index(layer.getName()) > layers.index(top_signal_layer):
            routed_high[net.getName()] += 1
check(not routed_high, f"no signal wire above {top_signal_layer}{' (' + ', '.join(list(routed_high)[:5]) + ')' if routed_high else ''}")

# SCAN CHAINS
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
scan_in = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in(\[\d+\])?", term.getName())),
                 key=lambda term: term.getName())
scan_en = block.findBTerm("scan_en")


def next_stage(net):
    # The scan inputs and scan output ports that a net reaches through
    # buffers and inverters.
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if inst.getName() in scan_flops and term.getMTerm().getName() == "SI":
                found.append(term)
            elif is_buffer(inst):
                pending.append(next(out for out in inst.getITerms() if out.isOutputSignal()).getNet())
    return found


chained = Counter()
chain_faults = []
for term in scan_in:
    flops = []
    domains = set()
    net = term.getNet()
    end = None
    while True:
        stages = next_stage(net)
        if len(stages) != 1:
            chain_faults.append(f"{term.getName()} chain forks or breaks after {len(flops)} flops "
                                f"({len(stages)} next stages)")
            break
        stage = stages[0]
        if isinstance(stage, odb.dbBTerm):
            end = stage.getName()
            break
        inst = stage.getInst()
        if inst.getName() in chained or len(flops) > len(scan_flops):
            chain_faults.append(f"{term.getName()} chain loops at {inst.getName()}")
            break
        chained[inst.getName()] += 1
        flops.append(inst)
        domains.add(clock_domain(inst))
        net = inst.findITerm("QN").getNet()
    if end is None:
        continue
    expected_end = term.getName().replace("scan_in", "scan_out")
    if end != expected_end:
        chain_faults.append(f"{term.getName()} ends at {end}")
    if len(flops) > max_chain:
        chain_faults.append(f"{term.getName()} holds {len(flops)} flops")
    if len(domains) != 1 or None in domains:
        chain_faults.append(f"{term.getName()} crosses clock domains {sorted(str(domain) for domain in domains)}")
    print(f"     {term.getName()} -> {end}: {len(flops)} flops on {', '.join(sorted(str(d) for d in domains))}")
check(not chain_faults, f"{len(scan_in)} chains, each from scan_in to its scan_out, at most {max_chain} flops, "
      f"one clock domain{': ' + '; '.join(chain_faults[:6]) if chain_faults else ''}")
unchained = scan_flops - set(chained)
check(not unchained, f"every scan flop is on a chain ({len(unchained)} left out)")


def enable_source(term):
    net = term.getNet()
    while net is not None:
        if scan_en is not None and scan_en.getNet() is not None and net.getName() == scan_en.getNet().getName():
            return True
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return False
        net = next(pin for pin in driver.getInst().getITerms() if pin.isInputSignal()).getNet()
    return False


loose = [name for name in scan_flops if not enable_source(block.findInst(name).findITerm("SE"))]
check(not loose, f"every scan enable comes from scan_en ({len(loose)} do not)")

print(f"check_floorplan: {len(failures)} failures" if failures else "check_floorplan: all targets met")
sys.exit(1 if failures else 0)
