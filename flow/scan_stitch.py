import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

max_chain = 400
buffer_cell = "BUFx4_ASAP7_75t_R"
scan_flop = re.compile(r"^SDF([HL])x\d_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan_stitch: {message}", file=sys.stderr)
    sys.exit(1)


def is_buffer(inst):
    return re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()) is not None


def clock_domain(inst):
    # The clock port behind a flop's clock pin, through clock gates, buffers
    # and inverters. None if the clock comes from anything else.
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        cell = driver.getInst()
        if cell.getMaster().getName().startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif is_buffer(cell):
            net = next(term for term in cell.getITerms() if term.isInputSignal()).getNet()
        else:
            return None
    return None


def port_bits(block, name):
    terms = [term for term in block.getBTerms() if re.fullmatch(rf"{name}(\[\d+\])?", term.getName())]
    return sorted(terms, key=lambda term: int(re.search(r"(\d+)\]$", term.getName()).group(1))
                  if term.getName().endswith("]") else 0)


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def order_chain(flops, band):
    # Serpentine: bands of rows from south to north, alternately west to east
    # and east to west.
    def key(inst):
        x, y = location(inst)
        row = int(y // band)
        return (row, x if row % 2 == 0 else -x)

    return sorted(flops, key=key)


def main():
    build = os.environ["BUILD_DIR"]
    reports = os.environ["REPORTS_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{build}/4_gpl.odb")
    block = design.getBlock()
    db = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    # FLOPS BY DOMAIN
    # A chain holds flops of one clock port and one edge, so that each shifts
    # on a single clock.
    groups = defaultdict(list)
    for inst in block.getInsts():
        match = scan_flop.match(inst.getMaster().getName())
        if not match:
            continue
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
        domain = clock_domain(inst)
        if domain is None:
            fail(f"cannot trace the clock of {inst.getName()} to a clock port")
        groups[domain, match.group(1)].append(inst)
    if not groups:
        fail("no scan flops in the design")

    scan_in = port_bits(block, "scan_in")
    scan_out = port_bits(block, "scan_out")
    scan_en = block.findBTerm("scan_en")
    if not scan_in or len(scan_in) != len(scan_out) or scan_en is None:
        fail(f"expected scan_en and equal scan_in and scan_out buses, "
             f"found {len(scan_in)} scan_in and {len(scan_out)} scan_out bits")

    # CHAIN COUNT
    # Each group gets the chains that its length needs, and the spare ports
    # go one at a time to the group with the longest chains.
    chains = {key: math.ceil(len(flops) / max_chain) for key, flops in groups.items()}
    if sum(chains.values()) > len(scan_in):
        counts = ", ".join(f"{len(flops)} on {domain}" for (domain, edge), flops in sorted(groups.items()))
        fail(f"{counts} scan flops need {sum(chains.values())} chains of at most {max_chain}, "
             f"but the design has {len(scan_in)} scan ports")
    while sum(chains.values()) < len(scan_in):
        longest = max(chains, key=lambda key: len(groups[key]) / chains[key])
        chains[longest] += 1

    # PARTITION BY LOCATION
    # Each group is cut into vertical strips of equal flop count, one chain a
    # strip, and each strip is walked as a serpentine of 2.7 um bands.
    ordered = []
    for key in sorted(groups):
        flops = sorted(groups[key], key=lambda inst: location(inst)[0])
        count = chains[key]
        for index in range(count):
            strip = flops[len(flops) * index // count:len(flops) * (index + 1) // count]
            ordered.append((key, order_chain(strip, 2.7 * dbu)))

    # PORT BUFFERS
    # Every scan port gets a buffer just inside the core, level with its pin,
    # so that the port sees one gate and repair can treat the long nets.
    buffer_master = db.findMaster(buffer_cell)
    if buffer_master is None:
        fail(f"no {buffer_cell} for the scan ports")
    core = block.getCoreArea()

    def port_buffer(term, name):
        buffer = odb.dbInst.create(block, buffer_master, name)
        pin = term.getBBox()
        x = min(max(pin.xMin(), core.xMin()), core.xMax() - buffer_master.getWidth())
        y = min(max(pin.yMin(), core.yMin()), core.yMax() - buffer_master.getHeight())
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        source = next(pin for pin in buffer.getITerms() if pin.isInputSignal())
        sink = next(pin for pin in buffer.getITerms() if pin.isOutputSignal())
        return source, sink

    # scan_en keeps its present loads, the clock gates' test enables, behind
    # the new buffer.
    source, sink = port_buffer(scan_en, "scan_en_buffer")
    enable_net = odb.dbNet.create(block, "scan_en_buffered")
    for term in list(scan_en.getNet().getITerms()):
        term.connect(enable_net)
    source.connect(scan_en.getNet())
    sink.connect(enable_net)

    # STITCH
    report_lines = []
    for index, ((domain, edge), flops) in enumerate(ordered):
        chain_in = scan_in[index]
        if chain_in.getNet() is None:
            fail(f"{chain_in.getName()} has no net")
        if chain_in.getNet().getITermCount():
            fail(f"{chain_in.getName()} already drives {chain_in.getNet().getITermCount()} pins")
        source, sink = port_buffer(chain_in, f"scan_in_buffer_{index}")
        source.connect(chain_in.getNet())
        previous = odb.dbNet.create(block, f"scan_in_{index}_buffered")
        sink.connect(previous)
        for inst in flops:
            inst.findITerm("SE").connect(enable_net)
            inst.findITerm("SI").connect(previous)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
                output.connect(net)
            previous = output.getNet()

        chain_out = scan_out[index]
        old_net = chain_out.getNet()
        chain_out.disconnect()
        out_net = odb.dbNet.create(block, f"scan_out_{index}_net")
        chain_out.connect(out_net)
        source, sink = port_buffer(chain_out, f"scan_out_buffer_{index}")
        source.connect(previous)
        sink.connect(out_net)

        # The tie cell that held the port low goes once nothing else uses it.
        if old_net is not None and not old_net.getBTerms():
            cells = [term.getInst() for term in old_net.getITerms()]
            if all(cell.getMaster().getName().startswith("TIE") for cell in cells):
                for cell in cells:
                    odb.dbInst.destroy(cell)
                odb.dbNet.destroy(old_net)

        report_lines.append(f"{index:5d} {chain_in.getName():12s} {chain_out.getName():13s} "
                            f"{domain:8s} {'rising' if edge == 'H' else 'falling':7s} {len(flops):6d}")
    design.evalTclString("global_connect")

    # REPORT
    lengths = [len(flops) for key, flops in ordered]
    os.makedirs(reports, exist_ok=True)
    with open(f"{reports}/scan_chains.txt", "w") as report:
        report.write(f"{'chain':>5s} {'input':12s} {'output':13s} {'domain':8s} {'edge':7s} {'flops':>6s}\n")
        report.write("\n".join(report_lines) + "\n")
        for (domain, edge), flops in sorted(groups.items()):
            report.write(f"{domain} {'rising' if edge == 'H' else 'falling'}: {len(flops)} flops "
                         f"in {chains[domain, edge]} chains\n")
        report.write(f"total {sum(lengths)} flops in {len(lengths)} chains, "
                     f"longest {max(lengths)}, shortest {min(lengths)}\n")
    print(f"scan_stitch: {sum(lengths)} flops in {len(lengths)} chains, longest {max(lengths)}")

    design.writeDb(f"{build}/4_stitched.odb")


if __name__ == "__main__":
    main()
