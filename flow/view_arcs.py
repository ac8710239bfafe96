#!/usr/bin/env python3
"""Port arcs of the timing models, from the block's own port timing.

OpenSTA's write_timing_model leaves the constraints' derates out of every arc
and knows nothing of the reference register that the port budgets count
from, so its input arcs were optimistic against the block's own port timing
(run r25). This step takes the model writer's Liberty and replaces the value
of every port arc by the one that the block's own timing gives
(flow/port_slacks.tcl, with the specification's driving cell and load):

  setup(P, edge, C) = DATA + LIBRARY - (CAPTURE_CLOCK - PIN(C)) + REF_LATE(L) - MEAN(L)
  hold(P, edge, C)  = (CAPTURE_CLOCK - PIN(C)) + LIBRARY - DATA - REF_EARLY(L) + MEAN(L)
  clock-to-output(P, edge) at the specification's load
                    = ARRIVAL - PIN(L) - REF_LATE(C) + MEAN(C)

(the timer takes the reference register's late arrival in every max path,
for the external arrival of an input and for the required time of an
output, and its early arrival in every min path), with MEAN the mean
register clock arrival, PIN the mid delay of the clock port's driving cell
(MEAN - PIN is the mean insertion delay counted from the clock pin), the
launch clock L and the capture clock C. Every clock arrival inside the block
counts from its own clock pin, so the arcs between the two clocks (the
ctl_clk scan chain) carry no skew of the block's two clock port drivers. A
chip timer that lets the neighbour launch at its clock pin's arrival plus
MEAN - PIN plus the budget, and adds the driving cell's delay to the pin,
then gets the block's own slack at every arc, less the early-to-late spread
of its own clock driver (about 7 ps at SS with a BUFx4, counted in the arc
and again by the chip). Clock-to-output tables keep the writer's slope over
load and are shifted to the value above at the specification's load plus
the pin's own capacitance, since the writer and every reader index them by
the total capacitance of the net; transition tables stay as written. A
Liberty arc has one clock-to-output table for setup and hold, so each corner
has a second, min view (read_liberty -min) whose tables come from the
block's hold paths:
  clock-to-output(P, edge) = ARRIVAL - PIN(L) - REF_EARLY(C) + MEAN(C)

Commands:
  write --liberty IN --arcs REPORT --out OUT [--arrivals FILE] [--min]
      writes the model (or the min view) and the mean arrivals (clock, ps)
  check --liberty VIEW --arcs REPORT --slacks INTERFACE_REPORT --report FILE [--min]
      fails on any port arc of the view that is optimistic against the
      block's port timing by more than the tolerance, on an arc of the block
      that the view lacks, and on a view arc that the block does not time

The check reads the same port timing as the writer: it shows that the view
as delivered carries the block's port timing at every arc (a stale, altered
or hand-edited view fails), not that a second timer agrees."""

import argparse
import bisect
import re
import sys

LOAD_FF = 5.0
# Times are written to 0.001 ps in the report and 0.00001 ps in the Liberty,
# so two equal values may differ by rounding only.
TOLERANCE_PS = 0.01


def fail(message):
    raise SystemExit(f"view_arcs.py: {message}")


