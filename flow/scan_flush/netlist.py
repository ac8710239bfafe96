import re
from collections import defaultdict

scan_flop = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
plain_flop = re.compile(r"^DFF[HL]Q\w*_ASAP7_75t_\w+$")
clock_gate = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
buffer_cell = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
inverter_cell = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

statement_head = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
assign_statement = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
port_declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")


class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span


def pin_connections(text):
    # .PIN(NET) pairs of one instance, with the net text as written
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.find("(", start)
        name = text[start + 1:open_paren].strip()
        depth = 0
        for index in range(open_paren, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins[name] = net_name(text[open_paren + 1:index])
        position = index + 1


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        self._parse()

    def _parse(self):
        module_start = self.text.find("module ")
        header_end = self.text.find(";", module_start)
        position = header_end + 1
        while True:
            end = self.text.find(";", position)
            if end < 0:
                break
            statement = self.text[position:end]
            span = (position, end + 1)
            position = end + 1
            stripped = statement.strip()
            if not stripped or stripped.startswith("wire "):
                continue
            if stripped.startswith("endmodule"):
                break
            declaration = port_declaration.match(stripped)
            if declaration:
                direction, high, low, name = declaration.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            assign = assign_statement.match(stripped)
            if assign:
                target, source = net_name(assign.group(1)), net_name(assign.group(2))
                self.aliases[source].append(target)
                self.driver[target] = ("assign", source)
                continue
            head = statement_head.match(statement)
            if head is None:
                raise ValueError(f"{self.path}: cannot read statement '{stripped[:80]}'")
            cell, name = head.group(1), head.group(2).strip()
            pins = pin_connections(statement[head.end() - 1:])
            instance = Instance(name, cell, pins, span)
            self.instances[name] = instance
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in output_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cells(self, pattern):
        return [inst for inst in self.instances.values() if pattern.match(inst.cell)]

    def source(self, net, through_gates=False):
        # The input port behind a net, through buffers, inverters and, if
        # asked, the clock input of clock gates. None for any other driver.
        for step in range(1000):
            if net in self.inputs:
                return net
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.instances[driver[0]]
            if buffer_cell.match(instance.cell) or inverter_cell.match(instance.cell):
                net = instance.pins.get("A")
            elif through_gates and clock_gate.match(instance.cell):
                net = instance.pins.get("CLK")
            else:
                return None
        return None

    def scan_sinks(self, net):
        # Scan inputs and scan output ports that a net reaches through buffers
        # and inverters, each with the number of inverters on the way.
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out"):
                sinks.append(("port", net, inversions))
            for alias in self.aliases.get(net, []):
                pending.append((alias, inversions))
            for name, pin in self.loads.get(net, []):
                instance = self.instances[name]
                if pin == "SI" and scan_flop.match(instance.cell):
                    sinks.append(("flop", name, inversions))
                elif pin == "A" and buffer_cell.match(instance.cell):
                    pending.append((instance.pins.get("Y"), inversions))
                elif pin == "A" and inverter_cell.match(instance.cell):
                    pending.append((instance.pins.get("Y"), inversions + 1))
        return sinks

    def trace_chain(self, scan_input):
        # Follows one chain from its input port, SI to QN, to an output port.
        chain = {"input": scan_input, "output": None, "flops": [], "inverters": 0, "domains": set(), "error": None}
        net = scan_input
        visited = set()
        while True:
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                where = chain["flops"][-1] if chain["flops"] else scan_input
                names = ", ".join(sink[1] for sink in sinks[:4]) or "nothing"
                chain["error"] = f"after {where} the chain reaches {len(sinks)} scan inputs or ports ({names})"
                return chain
            kind, name, inversions = sinks[0]
            chain["inverters"] += inversions
            if kind == "port":
                chain["output"] = name
                return chain
            if name in visited:
                chain["error"] = f"the chain loops back to {name}"
                return chain
            visited.add(name)
            instance = self.instances[name]
            chain["flops"].append(name)
            chain["domains"].add(self.source(instance.pins.get("CLK"), through_gates=True))
            net = instance.pins.get("QN")
            if not net:
                chain["error"] = f"{name} has no QN net"
                return chain
