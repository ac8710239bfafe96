import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, buffer_cell, inverter_cell, plain_flop, scan_flop


def fail(message):
    sys.exit(f"break_netlist: {message}")


def reconnect(netlist, edits):
    # edits: (instance, pin, new net). Applied from the end of the file, so
    # the spans found by the parser stay valid.
    text = netlist.text
    for name, pin, net in sorted(edits, key=lambda edit: netlist.instances[edit[0]].span[0], reverse=True):
        start, end = netlist.instances[name].span
        statement = text[start:end]
        connection = re.compile(rf"\.{pin}\(\s*[^)]*?\s*\)")
        if len(connection.findall(statement)) != 1:
            fail(f"cannot find pin {pin} of {name}")
        escaped = net if not net.startswith("\\") else net + " "
        statement = connection.sub(lambda match: f".{pin}({escaped})", statement)
        text = text[:start] + statement + text[end:]
    return text


def swap_scan_inputs(netlist, chain, position):
    # The flop at the position takes its own output as scan input, so the
    # chain skips it and becomes one flop shorter, with the other parity.
    traced = netlist.trace_chain(f"scan_in[{chain}]")
    if traced["error"] or len(traced["flops"]) < position + 2:
        fail(f"chain {chain} cannot be traced far enough: {traced['error']}")
    first, second = traced["flops"][position], traced["flops"][position + 1]
    first_input = netlist.instances[first].pins["SI"]
    second_input = netlist.instances[second].pins["SI"]
    print(f"break_netlist: chain {chain}, scan inputs of {first} and {second} swapped")
    return reconnect(netlist, [(first, "SI", second_input), (second, "SI", first_input)])


def cut_reset(netlist, port):
    # The output of the synchronizer's second stage is left undriven.
    flops = netlist.cells(plain_flop) + netlist.cells(scan_flop)
    first = [flop for flop in flops if netlist.source(flop.pins.get("D")) == port]
    if len(first) != 1:
        fail(f"expected one first synchronizer stage behind {port}, found {len(first)}")
    first_output = first[0].pins["QN"]
    second = [flop for flop in flops if flop.pins.get("D") == first_output
              or driven_through_buffers(netlist, flop.pins.get("D"), first_output)]
    if len(second) != 1:
        fail(f"expected one second synchronizer stage after {first[0].name}, found {len(second)}")
    print(f"break_netlist: output of {second[0].name} cut from its loads")
    return reconnect(netlist, [(second[0].name, "QN", "reset_synchronizer_cut")])


def driven_through_buffers(netlist, net, start):
    for step in range(100):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "assign":
            return False
        instance = netlist.instances[driver[0]]
        if not (buffer_cell.match(instance.cell) or inverter_cell.match(instance.cell)):
            return False
        net = instance.pins.get("A")
        if net == start:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap-scan-inputs", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
    parser.add_argument("--cut-reset", metavar="PORT")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    if args.swap_scan_inputs:
        text = swap_scan_inputs(netlist, *args.swap_scan_inputs)
    elif args.cut_reset:
        text = cut_reset(netlist, args.cut_reset)
    else:
        fail("give --swap-scan-inputs or --cut-reset")
    if text == netlist.text:
        fail("the netlist did not change")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
