#!/usr/bin/env python3
import argparse
import re
import sys

from view_arcs import read_port_arcs

# Both timers write their times to 0.001 ps, and a residual adds up eight of
# them.
TOLERANCE_PS = 0.01
KINDS = {"setup": ("input setup", "output setup"), "hold": ("input hold", "output hold")}


def fail(message):
    raise SystemExit(f"views_sta.py: {message}")


# WRAPPER TIMING
def read_wrapper_arcs(path):
    run, clocks, paths, excluded, total = None, {}, {}, {}, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if number == 1 and line.startswith("# OpenSTA "):
                run = line[2:].strip()
                continue
            try:
                if words[0] == "clock" and len(words) == 5:
                    early, late, insertion = map(float, words[2:])
                    clocks[words[1]] = {"early": early, "late": late, "insertion": insertion}
                    continue
                if words[0] == "input" and len(words) == 10:
                    port, edge, check, capture, launch = words[1:6]
                    timing = {"slack": float(words[6]), "drive": float(words[7])}
                elif words[0] == "output" and len(words) == 8:
                    port, edge, check, launch, capture = words[1:6]
                    timing = {"slack": float(words[6])}
                elif words[0] == "excluded" and len(words) >= 5:
                    excluded.setdefault(words[1], " ".join(words[4:]))
                    continue
                elif words[0] == "end" and len(words) == 2:
                    total = int(words[1])
                    continue
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            key = (words[0], port, edge, check, launch, capture)
            if key in paths:
                fail(f"{path}:{number}: a second line for {' '.join(key)}")
            paths[key] = timing
    if run is None:
        fail(f"{path} does not say what was run on its first line")
    if total is None or total != len(paths):
        fail(f"{path} ends before its last line, or counts {total} paths for {len(paths)}")
    for clock in ("clk", "ctl_clk"):
        if clock not in clocks:
            fail(f"{path} has no line for clock {clock}")
    return run, clocks, paths, excluded


def session_problems(log):
    problems = []
    written = False
    with open(log) as stream:
        for line in stream:
            if re.search(r"\b(Warning|Error)\b", line):
                problems.append(f"the timer reported: {line.strip()}")
            if re.match(r"views_sta: .* written, \d+ port paths", line):
                written = True
    if not written:
        problems.append(f"{log} does not end with the written port arcs")
    return problems


# BLOCK TIMING
def block_paths(path):
    clocks, inputs, outputs, excluded = read_port_arcs(path)
    paths = {}
    for direction, arcs in (("input", inputs), ("output", outputs)):
        for arc in arcs:
            key = (direction, arc["port"], arc["edge"], arc["check"], arc["launch"], arc["capture"])
            if key in paths:
                fail(f"{path} has a second line for {' '.join(key)}")
            paths[key] = arc
    return clocks, paths, excluded


# EXPECTED DIFFERENCE
# Wrapper slack less block slack, in two parts. The clock pins: the wrapper's
# early or late arrival at each clock pin against the mid arrival that the
# block's arcs count from; within one clock it is the spread of the wrapper's
# own clock driver, counted a second time. The data driving cell: the
# block's driver into its port net against the wrapper's driver into the
# model's pin capacitance.
def expected(key, block, wrapper, block_clocks, wrapper_clocks):
    direction, _, _, check, launch, capture = key

    def shift(clock, side):
        pin = (block_clocks[clock]["drive_early"] + block_clocks[clock]["drive_late"]) / 2
        return wrapper_clocks[clock][side] - pin

    if direction == "input" and check == "setup":
        return shift(capture, "early") - shift(launch, "late"), block["drive"] - wrapper["drive"]
    if direction == "input":
        return shift(launch, "early") - shift(capture, "late"), wrapper["drive"] - block["drive"]
    if check == "setup":
        return shift(capture, "late") - shift(launch, "late"), 0.0
    return shift(launch, "early") - shift(capture, "early"), 0.0


