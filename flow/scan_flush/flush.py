import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, clock_gate, scan_flop

# The longest chain that the specification allows, and the margin by which
# the flush runs past it
max_chain = 400
margin = 16


def chain_pattern(index):
    # A one walking across the chains, runs of both values from one to eight
    # bits, and a zero walking across the chains
    walking_one = [1 if bit == index % 32 else 0 for bit in range(32)]
    runs = [value for length in range(1, 9) for value in [1] * length + [0] * length]
    walking_zero = [1 - bit for bit in walking_one]
    return walking_one + runs + walking_zero


def stimulus(chains):
    patterns = [chain_pattern(index) for index in range(chains)]
    cycles = len(patterns[0]) + max_chain + margin
    return [[pattern[cycle] if cycle < len(pattern) else 0 for pattern in patterns] for cycle in range(cycles)]


def write_patterns(args):
    rows = stimulus(args.chains)
    with open(args.out, "w") as out:
        for row in rows:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    print(len(rows))


def read_stitching(path):
    chains = {}
    line_pattern = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(rising|falling)\s+(\d+)\s*$")
    for line in open(path):
        match = line_pattern.match(line)
        if match:
            index, scan_input, scan_output, domain, edge, flops = match.groups()
            chains[int(index)] = {"input": scan_input, "output": scan_output, "domain": domain,
                                  "edge": edge, "flops": int(flops)}
    return chains


def read_log(path, chains):
    outputs = {}
    finished = None
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "OUT":
            bits = words[2].lower()
            if len(bits) != chains:
                sys.exit(f"flush: {path}: {chains} scan outputs expected in '{line.strip()}'")
            outputs[int(words[1])] = bits[::-1]
        elif len(words) == 3 and words[:2] == ["FLUSH", "DONE"]:
            finished = int(words[2])
    return outputs, finished


def compare(observed, sent, delay, inverted):
    # Mismatches and unknown bits from the cycle in which the first sent bit
    # is due at the output
    mismatches = unknown = 0
    for cycle in range(delay, len(observed)):
        bit = observed[cycle]
        if bit not in "01":
            unknown += 1
        elif int(bit) != sent[cycle - delay] ^ inverted:
            mismatches += 1
    return mismatches, unknown


def measure(observed, sent, pattern_length):
    for delay in range(1, len(observed) - pattern_length + 1):
        for inverted in (0, 1):
            expected = "".join(str(bit ^ inverted) for bit in sent[:len(observed) - delay])
            if observed[delay:] == expected:
                return delay, inverted
    return None, None


def check(args):
    rows = stimulus(args.chains)
    pattern_length = len(chain_pattern(0))
    stitched = read_stitching(args.stitching)
    netlist = Netlist(args.netlist)
    outputs, finished = read_log(args.log, args.chains)
    problems = []

    if sorted(stitched) != list(range(args.chains)):
        problems.append(f"the stitching report lists chains {sorted(stitched)}, expected 0 to {args.chains - 1}")
    complete = finished == len(rows) and sorted(outputs) == list(range(len(rows)))
    if not complete:
        problems.append(f"the simulation ended after {len(outputs)} of {len(rows)} cycles")

    # STRUCTURE
    traced = {}
    on_chains = set()
    for index, entry in stitched.items():
        chain = netlist.trace_chain(entry["input"])
        traced[index] = chain
        on_chains.update(chain["flops"])
    scan_flops = {instance.name for instance in netlist.cells(scan_flop)}
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops lie on no chain, first {off_chains[0]}")

    # Every clock gate must pass the clock in shift.
    gates = netlist.cells(clock_gate)
    unforced = [gate.name for gate in gates if netlist.source(gate.pins.get("SE")) != "scan_en"]
    if unforced:
        problems.append(f"{len(unforced)} of {len(gates)} clock gates take their test enable from elsewhere, "
                        f"first {unforced[0]}")

    # FLUSH
    header = (f"{'chain':>5s}  {'output':13s} {'domain':8s} {'stitched':>8s} {'traced':>6s} {'flushed':>7s} "
              f"{'inverted':>8s} {'mismatch':>8s} {'unknown':>7s}  result")
    lines = [header]
    failed_structure = []
    failed_flush = []
    for index in sorted(stitched):
        entry = stitched[index]
        chain = traced[index]
        notes = []
        if chain["error"]:
            notes.append(chain["error"])
        elif chain["output"] != entry["output"]:
            notes.append(f"traced to {chain['output']}")
        if len(chain["flops"]) != entry["flops"]:
            notes.append(f"{len(chain['flops'])} flops traced against {entry['flops']} stitched")
        domains = sorted(str(domain) for domain in chain["domains"])
        if domains != [entry["domain"]]:
            notes.append(f"clocked by {', '.join(domains)}")
        if notes:
            failed_structure.append(index)

        position = int(re.search(r"\[(\d+)\]$", entry["output"]).group(1)) if entry["output"].endswith("]") else 0
        observed = "".join(outputs.get(cycle, "x" * args.chains)[position] for cycle in range(len(rows)))
        sent = [row[index] for row in rows]
        delay = entry["flops"]
        inverted = (delay + chain["inverters"]) % 2
        mismatches, unknown = compare(observed, sent, delay, inverted)
        measured, measured_inverted = measure(observed, sent, pattern_length)
        flush_ok = mismatches == 0 and unknown == 0 and complete
        if not flush_ok:
            failed_flush.append(index)
            if measured is not None:
                notes.append(f"pattern seen after {measured} cycles, {'inverted' if measured_inverted else 'not inverted'}")
            else:
                notes.append("pattern not seen at any delay")
        result = "PASS" if flush_ok and not notes else "FAIL"
        flushed = str(measured) if measured is not None else "-"
        lines.append(f"{index:5d}  {entry['output']:13s} {entry['domain']:8s} {entry['flops']:8d} "
                     f"{len(chain['flops']):6d} {flushed:>7s} {'yes' if inverted else 'no':>8s} "
                     f"{mismatches:8d} {unknown:7d}  {result}" + (f"  ({'; '.join(notes)})" if notes else ""))

    passed = not problems and not failed_structure and not failed_flush
    lines.append("")
    lines.append(f"{len(stitched)} chains, {sum(len(chain['flops']) for chain in traced.values())} of "
                 f"{len(scan_flops)} scan flops traced, {len(rows)} shift cycles, pattern of {pattern_length} bits")
    lines.append(f"{len(gates) - len(unforced)} of {len(gates)} clock gates take their test enable from scan_en")
    lines.extend(problems)
    lines.append(f"chains failing the trace: {', '.join(map(str, failed_structure)) or 'none'}")
    lines.append(f"chains failing the flush: {', '.join(map(str, failed_flush)) or 'none'}")
    lines.append("SCAN FLUSH PASS" if passed else "SCAN FLUSH FAIL")

    # A broken netlist passes only when the flush finds its one broken chain.
    status = 0 if passed else 1
    if args.expect_broken is not None:
        detected = complete and failed_flush == [args.expect_broken]
        lines.append(f"BROKEN CHAIN {args.expect_broken} {'DETECTED' if detected else 'NOT DETECTED'}")
        status = 0 if detected else 1

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patterns = commands.add_parser("patterns")
    patterns.add_argument("--chains", type=int, required=True)
    patterns.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--chains", type=int, required=True)
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--stitching", required=True)
    checking.add_argument("--log", required=True)
    checking.add_argument("--report", required=True)
    checking.add_argument("--expect-broken", type=int)
    args = parser.parse_args()
    if args.command == "patterns":
        write_patterns(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
