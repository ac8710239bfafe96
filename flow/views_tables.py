#!/usr/bin/env python3

import argparse
import bisect
import re
import sys
from fnmatch import fnmatch

from view_arcs import read_port_arcs

# Interfaces in functional mode: name, ports, budget (ps), clock of the
# budget, clock of the block's registers, period between the two, setup and
# hold uncertainty (ps), all from the constraints
INTERFACES = [
    ("match input stream", ["match_in_*"], 420.0, "clk", "clk", 937.5, 28.0, 8.0),
    ("match output stream", ["match_out_*"], 420.0, "clk", "clk", 937.5, 28.0, 8.0),
    ("AXI4 read master", ["m_axi_*"], 375.0, "clk", "clk", 937.5, 28.0, 8.0),
    ("NoC pass-through", ["noc_in*", "noc_out*"], 470.0, "clk", "clk", 937.5, 28.0, 8.0),
    ("AXI4-Lite slave", ["s_axil_*"], 750.0, "ctl_clk", "ctl_clk", 1875.0, 56.0, 8.0),
    ("scan ports, clk chains", ["scan_in*", "scan_out*"], 420.0, "clk", "clk", 937.5, 28.0, 8.0),
]
# The ctl_clk chain's scan ports are timed against clk, so they cross domains.
CROSSING = {"input": ("scan ports, ctl_clk chain", ["scan_in*"], 420.0, "clk", "ctl_clk", 937.5, 76.0, 28.0),
            "output": ("scan ports, ctl_clk chain", ["scan_out*"], 420.0, "clk", "ctl_clk", 937.5, 48.0, 28.0)}
CLOCKS = ["clk", "ctl_clk"]
# Interface names of flow/port_slacks.tcl
SLACK_NAMES = {"match_input_stream": "match input stream", "match_output_stream": "match output stream",
               "axi4_read_master": "AXI4 read master", "noc_pass_through": "NoC pass-through",
               "axi4_lite_slave": "AXI4-Lite slave", "scan_clk_chains": "scan ports, clk chains",
               "scan_ctl_clk_chain": "scan ports, ctl_clk chain"}
LOAD_FF = 5.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the LEF view")
    parser.add_argument("--lib", nargs=3, action="append", metavar=("CORNER", "LIBERTY", "ARRIVALS"), required=True,
                        help="a Liberty view and the mean clock arrivals written with it")
    parser.add_argument("--min-lib", nargs=2, action="append", metavar=("CORNER", "LIBERTY"), required=True,
                        help="the min view of a corner (clock-to-output of the hold paths)")
    parser.add_argument("--slacks", nargs=2, action="append", metavar=("CORNER", "REPORT"), required=True,
                        help="the block's own port slacks of a corner (flow/port_slacks.tcl), set beside the models")
    parser.add_argument("--arcs", nargs=2, action="append", metavar=("CORNER", "REPORT"), required=True,
                        help="the block's port arc report of a corner (flow/port_slacks.tcl), for the delay of the "
                             "driving cell to each input pin and of each clock port's driving cell")
    parser.add_argument("--run", required=True, help="run name quoted in the output")
    parser.add_argument("--update", help="a document whose generated tables are replaced in place")
    return parser.parse_args()


# LEF PINS
def read_pins(path):
    """Die size and {pin: (layer, [rect])} of the LEF view"""
    pins = {}
    size = None
    pin = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, [float(value) for value in words[1:5]]))
    return size, pins


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    sides = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(sides, key=sides.get)


def pin_rows(size, pins):
    groups = {}
    for pin, shapes in pins.items():
        if pin in ("VDD", "VSS"):
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, size)
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        key = (pin.split("[")[0], edge, layer)
        groups.setdefault(key, []).append(along)
    rows = []
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    for (group, edge, layer), positions in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]))):
        rows.append([f"``{group}``", edge, layer, str(len(positions)),
                     f"{min(positions):.2f} to {max(positions):.2f}" if len(positions) > 1 else f"{positions[0]:.2f}"])
    return rows


