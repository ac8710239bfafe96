#!/usr/bin/env python3
"""Parts of the difference between the model writer's input arcs and the
block's own port timing, for the run record (make model-trace).

Inputs: for each corner, the traces of flow/model_trace.tcl in the states
full, nodriver and noderate, and the model writer's Liberty of that corner.
The old comparison took the model margin as

  setup:  T - U_setup - ARC_SETUP - MEAN_nodriver - BUDGET
  hold:   MEAN_nodriver - U_hold - ARC_HOLD

(T, U and BUDGET from the constraints, flow/views_tables.py), and the
measured difference is that margin less the block's slack in the full state.
With q the path part d + s - c (setup: data delay from the first pin inside,
library setup time, early capture clock arrival) or c + h - d (hold: late
capture clock, hold time, early data delay), D the delay from the external
arrival to the first pin inside, K the clock port's delay to its load
(early, late, mid), REF the reference register's arrival and MEAN the mean
register arrival, the difference splits exactly into (setup; hold)

  data port driving cell   D_full; -D_full
  clock port driving cell  K_mid - K_early; K_late - K_mid   (full state)
  input transitions        the change of q and of MEAN, each counted from
                           the clock pin, from nodriver to full: the driving
                           cell's slews against the sharp edges at which the
                           model writer takes its arcs
  derates                  q_nodriver - q_noderate
  clock reference          REF_late - MEAN; MEAN - REF_early   (full state)
  CRPR                     minus the timer's removal on the full path
  model writer             q_noderate (capture clock from the clock pin)
                           - ARC: what the
                           writer leaves out against the timer in the same
                           state

and the script prints the sum of the parts beside the measured difference.
A positive part makes the old model optimistic."""

import argparse
import os
import sys
from fnmatch import fnmatch

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_tables import CROSSING, INTERFACES, read_arcs  # noqa: E402

STATES = ("full", "nodriver", "noderate")


def read_trace(path):
    clocks, paths = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "clock" and len(words) == 7:
                mean, early, late, ref_early, ref_late = map(float, words[2:7])
                clocks[words[1]] = {"mean": mean, "early": early, "late": late, "mid": (early + late) / 2,
                                    "ref_early": ref_early, "ref_late": ref_late}
            elif words[0] == "path" and len(words) == 13:
                slack, drive, data, library, capture_clock, crpr = map(float, words[5:11])
                paths[(words[1], words[2], words[3])] = {
                    "endpoint": words[4], "slack": slack, "drive": drive, "data": data, "library": library,
                    "capture_clock": capture_clock, "crpr": crpr, "launch": words[11], "capture": words[12]}
            else:
                raise SystemExit(f"model_trace.py: {path}:{number}: unparsed line: {line.rstrip()}")
    if not clocks or not paths:
        raise SystemExit(f"model_trace.py: {path} has no clock or no path lines")
    return clocks, paths


def constants(port, launch, capture):
    """(budget, period, setup and hold uncertainty) of the interface of a port and pair of clocks"""
    for name, patterns, budget, reference, clock, period, setup_u, hold_u in INTERFACES + [CROSSING["input"]]:
        if reference == launch and clock == capture and any(fnmatch(port, pattern) for pattern in patterns):
            return name, budget, period, setup_u, hold_u
    raise SystemExit(f"model_trace.py: no interface for {port} from {launch} to {capture}")


def writer_arc(arcs, port, capture, check, edge):
    table = "rise_constraint" if edge == "rise" else "fall_constraint"
    kind = "setup_rising" if check == "setup" else "hold_rising"
    for arc in arcs.get(port, []):
        if arc["related"] == capture and arc["type"] == kind and table in arc["tables"]:
            return arc["tables"][table]["values"][0]
    raise SystemExit(f"model_trace.py: the model has no {kind} {edge} arc of {port} to {capture}")


