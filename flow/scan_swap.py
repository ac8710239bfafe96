import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
reset_ports = {"rst_n", "ctl_rst_n"}

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_pdn.odb")
block = design.getBlock()
db = design.getDb()


def fail(message):
    print(f"scan_swap: {message}", file=sys.stderr)
    sys.exit(1)


def is_buffer(inst):
    return re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()) is not None


def output_term(inst):
    return next(term for term in inst.getITerms() if term.isOutputSignal())


def input_term(inst):
    return next(term for term in inst.getITerms() if term.isInputSignal())


def source(term):
    # The port or cell output that feeds an input, looking through buffers
    # and inverters.
    net = term.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return driver
        net = input_term(driver.getInst()).getNet()
    return None


flop_pattern = re.compile(r"^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$")
flops = [inst for inst in block.getInsts() if flop_pattern.match(inst.getMaster().getName())]

# SYNCHRONIZERS
# Both stages of each reset synchronizer stay plain flops. A scan path into
# the first stage would put a clocked path beside the asynchronous input.
first_stage = set()
for inst in flops:
    feed = source(inst.findITerm("D"))
    if feed is not None and isinstance(feed, odb.dbBTerm) and feed.getName() in reset_ports:
        first_stage.add(inst.getName())
second_stage = set()
for inst in flops:
    feed = source(inst.findITerm("D"))
    if feed is not None and isinstance(feed, odb.dbITerm) and feed.getInst().getName() in first_stage:
        second_stage.add(inst.getName())
if len(first_stage) != len(reset_ports) or len(second_stage) != len(reset_ports):
    fail(f"expected one two-flop synchronizer for each of {sorted(reset_ports)}, "
         f"found first stages {sorted(first_stage)} and second stages {sorted(second_stage)}")
kept = first_stage | second_stage

# SWAP
# SDFH has only QN, like DFFHQN, so every connection carries over. The
# master has more pins, so the flop is created anew under its old name. SE
# and SI stay open until the chains are stitched after global placement.
swapped = Counter()
for inst in flops:
    if inst.getName() in kept:
        continue
    edge, inverted, drive, flavor = flop_pattern.match(inst.getMaster().getName()).groups()
    if not inverted:
        fail(f"{inst.getName()} is a {inst.getMaster().getName()}, which has no scan twin with the same output")
    master = db.findMaster(f"SDF{edge}x{drive}_{flavor}")
    if master is None:
        fail(f"no scan flop for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet() is not None}
    swapped[inst.getMaster().getName(), master.getName()] += 1
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
design.evalTclString("global_connect")

os.makedirs(f"{build}/reports", exist_ok=True)
with open(f"{build}/reports/scan_swap.txt", "w") as report:
    for (old, new), count in sorted(swapped.items()):
        report.write(f"{old} -> {new}: {count}\n")
    for name in sorted(kept):
        report.write(f"kept {name} (reset synchronizer)\n")
    report.write(f"swapped {sum(swapped.values())}, kept {len(kept)}\n")
print(f"scan_swap: swapped {sum(swapped.values())} flops, kept {len(kept)} synchronizer flops")

design.writeDb(f"{build}/3_scan.odb")