def supply_rows(pins):
    rows = []
    for name in ("VDD", "VSS"):
        shapes = pins.get(name, [])
        layers = sorted({layer for layer, _ in shapes})
        centres = sorted((rect[0] + rect[2]) / 2 for _, rect in shapes)
        widths = sorted({round(rect[2] - rect[0], 3) for _, rect in shapes})
        pitch = min(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
        rows.append([name, " ".join(layers), str(len(shapes)), " ".join(f"{width:.2f}" for width in widths),
                     f"{pitch:.2f}", f"{centres[0]:.2f}" if centres else "-"])
    return rows


# LIBERTY
def read_arcs(path):
    """Port arcs of the timing model, {pin: [{related, type, tables}]}, and {pin: capacitance}"""
    arcs = {}
    capacitances = {}
    pin = None
    arc = None
    table = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = match.group(1)
                arcs.setdefault(pin, [])
                arc = None
                continue
            # A bus carries a capacitance of its own ahead of its pins.
            if text.startswith("bus("):
                pin = arc = None
                continue
            match = re.match(r"capacitance\s*:\s*([-+0-9.eE]+)\s*;", text)
            if match and pin and arc is None and pin not in capacitances:
                capacitances[pin] = float(match.group(1))
                continue
            if text.startswith("timing()"):
                arc = {"related": None, "type": None, "tables": {}}
                arcs[pin].append(arc)
                continue
            if arc is None:
                continue
            match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                arc["type"] = match.group(1)
            match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", text)
            if match:
                table = match.group(1)
                arc["tables"][table] = {"index": None, "values": None}
            match = re.match(r'index_1\("([^"]+)"\)', text)
            if match and table:
                arc["tables"][table]["index"] = [float(value) for value in match.group(1).split(",")]
            match = re.match(r'values\("([^"]+)"\)', text)
            if match and table:
                arc["tables"][table]["values"] = [float(value) for value in match.group(1).split(",")]
                table = None
    return arcs, capacitances


def at_load(table, load=None):
    index, values = table["index"], table["values"]
    if len(values) == 1:
        return values[0]
    if index is None or len(index) != len(values) or load is None:
        raise SystemExit("views_tables.py: a table of several values without a matching load index")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_drives(inputs):
    """{(port, edge, check, capture clock): delay of the driving cell to the pin} of the arc report's inputs"""
    drives = {}
    for arc in inputs:
        key = (arc["port"], arc["edge"], arc["check"], arc["capture"])
        drives[key] = max(arc["drive"], drives.get(key, arc["drive"]))
    return drives


def extreme(arcs, capacitances, patterns, clock, kind, margin_of):
    """(largest arc value, its pin, smallest arc value, its pin, smallest margin, its pin) over the
    interface's pins and both edges; margin_of(pin, edge, value) gives the margin of one arc"""
    names = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}
    tables = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
    largest = shortest = worst = None
    for pin, pin_arcs in arcs.items():
        if not any(fnmatch(pin, pattern) for pattern in patterns):
            continue
        for arc in pin_arcs:
            if arc["type"] != names[kind] or arc["related"] != clock:
                continue
            for name, edge in tables.items():
                if name not in arc["tables"]:
                    continue
                table = arc["tables"][name]
                if kind == "output":
                    # Every timer indexes the table by the net's total
                    # capacitance, which holds the pin's own.
                    if pin not in capacitances:
                        raise SystemExit(f"views_tables.py: the output pin {pin} has no capacitance")
                    value = at_load(table, LOAD_FF + capacitances[pin])
                elif len(table["values"]) != 1:
                    raise SystemExit(f"views_tables.py: the {kind} arc of {pin} to {clock} is not a single value")
                else:
                    value = at_load(table)
                margin = margin_of(pin, edge, value)
                if largest is None or value > largest[0]:
                    largest = (value, pin)
                if shortest is None or value < shortest[0]:
                    shortest = (value, pin)
                if worst is None or margin < worst[0]:
                    worst = (margin, pin)
    if largest is None:
        return None
    return largest + shortest + worst


