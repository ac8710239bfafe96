import argparse
import math
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sim", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--window-ns", type=float, required=True)
parser.add_argument("plusargs", nargs="+")
args = parser.parse_args()

out_dir = Path(args.out)
out_dir.mkdir(parents=True, exist_ok=True)
period = args.period_ns
figure_pattern = re.compile(r"^FIGURE power_window_(start|end)_ns (\d+)\s*$")


def fail(message):
    sys.exit(f"activity_run {args.name}: {message}")


def run_bench(extra, log_path):
    command = [args.sim, *extra, *args.plusargs, f"+period_ns={period}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = Path(log_path).read_text().splitlines()
    if status != 0:
        fail(f"simulation exited with {status}, see {log_path}")
    if any("BENCH FAIL" in line for line in lines):
        fail(f"the bench failed on the placed netlist, see {log_path}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        fail(f"no BENCH PASS in {log_path}")
    edges = {}
    for line in lines:
        match = figure_pattern.match(line)
        if match:
            edges[match.group(1)] = int(match.group(2))
    if set(edges) != {"start", "end"} or edges["end"] <= edges["start"]:
        fail(f"no power window printed in {log_path}")
    return edges["start"], edges["end"], seconds


# WINDOW
# A first run finds the bench's window. The dump covers whole clock cycles
# around its middle, starting a quarter period after a falling edge so that
# no clock edge sits on a boundary.
bench_start, bench_end, first_seconds = run_bench([], out_dir / f"{args.name}.check.log")
length = min(args.window_ns, bench_end - bench_start - 2 * period)
cycles = int(length // period) // 2 * 2
if cycles < 100:
    fail(f"bench window {bench_start} to {bench_end} ns is too short")
middle = (bench_start + bench_end) / 2.0
from_ns = round(math.floor((middle - cycles * period / 2.0) / period) * period + period / 4.0, 3)
to_ns = from_ns + cycles * period

# DUMP
raw_vcd = out_dir / f"{args.name}.full.vcd"
dump_log = out_dir / f"{args.name}.log"
again = run_bench([f"+power_vcd={raw_vcd}", f"+power_from_ns={from_ns:.3f}"], dump_log)
if again[:2] != (bench_start, bench_end):
    fail(f"the dump run printed the window {again[:2]}, the first run {(bench_start, bench_end)}")

# CUT
# Times are moved to start at zero and the file ends with a time stamp at
# the end of the window, so the activity is counted over the window alone.
from_ps = round(from_ns * 1000)
to_ps = round(to_ns * 1000)
changes = 0

# Identifiers that begin with '#' are read as time stamps by the timer's VCD
# reader, so they are given new ones.
def renamed(code):
    return renames.get(code, code)

renames = {}
codes = set()
header = []
with open(raw_vcd) as source, open(out_dir / f"{args.name}.vcd", "w") as target:
    for line in source:
        header.append(line)
        if line.startswith("$timescale") and "1ps" not in line:
            fail(f"unexpected VCD time scale: {line.strip()}")
        fields = line.split()
        if fields[:1] == ["$var"] and len(fields) >= 5:
            codes.add(fields[3])
        if line.startswith("$enddefinitions"):
            break
    else:
        fail(f"{raw_vcd} has no header")
    for code in sorted(code for code in codes if code.startswith("#")):
        new_code = "~" + code[1:]
        while new_code in codes:
            new_code = "~" + new_code
        codes.add(new_code)
        renames[code] = new_code
    for line in header:
        fields = line.split()
        if renames and fields[:1] == ["$var"] and len(fields) >= 5 and fields[3] in renames:
            fields[3] = renames[fields[3]]
            line = " ".join(fields) + "\n"
        target.write(line)
    for line in source:
        if line.startswith("#"):
            stamp = int(line[1:])
            if stamp < from_ps:
                fail(f"{raw_vcd} starts at {stamp} ps, before the window")
            if stamp >= to_ps:
                break
            target.write(f"#{stamp - from_ps}\n")
        else:
            if renames:
                if line[0] in "bBrR":
                    value, _, code = line.rstrip("\n").partition(" ")
                    line = f"{value} {renamed(code)}\n"
                elif line[0] in "01xXzZ":
                    line = f"{line[0]}{renamed(line[1:].rstrip())}\n"
            target.write(line)
            changes += 1
    else:
        fail(f"{raw_vcd} ends before the window does")
    target.write(f"#{to_ps - from_ps}\n")
raw_vcd.unlink()

with open(out_dir / f"{args.name}.window", "w") as window:
    window.write(f"bench_start_ns {bench_start}\n")
    window.write(f"bench_end_ns {bench_end}\n")
    window.write(f"from_ns {from_ns:.3f}\n")
    window.write(f"to_ns {to_ns:.4f}\n")
    window.write(f"cycles {cycles}\n")
    window.write(f"value_changes {changes}\n")
    window.write(f"check_run_s {first_seconds:.0f}\n")
    window.write(f"dump_run_s {again[2]:.0f}\n")
print(f"activity_run {args.name}: window {from_ns:.1f} to {to_ns:.1f} ns ({cycles} cycles), "
      f"{changes} value changes, runs of {first_seconds:.0f} s and {again[2]:.0f} s")