# BLOCK PORT TIMING
def read_port_arcs(path):
    clocks, inputs, outputs, excluded = {}, [], [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "clock" and len(words) == 9:
                    mean, early, late, ref_early, ref_late = map(float, words[2:7])
                    clocks[words[1]] = {"mean": mean, "pin": (early + late) / 2,
                                        "mean_pin": mean - (early + late) / 2, "ref_early": ref_early,
                                        "ref_late": ref_late, "drive_early": early, "drive_late": late,
                                        "slew_rise": float(words[7]), "slew_fall": float(words[8])}
                elif words[0] == "input" and len(words) == 11:
                    port, edge, check, capture, launch = words[1:6]
                    slack, drive, data, library, capture_clock = map(float, words[6:11])
                    inputs.append({"port": port, "edge": edge, "check": check, "capture": capture,
                                   "launch": launch, "slack": slack, "drive": drive, "data": data,
                                   "library": library, "capture_clock": capture_clock})
                elif words[0] == "output" and len(words) == 8:
                    port, edge, check, launch, capture = words[1:6]
                    outputs.append({"port": port, "edge": edge, "check": check, "launch": launch,
                                    "capture": capture, "slack": float(words[6]), "arrival": float(words[7])})
                elif words[0] == "excluded" and len(words) >= 5:
                    excluded.setdefault(words[1], " ".join(words[4:]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for clock in ("clk", "ctl_clk"):
        if clock not in clocks:
            fail(f"{path} has no line for clock {clock}")
    if not inputs or not outputs:
        fail(f"{path} has no input or no output paths")
    return clocks, inputs, outputs, excluded


def needed_arcs(clocks, inputs, outputs):
    """{(pin, related clock, timing type, edge): value in ps} that the block's timing gives"""
    needed = {}

    def keep(key, value):
        # Several launch clocks (or capture clocks) for one arc: the largest
        # value, the pessimistic one, is kept.
        needed[key] = max(value, needed.get(key, value))

    for arc in inputs:
        launch, capture = clocks.get(arc["launch"]), clocks.get(arc["capture"])
        if launch is None or capture is None:
            fail(f"no clock line for {arc['launch']} or {arc['capture']}")
        tree = arc["capture_clock"] - capture["pin"]
        if arc["check"] == "setup":
            value = arc["data"] + arc["library"] - tree + launch["ref_late"] - launch["mean"]
            keep((arc["port"], arc["capture"], "setup_rising", arc["edge"]), value)
        elif arc["check"] == "hold":
            value = tree + arc["library"] - arc["data"] - launch["ref_early"] + launch["mean"]
            keep((arc["port"], arc["capture"], "hold_rising", arc["edge"]), value)
        else:
            fail(f"unknown check {arc['check']}")
    for arc in outputs:
        if arc["check"] != "setup":
            continue
        launch, capture = clocks.get(arc["launch"]), clocks.get(arc["capture"])
        if launch is None or capture is None:
            fail(f"no clock line for {arc['launch']} or {arc['capture']}")
        value = arc["arrival"] - launch["pin"] - capture["ref_late"] + capture["mean"]
        keep((arc["port"], arc["launch"], "rising_edge", arc["edge"]), value)
    return needed


def shortest_outputs(clocks, outputs):
    """{(pin, launch clock, rising_edge, edge): clock-to-output of the block's hold paths, counted as above}"""
    shortest = {}
    for arc in outputs:
        if arc["check"] != "hold":
            continue
        value = arc["arrival"] - clocks[arc["launch"]]["pin"] - clocks[arc["capture"]]["ref_early"] + \
            clocks[arc["capture"]]["mean"]
        key = (arc["port"], arc["launch"], "rising_edge", arc["edge"])
        shortest[key] = min(value, shortest.get(key, value))
    return shortest


# LIBERTY
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def walk(lines):
    """Yield (line number, arc key, pin capacitance, table index, values) for every values() line of a port arc"""
    pin = related = kind = table = capacitance = None
    index = None
    for number, line in enumerate(lines):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin, related, kind, table, capacitance = match.group(1), None, None, None, None
            continue
        match = re.match(r"capacitance\s*:\s*([-+0-9.eE]+)\s*;", text)
        if match and related is None and capacitance is None:
            capacitance = float(match.group(1))
            continue
        if text.startswith("timing()"):
            related = kind = table = None
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(\w+)\(", text)
        if match and match.group(1) in TABLES or (match and match.group(1).endswith("_transition")):
            table = match.group(1)
            index = None
            continue
        match = re.match(r'index_1\("([^"]+)"\)', text)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
            continue
        match = re.match(r'values\("([^"]+)"\)', text)
        if match and table in TABLES and kind in ("setup_rising", "hold_rising", "rising_edge"):
            values = [float(value) for value in match.group(1).split(",")]
            yield number, (pin, related, kind, TABLES[table]), capacitance, index, values


def view_arcs(lines):
    arcs = {}
    for number, key, capacitance, index, values in walk(lines):
        if key[2] != "rising_edge" and len(values) != 1:
            fail(f"the constraint arc {key} is not scalar")
        if key[2] == "rising_edge" and (index is None or len(index) != len(values)):
            fail(f"the clock-to-output table {key} has no load index")
        if key[2] == "rising_edge" and capacitance is None:
            fail(f"the output pin {key[0]} has no capacitance ahead of its arcs")
        value = values[0] if key[2] != "rising_edge" else at_load(index, values, LOAD_FF + capacitance)
        arcs.setdefault(key, []).append((number, index, values, value))
    return arcs


def write(args):
    clocks, inputs, outputs, excluded = read_port_arcs(args.arcs)
    needed = needed_arcs(clocks, inputs, outputs)
    if args.min:
        # The min view: clock-to-output from the block's hold paths
        for key, value in shortest_outputs(clocks, outputs).items():
            if key not in needed:
                fail(f"the output {key} has a hold path and no setup path")
            needed[key] = value
    with open(args.liberty) as stream:
        lines = stream.read().split("\n")
    arcs = view_arcs(lines)
    if not arcs:
        fail(f"{args.liberty} has no port arcs")
    left = []
    for key, entries in arcs.items():
        if key not in needed:
            if excluded.get(key[0], "").startswith("path delay bound"):
                left.append(key)
                continue
            fail(f"the model writer gave an arc {key} that the block does not time")
        for number, index, values, value in entries:
            if key[2] == "rising_edge":
                shift = needed[key] - value
                new = [old + shift for old in values]
            else:
                new = [needed[key]]
            indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
            lines[number] = indent + 'values("' + ",".join(f"{value:.5f}" for value in new) + '");'
    missing = [key for key in needed if key not in arcs]
    if missing:
        fail(f"{len(missing)} arcs of the block's timing have no arc in {args.liberty} (first: {missing[:3]})")
    paths = "hold" if args.min else "setup"
    header = (f"  comment : \"Port arcs from the block's own timing (flow/view_arcs.py): inputs driven by the "
              f"specification's driving cell, clock-to-output from the {paths} paths at {LOAD_FF:g} fF outside the pin; arcs of "
              f"ports bounded by set_max_delay as written by OpenSTA\";")
    for number, line in enumerate(lines):
        if line.strip().startswith("comment"):
            lines[number] = header
            break
    else:
        fail(f"{args.liberty} has no library comment to replace")
    match = re.match(r"library \((\w+)\) \{", lines[0])
    if not match:
        fail(f"{args.liberty} does not start with its library group")
    if args.min:
        lines[0] = f"library ({match.group(1)}_min) {{"
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    if args.arrivals:
        with open(args.arrivals, "w") as stream:
            for clock in ("clk", "ctl_clk"):
                stream.write(f"{clock} {clocks[clock]['mean_pin']:.3f}\n")
    print(f"view_arcs.py: {args.out}: {sum(len(entries) for entries in arcs.values())} arc tables written from "
          f"the block's timing, {len(left)} arcs of ports bounded by set_max_delay left as the model writer gave them")
    return 0


def interface_slacks(path):
    worst = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            worst[(words[0], words[1])] = (float(words[2]), words[3])
    return worst


def check(args):
    clocks, inputs, outputs, excluded = read_port_arcs(args.arcs)
    needed = needed_arcs(clocks, inputs, outputs)
    shortest = shortest_outputs(clocks, outputs)
    with open(args.liberty) as stream:
        lines = stream.read().split("\n")
    arcs = view_arcs(lines)
    problems = []
    worst = {}
    not_compared = []
    for key, entries in arcs.items():
        if key not in needed:
            if excluded.get(key[0], "").startswith("path delay bound"):
                not_compared.append(key)
                continue
            problems.append(f"the view has an arc {key} that the block does not time")
            continue
        for _, _, _, value in entries:
            difference = value - needed[key]
            kind = {"setup_rising": "input setup", "hold_rising": "input hold", "rising_edge": "output setup"}[key[2]]
            if args.min and key[2] == "rising_edge":
                # In the min view a clock-to-output longer than the block's
                # shortest path is the optimistic side.
                if key not in shortest:
                    problems.append(f"the view has an arc {key} whose port has no hold path")
                    continue
                difference = shortest[key] - value
                kind = "output hold"
            if kind not in worst or difference < worst[kind][0]:
                worst[kind] = (difference, key)
            if difference < -TOLERANCE_PS:
                block = shortest[key] if kind == "output hold" else needed[key]
                problems.append(f"{key[0]} {key[2]} {key[3]} to {key[1]}: {value:.3f} ps in the view, "
                                f"{block:.3f} ps from the block, optimistic by {-difference:.3f} ps")
    for key in needed:
        if key not in arcs:
            problems.append(f"the view lacks the arc {key}")
    # The per-arc report and the interface report come from two queries of
    # the same session; their worst slacks must agree.
    interfaces = interface_slacks(args.slacks)
    for (interface, check_name), (slack, port) in interfaces.items():
        direction, kind = check_name.split("_")
        paths = inputs if direction == "input" else outputs
        slacks = [path["slack"] for path in paths if path["port"] == port and path["check"] == kind]
        if not slacks:
            problems.append(f"the worst port {port} of {interface} {check_name} has no path in the arc report")
        elif abs(min(slacks) - slack) > 0.051:
            problems.append(f"{interface} {check_name}: {slack:.1f} ps in the interface report, "
                            f"{min(slacks):.3f} ps in the arc report at {port}")
    with open(args.report, "w") as stream:
        stream.write(f"# {args.liberty} against {args.arcs}: view arc minus the block's arc (ps), worst of each "
                     f"kind; tolerance {TOLERANCE_PS} ps\n")
        kinds = ("input setup", "input hold", "output hold" if args.min else "output setup")
        for kind in kinds:
            if kind not in worst:
                problems.append(f"the view has no {kind} arc")
                continue
            difference, key = worst[kind]
            count = sum(1 for key2 in needed if {"input setup": "setup_rising", "input hold": "hold_rising",
                                                   "output setup": "rising_edge",
                                                   "output hold": "rising_edge"}[kind] == key2[2])
            stream.write(f"{kind}: {count} arcs, worst {difference:+.3f} at {key[0]} {key[3]} to {key[1]}\n")
        for key in not_compared:
            stream.write(f"not compared: {key[0]} {key[2]} {key[3]} to {key[1]} ({excluded[key[0]]})\n")
        # One clock-to-output table serves setup and hold at the chip. It is
        # taken from the setup paths, so hold at an output reads optimistic
        # where the block's shortest path is shorter; the figure is written,
        # not judged.
        if args.min:
            stream.write("not judged: output setup; the min view's clock-to-output comes from the hold paths and "
                         "serves hold only\n")
        else:
            excess = [(entries[0][3] - shortest[key], key) for key, entries in arcs.items()
                      if key[2] == "rising_edge" and key in shortest]
            if not excess:
                problems.append("no output hold path to set beside the clock-to-output arcs")
            else:
                value, key = max(excess)
                stream.write(f"not judged: output hold; the max view's clock-to-output comes from the setup paths "
                             f"and exceeds the block's shortest path by up to {value:.3f} ps ({key[0]} {key[3]}); "
                             f"the min view serves hold\n")
        for problem in problems:
            stream.write(f"FAIL {problem}\n")
        stream.write("FAIL\n" if problems else "PASS\n")
    if problems:
        for problem in problems[:20]:
            print(f"view_arcs.py: {problem}", file=sys.stderr)
        print(f"view_arcs.py: {args.liberty}: {len(problems)} problems", file=sys.stderr)
        return 1
    print(f"view_arcs.py: {args.liberty}: every port arc agrees with the block's timing")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write_parser = commands.add_parser("write")
    write_parser.add_argument("--liberty", required=True)
    write_parser.add_argument("--arcs", required=True)
    write_parser.add_argument("--out", required=True)
    write_parser.add_argument("--arrivals", help="file for the mean arrivals")
    write_parser.add_argument("--min", action="store_true",
                              help="the min view: clock-to-output from the hold paths, for read_liberty -min")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--liberty", required=True)
    check_parser.add_argument("--arcs", required=True)
    check_parser.add_argument("--slacks", required=True)
    check_parser.add_argument("--report", required=True)
    check_parser.add_argument("--min", action="store_true", help="the view is a min view")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