def main():
    args = parse_arguments()
    rows_in, rows_out, rows_clock = [], [], []
    margins = {}
    min_libs = dict(args.min_lib)
    arc_reports = dict(args.arcs)
    for corner, path, arrivals_path in args.lib:
        arcs, capacitances = read_arcs(path)
        if corner not in min_libs or corner not in arc_reports:
            print(f"views_tables.py: no min view or no arc report for corner {corner}", file=sys.stderr)
            return 1
        min_arcs, min_capacitances = read_arcs(min_libs[corner])
        clocks, inputs, _, _ = read_port_arcs(arc_reports[corner])
        drives = read_drives(inputs)
        with open(arrivals_path) as stream:
            arrivals = {words[0]: float(words[1]) for words in map(str.split, stream) if len(words) == 2}
        for clock in CLOCKS:
            tree = {}
            for arc in arcs.get(clock, []):
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree[arc["type"]] = at_load(arc["tables"]["cell_rise"])
            if len(tree) == 2 and clock in arrivals:
                rows_clock.append([f"``{clock}``", corner.upper(), f"{tree['min_clock_tree_path']:.1f}",
                                   f"{arrivals[clock]:.1f}", f"{tree['max_clock_tree_path']:.1f}"])
        for clock in CLOCKS:
            if clock not in arrivals:
                print(f"views_tables.py: {arrivals_path} has no arrival of {clock}", file=sys.stderr)
                return 1
            if abs(arrivals[clock] - clocks[clock]["mean_pin"]) > 0.001:
                print(f"views_tables.py: {arrivals_path} gives {clock} {arrivals[clock]:.3f} ps, "
                      f"{arc_reports[corner]} {clocks[clock]['mean_pin']:.3f} ps", file=sys.stderr)
                return 1

        # Each clock's arcs count from its own pin. The pins keep the offset
        # of the block's own timing (the mid delay of each clock port's
        # driving cell), so the ctl_clk chain's margins hold it too.
        pins = {clock: clocks[clock]["pin"] for clock in CLOCKS}

        def drive(pin, edge, check, clock):
            key = (pin, edge, check, clock)
            if key not in drives:
                raise SystemExit(f"views_tables.py: no driving cell delay for {' '.join(key)} in {arc_reports[corner]}")
            return drives[key]

        for name, patterns, budget, reference, clock, period, setup_uncertainty, hold_uncertainty in \
                INTERFACES + [CROSSING["input"]]:
            arrival = arrivals[reference]
            launch, capture = pins[reference], pins[clock]
            # A chip timer lets the neighbour launch at its clock pin plus the
            # mean arrival plus the budget and adds the driving cell's delay
            # to the pin.
            setup = extreme(arcs, capacitances, patterns, clock, "setup",
                            lambda pin, edge, value: capture + period - setup_uncertainty - value
                            - (launch + arrival + budget + drive(pin, edge, "setup", clock)))
            hold = extreme(arcs, capacitances, patterns, clock, "hold",
                           lambda pin, edge, value: launch + arrival + drive(pin, edge, "hold", clock)
                           - (capture + value + hold_uncertainty))
            if setup and hold:
                margins[(name, corner.upper(), "input setup")] = setup[4]
                margins[(name, corner.upper(), "input hold")] = hold[4]
                rows_in.append([name, corner.upper(), f"{budget:.0f}", f"{arrival:.1f}",
                                f"{setup[0]:.1f}", f"{setup[4]:.1f}", f"{hold[0]:.1f}", f"{hold[4]:.1f}",
                                f"``{setup[5]}``, ``{hold[5]}``"])

        for name, patterns, budget, reference, clock, period, setup_uncertainty, hold_uncertainty in \
                INTERFACES + [CROSSING["output"]]:
            arrival = arrivals[reference]
            launch, capture = pins[clock], pins[reference]
            output = extreme(arcs, capacitances, patterns, clock, "output",
                             lambda pin, edge, value: capture + arrival + period - setup_uncertainty - budget
                             - (launch + value))
            # Hold at an output, from the min view: the neighbour captures at
            # the mean arrival with an output delay of 0.
            hold = extreme(min_arcs, min_capacitances, patterns, clock, "output",
                           lambda pin, edge, value: launch + value - (capture + arrival + hold_uncertainty))
            if output and hold:
                margins[(name, corner.upper(), "output setup")] = output[4]
                margins[(name, corner.upper(), "output hold")] = hold[4]
                rows_out.append([name, corner.upper(), f"{budget:.0f}", f"{arrival:.1f}",
                                 f"{output[0]:.1f}", f"{output[4]:.1f}", f"{hold[2]:.1f}",
                                 f"{hold[4]:.1f}", f"``{output[5]}``, ``{hold[5]}``"])

    if not (rows_in and rows_out and rows_clock):
        print("views_tables.py: the Liberty views have no port or clock tree arcs", file=sys.stderr)
        return 1
    size, pins = read_pins(args.lef)
    if size is None or not pins:
        print(f"views_tables.py: {args.lef} has no macro size or pins", file=sys.stderr)
        return 1
    lef_note = f"from the LEF view of run {args.run}"
    liberty_note = f"from the Liberty views of run {args.run}"
    tables = {
        "Signal pins (positions along the edge in um)":
            table("Signal pins (positions along the edge in um)", lef_note,
                  ["ports", "edge", "layer", "pins", "position"], pin_rows(size, pins)),
        "Supply pins (um)":
            table("Supply pins (um)", lef_note,
                  ["net", "layer", "straps", "width", "pitch", "first strap centre at x"], supply_rows(pins)),
        "Clock insertion delay, rising edge (ps)":
            table("Clock insertion delay, rising edge (ps)", liberty_note,
                  ["clock", "corner", "shortest", "mean", "longest"], rows_clock),
        "Inputs (ps)":
            table("Inputs (ps)", liberty_note,
                  ["interface", "corner", "budget", "mean arrival", "largest setup arc", "setup margin",
                   "largest hold arc", "hold margin", "worst pins (setup, hold)"], rows_in),
        "Outputs (ps)":
            table("Outputs (ps)", liberty_note + " (clock to output at 5 fF plus the pin's own capacitance; hold from "
                                               "the min views)",
                  ["interface", "corner", "budget", "mean arrival", "longest clock to output", "setup margin",
                   "shortest clock to output", "hold margin", "worst pins (setup, hold)"],
                  rows_out),
    }
    rows_compare = compare_rows(margins, args.slacks)
    if rows_compare is None:
        return 1
    title = "Timing models against the block's own port timing (ps)"
    tables[title] = table(title, f"from the Liberty views and the port slacks of run {args.run}",
                          ["interface", "corner", "check", "model margin", "block slack", "model minus block",
                           "block's worst pin"], rows_compare)
    if args.update:
        update(args.update, tables)
    else:
        print("\n\n".join("\n".join(lines) for lines in tables.values()))
    return 0