def span(rows, column):
    low = min(rows, key=lambda row: row[column])
    high = max(rows, key=lambda row: row[column])
    return (f"{low[column]:+.3f} ({low[0][1]} {low[0][2]}) to {high[column]:+.3f} ({high[0][1]} {high[0][2]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=sorted(KINDS))
    parser.add_argument("--view", required=True, help="the view whose arcs this check judges")
    parser.add_argument("--block", required=True, help="the block's per-arc report of make port-slacks")
    parser.add_argument("--wrapper", required=True, help="the wrapper's per-arc report (flow/views_sta.tcl)")
    parser.add_argument("--log", required=True, help="the log of the timer session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    run, wrapper_clocks, wrapper, wrapper_excluded = read_wrapper_arcs(args.wrapper)
    block_clocks, block, block_excluded = block_paths(args.block)
    problems = session_problems(args.log)
    for clock in ("clk", "ctl_clk"):
        insertion = block_clocks[clock]["mean_pin"]
        if abs(wrapper_clocks[clock]["insertion"] - insertion) > 0.001:
            problems.append(f"the neighbours' {clock} is {wrapper_clocks[clock]['insertion']:.3f} ps after the pin, "
                            f"the block's mean insertion delay is {insertion:.3f} ps")

    # PORTS TIMED ON ONE SIDE ONLY
    for key in sorted(set(block) ^ set(wrapper)):
        if key[3] != args.check:
            continue
        side = "the block times" if key in block else "the wrapper times"
        other = "the wrapper does not" if key in block else "the block does not"
        problems.append(f"{side} {' '.join(key[:4])} from {key[4]} to {key[5]}, {other}")
    for port in sorted(set(block_excluded) | set(wrapper_excluded)):
        if block_excluded.get(port) != wrapper_excluded.get(port):
            problems.append(f"{port}: {block_excluded.get(port, 'timed')} in the block, "
                            f"{wrapper_excluded.get(port, 'timed')} in the wrapper")

    # EVERY ARC
    rows = []
    for key in sorted(set(block) & set(wrapper)):
        if key[3] != args.check:
            continue
        difference = wrapper[key]["slack"] - block[key]["slack"]
        clock, driver = expected(key, block[key], wrapper[key], block_clocks, wrapper_clocks)
        residual = difference - clock - driver
        rows.append((key, wrapper[key]["slack"], block[key]["slack"], difference, clock, driver, residual))
        if residual > TOLERANCE_PS:
            problems.append(f"{' '.join(key[:4])} from {key[4]} to {key[5]}: wrapper {wrapper[key]['slack']:.3f} ps, "
                            f"block {block[key]['slack']:.3f} ps, optimistic by {residual:.3f} ps beyond the "
                            f"expected {clock + driver:+.3f} ps")

    with open(args.report, "w") as stream:
        stream.write(f"# views-sta, {args.check} of every port arc of {args.view} in a one-instance wrapper\n"
                     f"# run: {run}\n"
                     f"# wrapper: BUFx4_ASAP7_75t_R driving every input (clocks too), 5 fF on every output, the "
                     f"specification's budgets from the neighbours' clock at the clock pin plus the mean insertion "
                     f"delay (clk {wrapper_clocks['clk']['insertion']:.3f} ps, ctl_clk "
                     f"{wrapper_clocks['ctl_clk']['insertion']:.3f} ps), the constraints' uncertainties, 5% derates "
                     f"on the driving cells and wires and none on the model\n"
                     f"# compared with: {args.block} (the block's own port timing, SLACK)\n"
                     f"# session log: {args.log}, read for warnings and errors\n"
                     f"# columns (ps): port edge check launch capture wrapper block difference clock_pins "
                     f"driving_cell residual; difference = wrapper - block = clock_pins + driving_cell + residual\n"
                     f"# judged: a residual above {TOLERANCE_PS} ps (optimistic) fails\n")
        for key, wrapper_slack, block_slack, difference, clock, driver, residual in rows:
            stream.write(f"{key[1]} {key[2]} {key[0]}_{key[3]} {key[4]} {key[5]} {wrapper_slack:.3f} "
                         f"{block_slack:.3f} {difference:+.3f} {clock:+.3f} {driver:+.3f} {residual:+.3f}\n")
        for kind in KINDS[args.check]:
            selected = [row for row in rows if f"{row[0][0]} {row[0][3]}" == kind]
            if not selected:
                problems.append(f"no {kind} arc was compared")
                continue
            ports = len({row[0][1] for row in selected})
            optimistic = [row for row in selected if row[3] > TOLERANCE_PS]
            driver = f"data driving cell {span(selected, 5)}; " if kind.startswith("input") else ""
            stream.write(f"{kind}: {len(selected)} arcs of {ports} ports; difference {span(selected, 3)}; "
                         f"optimistic at {len(optimistic)} arcs; clock pins {span(selected, 4)}; {driver}"
                         f"residual {span(selected, 6)}\n")
        bounded = sorted(port for port, reason in block_excluded.items() if reason.startswith("path delay bound"))
        untimed = sorted(port for port, reason in block_excluded.items() if reason == "no timed path")
        stream.write(f"not compared: {' '.join(bounded)} (bounded by set_max_delay in both, no clocked arc)\n")
        stream.write(f"no timed path in either: {len(untimed)} ports ({' '.join(untimed)})\n")
        for problem in problems:
            stream.write(f"FAIL {problem}\n")
        stream.write("FAIL\n" if problems else "PASS\n")

    if problems:
        for problem in problems[:20]:
            print(f"views_sta.py: {problem}", file=sys.stderr)
        print(f"views_sta.py: {args.view}: {len(problems)} problems, see {args.report}", file=sys.stderr)
        return 1
    print(f"views_sta.py: {args.view}: every {args.check} arc agrees with the block's timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