def parts_of(check, states, arc, clock_launch, clock_capture):
    """The parts (name, ps) of the difference, for one path in the three states"""
    full, nodriver, noderate = (states[state][0] for state in STATES)
    launch = {state: states[state][1][clock_launch] for state in STATES}
    capture = {state: states[state][1][clock_capture] for state in STATES}
    if check == "setup":
        q = {state: states[state][0]["data"] + states[state][0]["library"] - states[state][0]["capture_clock"]
             + capture[state]["early"] for state in STATES}
        # The old comparison's mean counted from the clock port without a
        # driving cell; the full state's from the source ahead of the cell.
        mean_shift = (launch["full"]["mean"] - launch["full"]["mid"]) - launch["nodriver"]["mean"]
        return [
            ("data port driving cell", full["drive"]),
            ("clock port driving cell", launch["full"]["mid"] - capture["full"]["early"]),
            ("input transitions", q["full"] - q["nodriver"] + mean_shift),
            ("derates", q["nodriver"] - q["noderate"]),
            ("clock reference", launch["full"]["ref_late"] - launch["full"]["mean"]),
            # The report's line is the change of the required time: a credit
            # for setup is positive there.
            ("CRPR", -full["crpr"]),
            ("model writer", q["noderate"] - arc),
        ]
    q = {state: states[state][0]["capture_clock"] + states[state][0]["library"] - states[state][0]["data"]
         - capture[state]["late"] for state in STATES}
    mean_shift = (launch["full"]["mean"] - launch["full"]["mid"]) - launch["nodriver"]["mean"]
    return [
        ("data port driving cell", -full["drive"]),
        ("clock port driving cell", capture["full"]["late"] - launch["full"]["mid"]),
        ("input transitions", q["full"] - q["nodriver"] - mean_shift),
        ("derates", q["nodriver"] - q["noderate"]),
        ("clock reference", launch["full"]["mean"] - launch["full"]["ref_early"]),
        # A hold credit lowers the required time, so the report's line is
        # negative.
        ("CRPR", full["crpr"]),
        ("model writer", q["noderate"] - arc),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("CORNER", "FULL", "NODRIVER", "NODERATE", "WRITER_LIBERTY"))
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    header = ["port", "corner", "check", "edge", "old model minus block", "data port driving cell",
              "clock port driving cell", "input transitions", "derates", "clock reference", "CRPR", "model writer",
              "sum of the parts"]
    rows = []
    worst_residual = 0.0
    for corner, *paths, liberty in args.corner:
        traces = {state: read_trace(path) for state, path in zip(STATES, paths)}
        arcs = read_arcs(liberty)
        full_clocks, full_paths = traces["full"]
        for key, full in full_paths.items():
            port, check, edge = key
            if any(key not in traces[state][1] for state in STATES):
                raise SystemExit(f"model_trace.py: {' '.join(key)} is missing in a state")
            states = {state: (traces[state][1][key], traces[state][0]) for state in STATES}
            for state in STATES[1:]:
                if traces[state][1][key]["endpoint"] != full["endpoint"]:
                    raise SystemExit(f"model_trace.py: {' '.join(key)} ends elsewhere in state {state}")
            name, budget, period, setup_u, hold_u = constants(port, full["launch"], full["capture"])
            arc = writer_arc(arcs, port, full["capture"], check, edge)
            mean_old = traces["nodriver"][0][full["launch"]]["mean"]
            if check == "setup":
                old_margin = period - setup_u - arc - mean_old - budget
            else:
                old_margin = mean_old - hold_u - arc
            measured = old_margin - full["slack"]
            parts = parts_of(check, states, arc, full["launch"], full["capture"])
            total = sum(value for _, value in parts)
            worst_residual = max(worst_residual, abs(total - measured))
            rows.append([f"``{port}``", corner.upper(), check, edge, f"{measured:.1f}"]
                        + [f"{value:.1f}" for _, value in parts] + [f"{total:.1f}"])
    title = "Old timing models against the block's port timing, by part (ps)"
    lines = [f".. Generated by flow/model_trace.py from the traces of run {args.run}.", "",
             f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines))
    print(f"\nLargest difference between the sum of the parts and the measured difference: {worst_residual:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