def read_slacks(reports):
    """{(interface, corner, check): (slack, pin)} of port_slacks.tcl reports, or None on an unparsed line"""
    slacks = {}
    for corner, path in reports:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4 or words[0] not in SLACK_NAMES:
                    print(f"views_tables.py: {path}: unparsed line: {line.rstrip()}", file=sys.stderr)
                    return None
                check = words[1].replace("_", " ")
                slacks[(SLACK_NAMES[words[0]], corner.upper(), check)] = (float(words[2]), words[3])
    return slacks


def compare_rows(margins, reports):
    """Rows of model margin, block slack and the difference, or None where a report, line or margin is missing"""
    slacks = read_slacks(reports)
    if slacks is None:
        return None
    rows = []
    checks = ["input setup", "input hold", "output setup", "output hold"]
    for key in sorted(margins, key=lambda key: (key[1] != "SS", list(SLACK_NAMES.values()).index(key[0]),
                                                checks.index(key[2]))):
        if key not in slacks:
            print(f"views_tables.py: no block slack for {' '.join(key)}", file=sys.stderr)
            return None
        slack, pin = slacks[key]
        rows.append([key[0], key[1], key[2], f"{margins[key]:.1f}", f"{slack:.1f}", f"{margins[key] - slack:.1f}",
                     f"``{pin}``"])
    return rows


def table(title, note, header, rows):
    lines = [f".. Generated by flow/views_tables.py {note}.", "", f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def update(path, tables):
    """Replace every generated table of the document by the one of the same title."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    output = []
    index = 0
    replaced = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith(".. Generated by flow/views_tables.py"):
            output.append(line)
            index += 1
            continue
        title = lines[index + 2].split("::", 1)[1].strip() if index + 2 < len(lines) else ""
        if title not in tables:
            raise SystemExit(f"views_tables.py: {path} has a generated table '{title}' that is not made any more")
        index += 3
        while index < len(lines) and (lines[index].startswith(" ") or lines[index] == ""):
            if lines[index] == "" and index + 1 < len(lines) and not lines[index + 1].startswith(" "):
                break
            index += 1
        output.extend(tables.pop(title))
        replaced += 1
    if tables:
        raise SystemExit(f"views_tables.py: {path} has no place for {', '.join(tables)}")
    with open(path, "w") as stream:
        stream.write("\n".join(output))
    print(f"views_tables.py: {replaced} tables of {path} replaced")


if __name__ == "__main__":
    sys.exit(main())
