#!/usr/bin/env python3
"""Routed signal wire length of OpenDB databases, in um.

Usage (inside openroad -python): wire_length.py --line FORMAT DB [DB ...]

FORMAT is a Python format string with one {} for each database, in order,
such as "signal wire length: {} um before the ECO, {} um after". The length
is the sum of the routed segments' lengths of every net that is not a supply
net (odb dbWire.getLength). A database without a block, or without any
routed signal net, fails the script."""

import argparse
import sys

import odb


def signal_length(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise SystemExit(f"wire_length.py: {path} has no block")
    length = 0
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        length += wire.getLength()
    if routed == 0:
        raise SystemExit(f"wire_length.py: {path} has no routed signal net")
    return length / block.getDbUnitsPerMicron(), routed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--line", required=True)
    parser.add_argument("databases", nargs="+")
    args = parser.parse_args()
    if args.line.count("{}") != len(args.databases):
        raise SystemExit("wire_length.py: the line needs one {} for each database")
    figures = []
    for path in args.databases:
        length, routed = signal_length(path)
        figures.append(f"{length:.1f}")
    print(args.line.format(*figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
